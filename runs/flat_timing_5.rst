Own checks of release 1.3 over both levels
==========================================

The project's own checks ran over the routed partition and top of release
1.3, with the netlists and parasitics of the sign-off runs, in the release
run of commit e639762 (``runs/release_5.rst``), whose layouts and sign-off
figures equal those of ``partition_signoff_5`` and ``engine_signoff_5``
(the record check compared 17 and 18 figures). Every check passed.

=========================================== ====================================================
Check                                       Result
=========================================== ====================================================
flat timing (``make flat-timing``)          MET in ``func`` and ``shift`` at SS and FF
netlist latency (``make latency-netlist``)  28 cycles for all 104 words, no unknown bit,
                                            ``LATENCY`` read 28
IR sum (``make ir-sum``)                    1.236% on VDD, 1.029% on VSS, limit 3.0%
bump feed points (``make bump-sources``)    equal to the configuration's
SLVT share (``make slvt-final``)            16.23% of the partition (3,291 of 20,278 cells),
                                            3.69% of the top (522 of 14,164)
scan shift (``make scan-partition``,        11 chains, 0 data errors (1,310 and 1,309 flops a
``scan-engine``)                            partition chain, 1,375, 1,374 and 76 at the top)
unknowns after reset (``make xcheck``)      no control output unknown
four-state bench (``make bench-sim``)       12 runs pass
floorplan (``make floorplan-partition``,    31 and 38 rules pass
``floorplan-engine``)
equivalence of the routed partition         equivalent to the RTL
(``make equiv-partition-final``)
equivalence of the routed top               equivalent to the RTL, partitions as boxes
(``make equiv-engine-final``)
clock insertion, skew and slew              below; every macro group under 60 ps of slew
(``make clock-tree``)
port-group slack (``make port-slack``)      below
power by class (``make power-classes``)     classes sum to each run's power
                                            (``runs/signoff_5.rst``)
partition abstract                          667 pins and 12 obstruction rectangles equal to
(``make abstract-unchanged``)               the listing of the 1.2 abstract
=========================================== ====================================================

Both equivalence checks hold ``scan_en`` low and leave ``scan_out`` out of
the comparison, as in release 1.2.

Flat timing
-----------

Both levels' final netlists were linked flat, each copy of the partition
annotated under its instance. Figures are in ps.

=========== ========== ============ ============= ============ ====================
Mode        Corner     Setup        Hold          Mean ``clk`` Release 1.2
                                                               (setup / hold)
=========== ========== ============ ============= ============ ====================
func        SS         +18.7        +20.3         388.5        +17.6 / +21.9
func        FF         +241.3       +3.8          209.7        +260.9 / +7.9
shift       SS         +165.8       +20.3         387.6        +168.4 / +21.9
shift       FF         +568.6       +6.6          210.2        +571.0 / +7.9
=========== ========== ============ ============= ============ ====================

The worst setup (+18.7 ps) lies inside the partitions, as in the
partition's own run (+18.8 ps); the top's own endpoints have +67.8 ps. The
worst hold in the functional mode at FF is the top's own: +3.8 ps on the
scan input of ``u_probe_output.probe_data[224]`` from
``u_probe_output.valid``, the same path and slack as ``engine_signoff_5``.
The partitions' endpoints keep +6.6 ps at FF, equal to the partition
alone. The mean ``clk`` arrival at SS is 45 ps earlier than in release 1.2
(433.5 ps), and the partition alone clocks its registers 35.6 ps earlier
(235.3 against 270.9 ps).

Clock insertion
---------------

Each figure is the rising edge at a sink's clock pin, counted from the
clock port and taken midway between the early and late derates; skew is
the maximum less the minimum, and slew the largest rising slew at a clock
pin of the group. The partition's SRAM group and the top's tables are the
gated macro clocks.

=========================== ====== ======================================= =======================================
Sinks                       Count  SS: min, mean, max, skew, slew (ps)     FF: min, mean, max, skew, slew (ps)
=========================== ====== ======================================= =======================================
every ``clk`` sink          13,246 368.6, 388.4, 447.5, 78.9, 36.7         197.5, 209.8, 236.7, 39.2, 21.3
top registers               2,751  391.4, 404.1, 419.8, 28.3, 36.7         207.3, 216.2, 227.1, 19.8, 20.9
``u_partition0`` registers  2,619  378.9, 386.3, 407.6, 28.7, 36.1         206.6, 211.0, 228.2, 21.6, 21.3
``u_partition1`` registers  2,619  378.0, 385.4, 406.7, 28.7, 36.1         206.2, 210.7, 227.8, 21.6, 21.3
``u_partition2`` registers  2,619  373.9, 381.3, 402.6, 28.7, 36.1         199.7, 204.1, 221.3, 21.6, 21.3
``u_partition3`` registers  2,619  376.9, 384.3, 405.6, 28.7, 36.1         202.1, 206.6, 223.7, 21.6, 21.3
partition SRAMs (gated)     16     368.6, 389.3, 408.4, 39.7, 30.7         197.5, 212.4, 224.9, 27.4, 15.7
top tables (gated)          3      428.5, 441.1, 447.5, 18.9, 31.2         225.1, 232.8, 236.7, 11.7, 16.1
``reg_clk`` registers       78     66.4, 67.4, 68.0, 1.7, 27.3             35.1, 36.2, 36.9, 1.8, 15.8
partition alone, registers  2,619  227.9, 235.3, 256.6, 28.7, 36.1         117.6, 122.0, 139.2, 21.6, 21.3
partition alone, SRAMs      4      222.7, 240.3, 257.4, 34.7, 30.7         115.4, 126.4, 135.9, 20.5, 15.7
=========================== ====== ======================================= =======================================

At TT all ``clk`` sinks span 259.2 to 312.7 ps (mean 274.3), the top
registers have a mean of 283.8 ps and the partition alone 162.8 ps.

Against release 1.2 (``flat_timing_4``), the gated SRAMs of the partitions
now arrive among their registers (mean 389.3 ps against 381.3 to 386.3 ps
for the copies' registers, where release 1.2 clocked them 20 ps early on
purpose), and their slew stays at 30.7 ps, under the 60 ps that the
measurement holds macro groups to. The skew among each copy's registers
rose from 19.1 to 28.7 ps at SS, and the spine's from 25.9 to 28.3 ps.
The copies' registers are clocked 18 to 23 ps ahead of the spine's mean
(12 to 18 ps in release 1.2). The tables are clocked 37 ps after the
spine's registers on average (5.2 ps in release 1.2). Their gate and
buffer were meant to stand in for the two buffer levels that they skip
below the input net of a depth-10 leaf, and they arrive later than that
leaf's flops by this much. The tables' paths meet timing (the enable from the coefficient stream's beat register
has +258 ps at SS, ``runs/signoff_5.rst``), but this offset was not
designed and is listed as open in the README.

Port groups
-----------

Setup in ``func`` at SS and hold in ``func`` at FF, worst path from or to
each of the top's port groups, from ``make port-slack`` (ps):

===================== ======== ======= ===================================== ====================
Top port group        Setup    Hold    Worst setup path                      Release 1.2
                                                                             (setup / hold)
===================== ======== ======= ===================================== ====================
``smp_*`` in          104.9    29.5    ``smp_valid`` to ``dropped[14]``      117.6 / 35.7
``coef_*`` in         110.5    20.4    ``coef_tlast`` to the ready register  113.3 / 24.4
``coef_tready`` out   125.9    129.1   reset stage to ``coef_tready``        123.8 / 122.3
``probe_*`` out       156.2    56.0    ``rst_n`` to ``probe_valid``          84.2 / 51.1
``reg_*`` in          5,094.1  10.5    ``reg_req`` to the request address    5,094.6 / 11.3
``reg_*`` out         5,272.5  61.8    ``ack_pulse`` to ``reg_ack``          5,268.3 / 62.2
``scan_in*`` in       111.5    17.8    ``scan_in[9]`` into the combiner      124.7 / 10.1
``scan_out*`` out     68.2     58.4    ``u_partition0`` chain 0 to           108.2 / 57.7
                                       ``scan_out[0]``
===================== ======== ======= ===================================== ====================

The probe word gained 72.0 ps of setup: the forced low of ``probe_valid``
from ``rst_n``, still its worst path, arrives earlier on this layout. The
scan outputs lost 40.0 ps, on the path from the last flop of chain 0 in
``u_partition0`` to ``scan_out[0]``. The worst partition port hold is
+17.8 ps, on ``scan_in[6]`` into chain 0 of ``u_partition3``, and in
``shift`` at FF the scan inputs keep +19.0 ps. The samples lost 12.7 ps
of setup and 6.2 ps of hold, and the stream 2.8 and 4.0 ps. At the
partitions' boundary the scan groups are the tightest, +68.2 ps of setup
(``scan_out``), +111.7 ps (``scan_in``) and +17.8 ps of hold
(``scan_in``); every other group keeps +211.5 ps of setup and +49.2 ps of
hold or more. The partition's groups are in the
Bekasi-CE partition port budgets, regenerated from this run.

Second mutant draw
------------------

Review finding G4 asked how much margin the top's mutant bar has, since the
sign-off draw catches exactly 26 of 30. A second draw of the top was run on
the release build with ``signoff run signoff/engine.toml --only mutants
--seed 2`` (400 s at four threads)::

    PASS  mutants      2 of 2 items passed
    all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Every mutant of that draw on a macro gate's enable was caught. Its three
survivors are listed as weaknesses, with no test added because the
testbench is locked:

- 5: ``u_core_reset.functional`` stuck at 1 in the reset bypass. It
  changes the core reset only while ``test_mode`` is high and ``rst_n`` is
  low, which the sign-off bench never drives. A scan test that asserts
  ``rst_n`` in test mode and reads the flops back would catch it, and no
  such test exists in the project.
- 32: ``u_partition2.g_slot[2].u_fading.second_valid`` stuck at 1. It only
  opens the clock gate of the multiplier's output register in every cycle,
  and that register then reloads the same product, since ``product``
  changes only one edge before ``second_valid`` loads it. The mutant is
  argued equivalent from a start of zeros, but the check's proof did not
  settle it in its time.
- 106 (control): ``test_mode`` stuck at 0 in the test enable of a delay-line
  gate. It shows only in a capture cycle (``test_mode`` high, ``scan_en``
  low), which is not a timed mode, and then changes what the macro reads
  and writes in that cycle. A scan test would see it and the function
  never does.

What was not checked
--------------------

Port slack was not measured at TT. The flat timing and the port groups rest
on the SRAMs' typical-only views for the paths that touch them. The
macros' views give no clock-slew dependence, so the macro groups' slew is
held by the project's own 60 ps bar alone.
