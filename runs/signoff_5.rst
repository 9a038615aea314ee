Sign-off of release 1.3
=======================

The limits of release 1.3 add power goals of 16.0 mW a partition and
72.0 mW for the engine at TT on the bench's workload. Release 1.2 drew
27.1 and 125.4 mW, most of it in the SRAM clock pins, which the views
charge 1.345 pJ an edge whatever the enables and which toggled every cycle.
Release 1.3 gates every macro clock pin in its wrapper by the pin's own
access enable (plan, sections Memories and Power), after the review in
``doc/design_review.rst`` (Release 1.3 clock-gating review). The partition
keeps its outline, pins and abstract (``make abstract-unchanged``), and the
top keeps its 1.2 floorplan.

Trials
------

The first layout of both levels hung each macro gate, sized to ICGx4, where
release 1.2 had a BUFx12f for each macro. Both levels routed with no
violation and met timing, and the whole-run power came to 10.69 mW a
partition and 51.35 mW for the engine. The review then found two faults in
that trial. The power covered the whole workload, of which two thirds are
register writes, priming and ring fill with the macros idle (G1), and the
gates alone gave the macro clock pins 83 to 108 ps of slew at SS (G3).

Sign-off now takes power from the first probe word (14,651.8 ns) to the
last (22,675.7 ns), read from the workload run with a probe on
``probe_valid``. Over that window the first trial drew 14.61 mW a partition
and the top 9.95 mW of its own. The second trial put a BUFx12f behind each
gate at both levels. Both levels passed sign-off with it (14.63 and
68.41 mW), but the clock-tree measurement then read 62.7 ps of slew at SS on
the delay line's clock pins, driven over the wire from the gate's leaf. In
the final layout the partition's buffer stands beside its macro's clock pin,
as the top's did from the second trial, and the macro clocks read 30.7 ps.

========================= ================ ================== =================== ================
Stage                     Partition setup  Partition hold     Top setup (ps)      Top hold (ps)
                          (ps)             (ps)
========================= ================ ================== =================== ================
first trial, clock tree   +20.7            +7.3               +32.9               +10.4
first trial, routed       +10.9            +7.3 (FF)          +47.4               +11.1
second trial, routed      +11.2            +7.9 (FF)          +31.8               +10.4
second trial, sign-off    +16.1            +7.4 (FF)          +61.4               +10.1 (FF)
final, clock tree         +21.1            +6.7               +30.7               +10.4
final, global route       +10.1            +6.6               +31.2               +10.0
final, routed             +15.2            +6.7 (FF)          +36.3               +6.8 (FF)
final, sign-off           +18.8            +6.6 (FF)          +67.8               +3.8 (FF)
========================= ================ ================== =================== ================

Routed slacks are those of the router's timer, which reads the top's output
ports pessimistically. The final global routes left 2 overflowing gcell
edges in the partition (31 in release 1.2) and 1 at the top, and the
detailed router closed both levels with no violation.

The enables of the gates meet setup at SS by +200 ps or more in the
partition (the weight store's write gates, through the collision compare)
and +258 ps at the top (from the coefficient stream's beat register), and
hold at FF by +113.9 ps or more, read from ``macros.rpt`` and ``tables.rpt``
of the timing stage. The tightest macro inputs are holds at FF of about
+23 ps on the delay line's ``ce_in`` and a table's ``wd_in``.

The top's hold at FF fell from +10.1 ps in the second trial to +3.8 ps in
the final layout, on the scan input of ``u_probe_output.probe_data[224]``
from ``u_probe_output.valid``. The output register's own gated branch
reaches that flop 36 ps after ``valid``'s leaf, and the repair on global
routes had left it the 10 ps of margin that the top asks for, which the
extraction took down to 3.8 ps. It passes, and no ECO stage was written.

Recorded runs
-------------

Both levels were run whole with ``--record`` (``make partition-signoff
SIGNOFF_ARGS=--record``, then the same for ``engine-signoff``) on the final
layout, built from commit d582834, in 6 and 8 minutes at eight threads::

    SIGNOFF PASS cluster_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

These are ``partition_signoff_5`` and ``engine_signoff_5``. Both power goals
pass, and both rows left ``tb/pending`` after the second trial::

    PASS  goals        2 of 2 items passed
    PASS  goals        4 of 4 items passed
    figures: ... power_mw=14.61 ... setup_slack_ns=0.01875 hold_slack_ns=0.006638
    figures: ... power_mw=68.502 ... setup_slack_ns=0.067774 hold_slack_ns=0.003769

========================== ======================= ======================= ==================== ====================
Figure                     ``partition_signoff_4`` ``partition_signoff_5`` ``engine_signoff_4`` ``engine_signoff_5``
                           (release 1.2)           (release 1.3)           (release 1.2)        (release 1.3)
========================== ======================= ======================= ==================== ====================
power, TT, whole run (mW)  27.08                   10.69 [1]_              125.42               51.35 [1]_
power, TT, sustained (mW)  29.00 [2]_              14.61                   134.33 [2]_          68.50
setup, func, SS (ps)       +17.6                   +18.8                   +84.2                +67.8
hold, FF (ps)              +7.9                    +6.6                    +9.8                 +3.8
setup, shift, SS (ps)      +5,717                  +5,679                  +137.4               +165.8
placed cells               20,328                  20,278                  13,554               14,164
cell area (um²)            2,994.7                 2,982.6                 1,904.9              1,969.8
clock gates                28                      34                      21                   24
clock latency, SS (ps)     270.9                   235.3                   445.0                404.1
port skew, SS (ps)         10.3                    5.1                     13.9                 15.6
clock slew, TT (ps)        24.9                    25.7                    31.2                 25.6
IR drop, VDD / VSS         0.554% / 0.552%         0.317% / 0.316%         1.701% / 1.321%      0.918% / 0.713%
router violations          0                       0                       0                    0
mutants caught             96.7%                   96.7%                   86.7%                86.7%
========================== ======================= ======================= ==================== ====================

.. [1] The first trial, before the window and the buffers behind the gates.
.. [2] The signed-off 1.2 layouts run again through sign-off's power check
   alone with the 1.3 window. The engine's figure adds four partitions at
   29.00 mW to the top's own 18.31 mW.

Over both levels linked flat, setup at SS went from +17.6 to +18.7 ps and
hold at FF from +7.9 to +3.8 ps (``flat_timing_4``, ``flat_timing_5``), the
drop of both levels added from 2.255% to 1.236% on VDD and from 1.873% to
1.029% on VSS, and the skew among the spine's registers at SS from 25.9 to
28.3 ps and among each copy's from 19.1 to 28.7 ps.

The engine's power counts each partition with its own run's power, as the
specification's limits ask. Clock latency is sign-off's mean arrival at the
registers. The IR drop fell with the power, and each level stays inside its
share (1% and 2%). The top's worst setup path is the adder of the four
partial sums in ``u_probe_combine``, whose placement changed with the gated
tables' netlist. The top holds 610 more placed cells than in release 1.2. It has 2,012
hold buffers by the layout's cell names, where the plan counts 1,347 for
release 1.2. Traced through the final netlist, 532 of their chains end at
``u_probe_combine.word``, the word register that loads once in 16 cycles
behind its own clock gate, 102 at the partial-sum register and 56 at the
combiner's slot registers. Why the top needs more of them than in release
1.2 was not traced. The partition's timing views clock its registers
earlier than before (246.5 ps at most at SS against 277.7 ps, with 20 ps of
slew at ``clk``), and the top's tree moved with them, but no run isolated
either as the cause. The same four mutants of the top survive as
in release 1.2.

Power by class
--------------

``make power-classes`` sums each run's instance report by class. The
engine's SRAM clock pins are the three tables, and its partition power is
four times the partition's run.

=============================== ========== ========== ========== ========== ========== ==========
Class (mW)                      Partition  Partition  Partition  Top's own  Top's own  Top's own
                                1.2, whole 1.2,       1.3,       1.2, whole 1.2,       1.3,
                                run        sustained  sustained  run        sustained  sustained
=============================== ========== ========== ========== ========== ========== ==========
SRAM clock pins                 17.17      17.20      3.18       8.58       8.58       0.27
SRAM power assumed by the       6.00       6.00       6.00       6.00       6.00       6.00
specification
SRAM leakage                    0.52       0.52       0.52       0.39       0.39       0.39
registers                       1.49       1.99       1.97       0.89       1.24       1.29
clock tree                      1.12       1.17       0.85       0.78       0.82       0.85
clock gates                     0.01       0.01       0.02       0.01       0.01       0.01
combinational                   0.73       2.08       2.04       0.45       1.26       1.25
other leakage                   0.04       0.03       0.04       0.01       0.01       0.01
total                           27.08      29.00      14.61      17.11      18.31      10.06
=============================== ========== ========== ========== ========== ========== ==========

The gates cut the SRAM clock pins from 17.20 to 3.18 mW in a partition and
from 8.58 to 0.27 mW at the top over the same window. What remains in the
partition is about one register-file read clock every cycle (the weight
store reads one word a probe) and the delay line's four accesses a frame.
Registers and
combinational logic are the datapath's, which works in every cycle of the
sustained window, and the 6.00 mW that the specification assumes for the
macros is a fixed share. Release 1.3 therefore stops at the SRAM gates. The
register groups that load once a frame or an interval were gated from
release 1.0 (plan, Scan and clock gating).

The SRAM figures rest on the kit's abstract, typical-only views, which
charge clock-pin energy on every edge and nothing for the enables, so the
saving is an estimate. A memory whose power follows its enables would charge
an idle cycle little even with its clock running, so on such a memory
release 1.2 would have read lower and the saving would be smaller.

What was not checked
--------------------

Sign-off's DRC deck ran on a sample of the top's windows, as in release 1.2.
The power is that of one workload, and the sustained window is the part of
it in which probe words leave. The macros' timing views ignore clock slew,
so the 60 ps held on their clock pins is the project's own bar, checked by
``make clock-tree``.
