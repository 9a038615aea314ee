Top sign-off
============

The routed and filled top was run whole through sign-off (``make
engine-signoff``) after the partition's own whole run had passed. The
partition enters as its LEF, its slow, typical and fast views and its GDS,
so the top's slacks leave out paths inside it.

Results
-------

The run ends ``SIGNOFF FAIL engine (not signed off): 25 passed; failed:
mutants, structure, crossings, ir, record``. Layout, decks and timing pass::

    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 118 of the die's 588 windows; --seed draws others
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  levels       1 of 1 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.243 % (at most 2), 15.7 mV at u_partition3 (220.347, 47.877)
            fail drop/VSS: 2.0434 % (at most 2), 14.3 mV at u_partition0 (48.087, 151.557)

========================== ============ ============
Mode and corner            Setup (ps)   Hold (ps)
========================== ============ ============
func, SS                   +78.2        +32.4
func, TT                   +221.2       +16.8
func, FF                   +276.4       +9.6
shift, SS                  +233.8       +32.4
shift, FF                  +600.4       +9.6
========================== ============ ============

The worst setup end is the partial-sum adder (``u_probe_combine.partial[120]``
to ``sum_q[19]``) and the worst hold end is ``reg_wdata[6]`` into
``u_register_port.request_wdata[6]``. The clock check reads 425 ps of mean
latency at SS, 19 ps of skew, 9.5 ps of port skew and 26 ps of clock slew at
TT. Other figures: 13,158 placed cells of 1,847 um², 41,190 um² of macros,
79.1% utilization, 148,360 um of signal wire, 109,818 vias, 0 router
violations, 125.4 mW (123.3 mW of it in the partitions and tables).

First run
---------

The first whole run, on the build before the last RTL changes, also failed
``electrical`` and ``levels``. Repair at placement had left ``reg_rst_n`` on an
AND gate beside its slew buffer (``port_buffers: 1 ports meet logic with no
buffer or pad between: reg_rst_n``), and the partition's run had not passed
yet. The tree stage now puts a buffer on any input port that meets more than
one buffer and keeps every port buffer from later repair.

========================== ============ ============
Figure                     First run    This run
========================== ============ ============
setup slack (ps)           +55.7        +78.2
hold slack (ps)            +6.9         +9.6
checks passed              23           25
electrical                 fail         pass
levels                     fail         pass
========================== ============ ============

Open items
----------

The IR drop misses the top's 2.0% even with the grid fed over all of its
M9 straps, which is the default of the configuration. A trial configuration
with the feed points under a bump array, each rail's bumps 50 um apart and
three points along the strap under each bump, read 4.78% on VDD and 3.37% on
VSS. The worst nodes are the partitions' centres, so the M7, M8 and M9 grid
over the partitions must be made denser before the top can meet its share.

The crossings need entries for the register port and the resets. In the
trial configuration the synchroniser, qualified and ``reg_rst_n`` entries
passed, and ``reset/rst_n`` failed, because the raw ``rst_n`` reaches the
partitions' reset pins and 274 flops through the test bypass of the
synchroniser, merged by synthesis into an OA222 with the reset gating.

Twelve bits of ``reg_wdata`` are read by no register, and the mutant score is
83% against 85%, both on the RTL. ``record`` needs a committed run with
``--record``. Flat timing across the partitions was not run.
