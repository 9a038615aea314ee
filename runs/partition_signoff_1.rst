First sign-off of the partition
===============================

The routed and filled partition passes its whole sign-off run
(``make partition-signoff``) on the layout that the routing record
describes::

    SIGNOFF PASS cluster_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Results
-------

============ ======= =====================================================================
Check        Result  Lines of the report
============ ======= =====================================================================
slack        pass    36 of 36 items; setup +17.6 ps (func, SS), hold +7.9 ps (func, FF)
clocks       pass    10 of 10; skew 19.1 ps, port skew 10.3 ps, clock slew 24.9 ps
routing      pass    6 of 6; router violations 0
drc          pass    3 of 3; 13,735 markers in 11 rules that stock blocks break too
lvs          pass    7 of 7; the SRAMs are black boxes taken as their LEF pins
equiv        pass    6 of 6; scan_en and test_mode at 0, scan_out not compared
rtl          pass    7 of 7; 940 of 8,605 compare points rest on 20,000 random cycles
bench        pass    15 of 15, through engine_tb at all four copies
gatesim      pass    24 of 24
coverage     pass    lines 203 of 203, branches 59 of 59
mutants      pass    29 of 30 caught, 17 of 20 in control logic
power        pass    27.1 mW on the workload
ir           pass    0.55% on VDD and VSS, limit 1%
record       pass    17 of 17 figures within 2% of ``runs/signoff.csv``
============ ======= =====================================================================

====================== ==============
Figure                 Value
====================== ==============
die                    96.174 x 96.120 um
utilization            56.9%
standard cell area     2,994.7 um² (no fill or taps)
macro area             1,966.3 um²
placed cells           20,328
wire length            134,337 um, 184,295 vias
clock latency (SS)     271 ps mean
====================== ==============

Earlier runs
------------

Three whole runs came before this one. The first stopped every bench item at
the build::

    %Error-MODMISSING: rtl/sram_256x128.sv:10:3: Cannot find file containing module: 'fakeram_256x128'

The partition is tested where it stands, inside ``engine_tb``, whose top
holds the cluster tables, so the partition's sign-off configuration names
``fakeram_256x128`` with the project's model as well. The second run, with
``--record``, passed every layout, timing, logic and deck check and failed
two bench tests in the top's coefficient stream::

    ERROR edge 18517: coef_tready high while the ring holds 256 points (the last point was committed at edge 18516)
    ERROR edge 14791: the beat offered at the fifth edge after rst_n rose (edge 14791) was not taken

Coverage and the netlist simulations failed with them. The third run, on the
layout routed with the final pin-edge setting and with the corrected
coefficient stream, passed the bench and renewed ``runs/signoff.csv``. The
rows that had been put in ``signoff/pending`` for the two tests then failed
as stale and were removed.

============================ =============== =============== ===============
Figure                       Second run      Third run       This run
============================ =============== =============== ===============
setup slack (func, SS)       +25.5 ps        +17.6 ps        +17.6 ps
hold slack (func, FF)        +7.3 ps         +7.9 ps         +7.9 ps
router violations            0               0               0
failed checks                bench,          (pending rows   none
                             coverage,       only)
                             gatesim
============================ =============== =============== ===============

What was not checked
--------------------

The SRAMs have typical views only, so their paths, power and drop are
estimates. The antenna check does not apply to the kit. The DRC deck ran on
36 of the die's 100 windows. Flat timing with the top was not run.
