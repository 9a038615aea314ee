Bekasi-CE implementation plan
=============================

Bekasi-CE is the fading and probe-combining engine of one base-station port
of an over-the-air MIMO channel emulator. It takes one complex 12-bit sample
every 16 cycles of a 1.0625 GHz core clock and returns, for each sample, a
512-bit word of 16 complex 16-bit probe samples. Each probe sample is the
weighted sum of twelve fading clusters, and each cluster is a delayed copy of
the input multiplied by a coefficient that is interpolated between update
points streamed from the host. The ports, registers and arithmetic are
specified in the interface document. This document gives the structure,
clocking, pipeline and floorplan, and derives the sizes and margins.

The kit is ASAP7. The design has two levels.

===================== ===================== =================================================
Level                 Module                Contents
===================== ===================== =================================================
top                   ``engine``            spine logic, three cluster-table macros, four
                                            partition instances
partition (hardened)  ``cluster_partition`` three clusters: delay line (two macros), three
                                            interpolators and fading multipliers, weight store
                                            (two macros), three complex multiply-adds
===================== ===================== =================================================

The instances are ``u_partition0`` (north-west), ``u_partition1``
(south-west), ``u_partition2`` (north-east) and ``u_partition3``
(south-east). Partition ``p`` holds clusters ``3p`` to ``3p + 2``. The
number of clusters per partition is the RTL parameter ``CLUSTERS``, which is
a default and never overridden, because a hardened block has one netlist for
all of its copies.

Memories
--------

================== ======================= ===== ============ ============================
Macro              Use                     Count Size (um)    Ports
================== ======================= ===== ============ ============================
fakeram_256x64     delay line              8     16.72 x 42.0 single port
fakeregfile_128x64 probe-weight store      8     8.36 x 33.6  one read, one masked write
fakeram_256x128    cluster tables          3     16.72 x 84.0 single port
================== ======================= ===== ============ ============================

Each partition holds two of each of the first two kinds. Every macro has its
pins on the left edge on M4 and blocks M1 to M4. The kit's simulation models
merge writes and the register file's model has the wrong ports, so the
project's own models (``macros/``) are used in every simulation and named as
the macros' models for sign-off. Their read data is valid in the cycle after
the read.

From release 1.3 every macro clock pin is gated in the macro's wrapper
(``sram_256x64``, ``regfile_128x64``, ``sram_256x128``) by a ``clock_gate``
whose enable is the pin's own access enable: ``ce_in`` for the clock of a
single-port macro, ``ren_in`` for the register file's ``rclk`` and
``wen_in`` for its ``wclk``. The gate's test enable is that of every other
gate, so each macro clock runs in shift and in test mode. A macro is then
clocked only in the cycles in which it is accessed:

=================== ======================================= ===================================
Clock pin           Enabled in                              Workload rate
=================== ======================================= ===================================
delay line ``clk``  the pair write (every second sample)    at most 4 of 16 cycles over both
                    and the reads of the frame's delayed    macros
                    samples
weight store        the 16 probe reads of a frame, one      16 of 16 cycles over both macros
``rclk``            macro at a time (``active_set[3]``)
weight store        a ``WEIGHT`` write                      register port writes only
``wclk``
cluster table       a point read (all three tables) or the  one read an interval, one write a
``clk``             table's beat of a committed point       committed point
=================== ======================================= ===================================

Gating changes nothing that the design relies on. The models update
``rd_out`` and ``rdata_out`` only at a clock edge with the read enabled, so
a cycle whose edge is removed is the same as one with the enable low. The
Liberty views have no arc into the read data other than from the clock, and
state nothing about the read data between reads. The read data is used only
in the cycle after its read, as before, and is never assumed to hold
longer. The register file's ``rclk`` and ``wclk`` have gates of their own,
so a ``WEIGHT`` write that meets the read of its word is still held for one
cycle by the weight store, and the model still flags a read of the word
written in the same cycle.

Clocks and modes
----------------

=========== ======= ====================== =========================================
Clock       Mode    Period                 Use
=========== ======= ====================== =========================================
``clk``     func    800 ps                 datapath, tables, partitions
``clk``     shift   10 ns                  scan shift, from the tester
``clk``     capture 10 ns                  scan capture, from the tester
``reg_clk`` all     10 ns                  register port, asynchronous to ``clk``
=========== ======= ====================== =========================================

The three modes are set by the two test inputs, which are static within a
mode and held in each mode's constraints by case analysis.

======= =========== ============= =================================================
Mode    ``scan_en`` ``test_mode`` Resets
======= =========== ============= =================================================
func    0           0             asynchronous, released through the synchronizers
shift   1           1             held high by the tester
capture 0           1             driven by the tester through the bypass, as inputs
                                  of their own clocks
======= =========== ============= =================================================

Capture is timed at the tester's 10 ns on both clocks. A capture at the core
frequency (at-speed test) is not provided and not timed. Going from shift to
capture and back changes only ``scan_en``, so the reset bypass never switches
within a test.

In a capture cycle the tester pulses ``clk`` or ``reg_clk``, never both. The
clocks are asynchronous, and a pulse of both would let a ``clk`` register
behind the register port's synchronizers take the value that the same
``reg_clk`` edge launches (about 250 ps apart at SS), which pattern
generation cannot predict. With one clock a cycle every crossing captures
data that is standing, and the crossings keep the bound of func with no hold
check.

``scan_en`` is held by case analysis in every mode, so no mode times its
tree. The tester changes it only with both clocks stopped, at least 1.0 ns
after the last edge at the clock ports and at least 2.0 ns before the next.
The port buffer drives two fixed buffers, one for the copies' pins and one
for the spine's flops, because placement buffers the net for slew alone and
once left the copies at the end of a run through the spine, 2.02 ns after
the port. The tree reaches its latest scan flop 1.56 ns after the port at
SS (late derate, flat, partitions included) on the release 1.6.1 layout,
and the latest clock arrival at any flop is 430 ps at SS, so the window
holds on both sides at both corners. The same window holds for ``reg_clk`` and chain 10.

The macro clocks of release 1.3 are gated branches of ``clk``. No clock is
generated at a gate, so every macro pin is timed against ``clk`` through its
gate, and the gate's enable is timed by the gate's own setup and hold arcs.
In shift and test mode the test enable holds every gate open.

Setup uncertainty is 28 ps and hold uncertainty 8 ps, with 5% on-chip
variation on cells and nets. Setup is signed off at SS, 0.63 V, 100 C and
hold at SS and FF.

The only crossings are those of the register port. The request and the
acknowledge are levels that pass through two-flop synchronizers, and the
address, write flag and write data are held in ``reg_clk`` registers for the
whole transfer, so they cross as qualified data. The read data is held in a
``clk`` register from before the acknowledge until after the requester
has taken it. Every crossing is bounded by ``set_max_delay
-ignore_clock_latency`` at one core period, with its hold check removed.

Resets
------

Both resets are asserted asynchronously at their ports. Each passes through
a synchronizer of four flops in its own domain: two with an asynchronous
clear, followed by two plain flops. The output of the fourth drives every
synchronous reset of its domain, so both assertion and release are
synchronous, and no flop can take a reset that others miss. The raw
``rst_n`` only forces ``coef_tready`` and ``probe_valid`` low, next to their
flops, so that no beat is taken and no word is flagged from the moment the
reset is asserted, and the raw ``reg_rst_n`` forces ``reg_ack`` low. The
core leaves reset at the fourth clock edge after ``rst_n`` rises.

In test mode the synchronizer is bypassed from the port. The bypass is an
AO22 and an inverter of the kit, instantiated in ``reset_sync`` so that
synthesis keeps them: left to synthesis, the multiplexer became a
glitch-free OA222 whose consensus term passes the raw reset even with
``test_mode`` at 0. The bypass may glitch when ``test_mode`` changes, which
happens only on entering or leaving test, never between shift and capture.

In shift both resets are held high, so that the chains shift undisturbed.
In capture the tester drives each reset as an ordinary input of its own
clock (``rst_n`` with ``clk``, ``reg_rst_n`` with ``reg_clk``) and changes it
only between capture pulses. The pin then reaches every synchronous reset of
its domain and the raw gates within one tester period, and the reset logic
and its tree are tested by the patterns. Holding them inactive in capture
would leave the bypass, the reset tree and the synchronous reset inputs of
every flop untested, so both are pulsed, and the capture constraints time
them as inputs with a delay of up to 4.5 ns from the mean clock arrival. A
reset asserted in capture acts at the next capture pulse of its own clock,
and the ports it guards (``coef_tready``, ``probe_valid``, ``reg_ack``) go
low with the pin. Released, it lets the logic run from the next pulse,
without the four edges of the synchronizer.

The raw pins also reach the asynchronous clears of the synchronizers' first
two flops in test mode. Their removal checks against the pin's own clock are
timed in capture like any other, and the layout's hold repair in capture
pads them, because ``reg_rst_n`` is buffered less than ``rst_n`` and missed
removal at ``u_port_reset`` by 21.2 ps at FF on the release 1.3 layout.

Pipeline and latency
--------------------

Edge 0 is the edge at which the spine's input register takes the sample.

========================================================== =======
Step                                                       Edge
========================================================== =======
spine input register (west band)                           0
partition input register                                   1
delayed-sample select and fading multiplier, three stages  2 to 4
probe 0 weight products, three stages                      5 to 7
cluster sum, rounding, partial-sum register                8
spine partial-sum registers (east band)                    9
adder of the four partial sums                             10
round, saturate, probe 0 into its slot                     11
probe 15 into its slot                                     26
word register                                              27
output register at the east pins                           28
========================================================== =======

The latency is 28 cycles against a bound of 34. The output register sits in
the east strip next to the ``probe_data`` pins, because the word register in
the spine is more than a partition's width away from them. Six cycles remain
for stations that placement may still ask for, and every station is added to
all four partitions' paths alike, so the partial sums stay aligned.

The delay line writes every sample and reads the delayed samples for the
next frame in the idle cycles of the current one. A delay of zero takes the
incoming sample through a bypass, so the SRAM is never on the zero-delay
path and the latency does not depend on the delay.

Scan and clock gating
---------------------

Every flop outside the reset synchronizers is a scan flop. The kit's scan
flop has only an inverted output, so the chains invert. Chains do not cross
clock domains: each partition has two ``clk`` chains brought to its own
ports, and the spine has two ``clk`` chains and one ``reg_clk`` chain, all on
top-level ports of their own. Clock gates are the kit's integrated clock
gate behind the wrapper ``clock_gate``, with ``test_mode`` or ``scan_en`` on
its test enable.

Registers that load once a frame or once an interval have been gated by
groups since release 1.0: the fading multiplier's stages, the interpolators'
staged, target and accumulator registers, the delay line's taps and holding
register, the configuration registers, and at the top the broadcast lanes,
the assembly slots, the word register and the output register. Release 1.3
adds the macro gates (six in each partition, three at the top), which is an
RTL change after freeze. Its reason is the power of release 1.2, of which
the macros' clock pins took 17.2 of the partition's 27.1 mW and 8.6 of the
top's own 17.1 mW (``partition_signoff_4``, ``engine_signoff_4``).

The enable of a macro gate must settle before the clock rises at the gate.
Every enable is a register or a short decode of registers: the delay line's
``memory_enable`` register, the weight store's ``reading`` and
``active_set`` for reads and ``write_pending`` less the collision compare
for writes, and at the top the coefficient stream's beat register and the
point request. The gate's latch is open while the clock is low, so the
enable has the cycle less the gate's setup, measured from the gate's own
clock pin.

In shift and capture ``test_mode`` holds every gate open, so every flop and
every macro takes each tester pulse. A capture pulse therefore also clocks
the macros with whatever their enables and addresses hold, and their
contents are lost after a scan test, as the interface document states.

Timing constraints
------------------

Each level has one constraint file a mode, in ``constraints/``, read by the
layout's timing steps and by sign-off alike. Every file gives the clocks,
the uncertainties of 28 ps for setup and 8 ps for hold, 5% early and late
derates on cells and nets, 10% on the macros' typical-only views, the
drivers and loads, and the port budgets counted from the mean clock arrival
at the registers. The modes differ in these lines only.

============================== ========================= ========================= =========================
Item                           func                      shift                     capture
============================== ========================= ========================= =========================
``clk`` period                 800 ps                    10 ns                     10 ns
``scan_en``, ``test_mode``     0, 0                      1, 1                      0, 1
``rst_n``, ``reg_rst_n``       bounded at 800 ps from    held at 1                 inputs of ``clk`` and
                               the port, no hold check                             ``reg_clk``, up to 4.5 ns
``reg_rst_n`` to ``reg_ack``   false path                held                      timed, 4.5 ns each way
core scan ports (top)          400 ps each way           4.5 ns each way           4.5 ns each way
partition scan ports           270 and 505 ps            4.0 ns each way           270 and 505 ps
crossings ``clk``, ``reg_clk`` 800 ps, no hold check     800 ps, no hold check     800 ps, no hold check
============================== ========================= ========================= =========================

In capture the crossings rest on the tester's rule of one clock a capture
cycle (section Clocks and modes).

Every exception has its reason beside it in the file. The crossings of the
register port are bounded at one core period in every mode, with their hold
checks removed, because both ends are synchronizers or held data (section
Clocks and modes). In func the resets carry no clock: they are bounded from
the port and have no hold check, and the one path from ``reg_rst_n``
through a gate to ``reg_ack`` is false, since its bound would be taken less
the 4.5 ns output delay. In capture the resets are tester inputs, so all of
their paths are timed with setup and hold, that one included. The
partition's capture file is its func file with the tester's period and
``test_mode`` at 1. Its ``rst_n`` is the top's reset after the bypass, timed
against the partition's func budget, which is stricter than the top's
capture path. The top times that path through the partition's timing views.

Size
----

The statement of work estimates 26,000 cells a partition and 13,000 at the
top, about 117,000 placed cells in all. ``CLUSTERS`` is 3, the largest value
that the specification accepts, and at that value the design holds its whole
function in fewer cells:

=================================== =========== ========== =========== =========================================
Cells                               Partition   Top        Total       Run
=================================== =========== ========== =========== =========================================
statement of work                   26,000      13,000     117,000
synthesis                           17,609      6,769                  ``partition_signoff_5``, ``engine_signoff_5``
placed, as sign-off counts them     20,278      14,164     95,276      ``partition_signoff_5``, ``engine_signoff_5``
=================================== =========== ========== =========== =========================================

The size of Bekasi-CE is therefore 95,276 placed cells and 19 SRAM macros,
and that figure replaces the estimate. The difference lies in the average
cell that the estimate assumed, which is smaller than the netlist's, and
not in missing function (``partition_synth_1``). Every one of the
2,619 flops of a partition is a scan flop, and the carry chains of the
multipliers are built of full adders and majority cells
(``partition_place_1``), so the average placed cell of the partition is
0.147 um² (2,982.6 um² over 20,278 cells, ``partition_signoff_5``). The
area that the floorplan was derived from is that of the real netlist, so
the outline below is not affected. The design is neither padded toward the
estimate nor cut. With ``CLUSTERS`` at 2, the only other value that the
specification accepts, synthesis gave 12,140 cells a partition
(``partition_synth_1``), further from the estimate and with fewer
multiply-adds per cycle.

Layout adds buffers to both levels, which sign-off counts as placed cells.
Taps and end caps are not counted. In the final layouts of release 1.3
(``partition_signoff_5``, ``engine_signoff_5``), the partition holds 514
feedthrough buffers, 214 clock-tree buffers, 6 macro clock buffers, 822
hold buffers, 966 repair buffers and 148 port buffers, and the top holds
2,500 slew buffers, 2,012 hold buffers, 1,418 repair buffers, 700 port
buffers, 218 clock-tree buffers, 3 table clock buffers and 518 tie cells.
In release 1.2 the partition held 294 clock buffers and 790 hold buffers,
and the top 2,519 slew buffers, 1,347 hold buffers, 182 clock buffers and
514 tie cells on the west pair's unused feedthrough inputs
(``partition_signoff_4``, ``engine_signoff_4``). The counts are by the
names that the layout steps give their cells. Most of the top's hold
buffers stand ahead of the combiner's word register, and why the top needs
665 more of them than in release 1.2 was not traced.

The spare cells of release 1.5 are counted apart from these figures, in
Spare cells below.

Floorplan
---------

Both outlines are fixed before placement, so placement has to fit the
cells into a known area rather than find the smallest one (Floorplacement,
section Fixed Outline Floorplanning). The macros are few (four in the
partition, three tables and four partitions at the top), so the floorplan
scripts place each of them from the data flow and fix it before any cell is
placed.

Figures said to come from the current build are read from the layouts of
release 1.3 that passed sign-off as ``partition_signoff_5`` and
``engine_signoff_5``. The partition's outline, macro places and pins are
those of release 1.0, and its cells were placed and routed anew for the
macro gates of release 1.3 (releases 1.0 to 1.2 share one partition
layout). The outline derivation below is that of release 1.0. The
routed partition is pictured in
``doc/partition_final.png`` (``make partition-picture``): the two macro
columns, the cells, the feedthrough buffers at both edges and the signal
pins, M4 in yellow and M6 in blue.

.. image:: partition_final.png
   :width: 360
   :alt: routed partition with its macro columns, feedthrough buffers and pins

Partition outline
~~~~~~~~~~~~~~~~~

The outline holds the area that the floorplan stage reports once scan
flops, taps and feedthrough buffers are counted, at the specification's
starting utilization of 56%. The figures are those of the floorplan stage of
the current build, equal to the 94 um column of
``partition_place_1``.

========================================= ==========
Item                                      Area (um²)
========================================= ==========
standard cells from synthesis             2,614.8
growth of the flops into scan flops       190.9
feedthrough buffers (514)                 52.5
taps and end caps                         91.3
macros (two 256x64, two 128x64)           1,966.3
total                                     4,915.8
========================================= ==========

At 56% the core needs 4,915.8 / 0.56 = 8,778 um², a square of 93.7 um. The
core is set at 348 rows by 1,741 sites (94.014 by 93.960 um), which gives
55.6%. A margin of 1.08 um on every side makes the die 96.174 by 96.120 um,
an aspect of 1.001 and an area of 9,244.24 um² (``partition_signoff_5``),
within the locked goal of 9,250 um². The height also holds the delay-line
pair stacked with its halos, 87.9 um of the 93.96 um core.

The CI floorplan check holds the placed partition to these rules:

================================= =========================================
Rule                              Value
================================= =========================================
utilization                       54% to 60%
aspect                            0.95 to 1.05
macros                            R0, in the east half, at least 3.5 um
                                  apart
delay-line macros                 at least 14 um from the east edge
``probe_in`` and ``probe_out``    west and east edge, M6
other ports                       west edge, M4 or M6
================================= =========================================

Partition macros and feedthrough
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In R0 the inner edge, which faces the spine, is the west edge. The macros
stand in two columns in the outer (east) half, each column centred on the
middle row. All four are in R0, so that their pins (left edge, M4) face the
datapath. Positions are those of the final layout of the current build.

===================================================== ================= =================
Macro                                                 x (um)            y (um)
===================================================== ================= =================
``u_delay_line.g_memory[0].u_sram.u_macro``           63.396 to 80.116  49.968 to 91.968
``u_delay_line.g_memory[1].u_sram.u_macro``           63.396 to 80.116  4.080 to 46.080
``u_weight_store.g_memory[0].u_regfile.u_macro``      49.032 to 57.392  49.968 to 83.568
``u_weight_store.g_memory[1].u_regfile.u_macro``      49.032 to 57.392  12.432 to 46.032
===================================================== ================= =================

The delay-line column stands 15.0 um inside the core's east edge (16.1 um
inside the die edge). Less its 2 um halo, that leaves 13 um of tapped rows
for the 257 output buffers of the feedthrough. The weight-store column
stands 6.0 um west of it, and the channel between them carries the delay
line's pin wires, which climb to M5 and M6 to pass over the weight store.
The weight column's west edge lies 0.9 um east of the middle of the block,
so the inner half is left to the fading and combining datapath beside its
pins.

The feedthrough crosses the block straight from the inner edge to the outer
one. Each bit has one BUFx4 beside each of its pins, held in the row of its
pin four sites in from the core edge, and its wire runs on M5 and M6 over
the macros, which block M1 to M4 only.

Partition pins
~~~~~~~~~~~~~~

Pins stand on the west and east edges only. Within each group bit 0 is the
northernmost, except in the feedthrough, where bit 0 is the southernmost and
bit 256 carries ``probe_valid`` in ``u_partition2``. The interface pins are
0.192 um apart, and the feedthrough pins 0.314 um apart, each ``probe_out``
pin level with its ``probe_in`` pin. The places are those of the final
layout of the current build, in R0.

====== ===== ======================================================== ==================
Edge   Layer Pins, north to south                                     y (um)
====== ===== ======================================================== ==================
west   M4    ``cfg_valid``, ``cfg_addr``, ``cfg_data``,               61.69 to 48.64
             ``coef_valid``, ``coef_slot``, ``coef_data``,
             ``coef_update``
west   M4    ``clk``, ``rst_n``                                       48.16, 47.96
west   M4    ``smp_valid``, ``smp_data``, ``psum_valid``,             47.58 to 32.41
             ``psum_data``, ``scan_en``, ``test_mode``,
             ``scan_in``, ``scan_out``
west   M6    ``probe_in[256:0]``                                      88.27 to 7.82
east   M6    ``probe_out[256:0]``                                     88.27 to 7.82
====== ===== ======================================================== ==================

Signals route on M2 to M6. M1 carries rails and pin shapes only.

Top outline
~~~~~~~~~~~

The top is built around the partition's abstract (96.174 by 96.120 um). In
release 1.2 the outline is derived again from what each region holds,
because the locked goal on the die area is now 50,000 um² and the spine of
release 1.1 (76.086 um) was lightly filled (its cells, taps and end caps took
1,634 um² of the 13,400 um² outside the macros, ``engine_place_1``). Across
the die stand the west pair, the spine, the east pair and the east strip.
From south to north stand a partition, the channel and a partition.

Band widths count from the partition edges and the table edges, so each band
includes a 1.0 um keep-out along each macro that it faces. A band is sized
for about 55% of its rows once the scan flops, clock tree, repair and hold
buffers are placed, which the trial placements of ``engine_floorplan_1``
showed to place and route without overflow in a band 8 to 10 um wide. Cell
areas below are those of the routed top of ``engine_floorplan_1``, in which
the fences already held the lane and broadcast registers, with the clock tree,
repair and hold buffers that each band gathered.

============== ========= ================================================== ================================
Region         Width     Holds                                              Derived from
============== ========= ================================================== ================================
west band      8.100     stream and sample logic, table 1's lane registers  south half: 324 um² at 55% over
                         and the lane 1 broadcast register (south half),    98.8 um is 5.96 um of rows, plus
                         table 0's lane registers and the lane 0 broadcast  two keep-outs (8.0 um). The
                         register (north half), 514 tie cells of the west   first try at 7.02 um filled the
                         pair's feedthrough inputs                          south half to 63% and overflowed
                                                                            at the mouth
table columns  2 x 16.72 tables 0 and 1 (west), table 2 and the register    the table's width
                         block (east)
column gap     2.000     nothing                                            the two tables' keep-outs. Every
                                                                            crossing goes over the tables on
                                                                            M5 to M7, so the gap needs no
                                                                            rows
east band      10.260    partial sums, adder, assembly and word registers,  942 um² at 55% over 197.6 um is
                         table 2's lane registers, lane 2 and 3 broadcast   8.67 um of rows, plus two
                         registers                                          keep-outs (10.67 um), trimmed to
                                                                            10.26 um at 54%
east strip     4.050     output register and ``probe_data`` port buffers    see below
channel        5.400     repeaters of the west-edge inputs                  see below
============== ========= ================================================== ================================

The die is therefore 2 x 96.174 + 8.100 + 35.440 + 10.260 + 4.050 = 250.198
um wide, rounded up to the 0.054 um site (250.236 um), and 2 x 96.120 + 5.400 =
197.640 um tall. Its area is 49,456.6 um², 543 um² (1.1%) under the goal. The
placer sets the north pair on the partition's track grid at y 101.376 um, so
the pairs stand 5.256 um apart, under the specification's 10 um.

Each band also carries the vertical wires of its buses on M3, M5 and M7. The
table gives the tracks that each offers and the average that the routed top
uses (``engine_floorplan_1``, routed length over the band's height).

=================== ============ ============ ============ ===================================
Band                M3 used/free M5 used/free M7 used/free Main vertical buses
=================== ============ ============ ============ ===================================
west band, south    88 / 225     73 / 169     53 / 127     table 1's write data and address,
                                                           lanes to the broadcast registers,
                                                           sample and stream registers to the
                                                           west pair
west band, north    67 / 225     60 / 169     41 / 127     table 0's write data, lane 0
east band           77 / 285     64 / 214     39 / 160     partial sums to the adder, the sum
                                                           to the 16 assembly slots, lanes 2
                                                           and 3, table 2's read data
=================== ============ ============ ============ ===================================

The west band uses 41% of its vertical tracks in its south half and the east
band 27%. The east band's load is not even along it. Beside table 2, south of
the mouth, stand table 2's lane registers, lane 3's broadcast register, the
partial-sum registers of the south pair and the assembly and word registers of
probes 8 to 15, which fill 64% of the 751 um² of rows there, against 47% north
of the mouth. The routed top closes there with no overflow and no router
violation, so the band was not widened for it. The horizontal buses between the bands (about 550 wires: table 2's
write data, the lanes that change sides, the partial sums and the
configuration of the west pair) cross over the tables on M6, which offers
1,312 tracks over each table, about 1,090 of them clear of the M6 supply
straps, and carries 309 over table 1 and 181 over table 0.

The channel between each pair takes the 92 west-edge ports (25 of the
samples, 66 of the coefficient stream and ``coef_tready``) to the spine. Their
pins stand on M4 and M6, one track apart, in a window 0.5 um inside each
partition edge, which at 5.256 um holds 88 M4 places and about 53 M6 places
clear of the two M6 supply straps that cross it. At two
tracks apart, the 4.4 um window of the first trial held 81 places, too few.
Through the channel the ports use 91 of the 338 horizontal tracks (M2, M4 and
M6) on average, and the repeaters take 10% of the channel's rows.

The east strip holds one output register (SDFHx1, 1.35 um) and one port
buffer (BUFx4, 0.378 um) for each of the 513 bits. The bits stand at the
feedthrough's pin pitch of 0.314 um, so a row of 0.27 um holds 0.86 of them,
1.49 um of cells. With the keep-out along the east pair and the taps that
is 2.6 um, and the rest holds the leaf buffers of the strip's clock tree and
hold buffers (49% of the rows in the routed top).

The west pair is mirrored (MY) and the east pair stands in R0, so the inner
edge of every partition, with all of its interface pins, faces the spine.
The west copies' feedthroughs are unused. Their inputs are tied low by tie
cells beside the pins, and their outputs are left open.

Top units
~~~~~~~~~

Each unit stands where its data enters or leaves it. The floorplan script
fences the registers of each unit into its band and adds the gates that serve
that band alone.

=========================== ================================= ==============================================
Unit                        Place                             Reason
=========================== ================================= ==============================================
sample input register,      west band, south half, at the     samples and the stream enter on the west edge
coefficient stream, table   mouth of the west channel         through the channel between the west pair, and
writes                                                        all three tables take their address at the
                                                              mouth
tables 0 and 1              west column, north and south of   written from the west band, which their pins
                            the mouth. Table 0 flipped north  face. The macro's address and control pins
                            to south (MX), table 1 in R0      lie at one end of its pin edge, and flipped,
                                                              table 0 has them at the mouth like the others
table 2                     east column, south half, MY       pins face the east band, where its lane
                                                              registers stand
lane registers              beside the read pins of their     the read data is registered in the cycle after
                            table: table 0 in the west band's the read, so each lane register stands at its
                            north half, table 1 in its south  macro's pins
                            half, table 2 in the east band
broadcast registers         in the band that faces the        lanes 0 and 1 in the west band's north and
(``coef_data``)             partition that each serves        south halves, lanes 2 and 3 in the east band
broadcast sequencer         the mouth of the table block      its slot select reaches the multiplexers of
                                                              all four lanes about equally
register block              east column, north half           beside the register port on the north edge
partial-sum registers,      east band                         beside the east pair, whose feedthroughs carry
adder, assembly and word                                      the word to the east edge
registers
output register and         east strip                        each bit in line with the ``probe_out`` pin
``probe_data`` buffers                                        that carries it
=========================== ================================= ==============================================

Release 1.1 left the coefficient broadcast in no band, and its registers
stood in the 6.574 um gap between the table columns. With a gap of keep-outs
alone they crowded into the mouth and the west channel, and the trial placement
missed setup by 82.4 ps from the broadcast's select to the lane multiplexers
(``engine_floorplan_1``). The lane and broadcast registers were therefore
fenced by table and by partition. Table 0 was flipped because its address
pins at the north end stood 90 um from the stream logic (89.8 ps short).

The tables stand at these places in the routed top of ``engine_floorplan_1``:

========================== ==================== ================== ======
Table                      x (um)               y (um)             Orient
========================== ==================== ================== ======
``gen_table[0]``           104.274 to 120.994   107.736 to 191.736 MX
``gen_table[1]``           104.274 to 120.994   5.952 to 89.952    R0
``gen_table[2]``           122.994 to 139.714   5.952 to 89.952    MY
========================== ==================== ================== ======

The 17.8 um between tables 0 and 1 at the mouth of the west channel hold the
sample input registers, the stream's registers and, between the columns, the
broadcast sequencer.

Top pins
~~~~~~~~

The pins follow the edges of the specification. Horizontal pins use M4 and
M6 and vertical pins M5 and M7, one track apart at the least. Places are those
of the routed top of ``engine_floorplan_1``.

====== ========== ========================================================= =========================================
Edge   Layers     Ports                                                     Place (um)
====== ========== ========================================================= =========================================
west   M4, M6     ``smp_*``, ``coef_*``                                     y 97.16 to 101.26, the mouth of the west
                                                                            channel
north  M5, M7     ``reg_*``                                                 x 123.02 to 149.97, over the register
                                                                            block and the east band
south  M5, M7     ``clk``, ``scan_en``, ``test_mode``, ``scan_in[10:8]``,   x 104.32 to 139.66, under the table block
                  ``scan_out[8]``, ``scan_out[10]``
south  M5, M7     ``scan_in[3:0]``, ``scan_out[3:0]`` (the west pair's      x 96.68 to 96.88, under the west band
                  chains)
south  M5, M7     ``scan_in[7:4]``, ``scan_out[7:4]`` (the east pair's      x 149.26 to 149.46, under the east band
                  chains)
south  M7         ``rst_n``                                                 x 139.73, the foot of the east
                                                                            band
south  M5         ``scan_out[9]``                                           the foot of the east strip
east   M6         ``probe_data``, ``probe_valid``                           y 7.82 to 189.65, each level with the
                                                                            ``probe_out`` pin that carries it, or
                                                                            moved off an M6 strap
====== ========== ========================================================= =========================================

``rst_n`` forces ``coef_tready`` (at the west channel) and ``probe_valid``
(at the north-east corner) low within one period less their output delays,
and it enters at the foot of the east band, where the two paths get about
equal margins. Chain 9 ends in the east strip, so its output leaves at the
foot of the strip. Each partition's chains enter and leave under the band
that faces it, so that their repeaters stand in the band.

The clock-tree stage moves any pin that lies within two tracks of a supply
strap of its layer along its edge. With one track, the M6 straps that end
short of the east edge left 38 spacing faults against ``probe_data`` pins.

Top signals use M2 to M7, with pin access on M1. Over the partitions only
M7 is free, because the partition abstract blocks M1 to M6 across its
outline, and M7 runs north to south. M8 and M9 carry power only.

Release 1.2 outline
~~~~~~~~~~~~~~~~~~~

Release 1.2 keeps the function of release 1.1 and the partition of release
1.0, and lays the top out again in a smaller outline. The table compares
the two tops. The top of release 1.1 is the layout of ``engine_signoff_3``
with the eight cells of the ``LATENCY`` ECO, signed off as
``engine_latency_signoff_1``, whose frozen check kept the outline,
placement and pins. Setup is in the functional mode at SS, hold at FF and
power at TT on the testbench's workload.

=============================== ====================== ============================ ====================== =======================
Figure                          Release 1.1            Run                          Release 1.2            Run
=============================== ====================== ============================ ====================== =======================
die (um)                        272.484 x 200.340      ``engine_latency_signoff_1`` 250.236 x 197.640      ``engine_signoff_4``
die area (um²)                  54,589.4               ``engine_latency_signoff_1`` 49,456.6               ``engine_signoff_4``
spine width (um)                76.086                 ``engine_signoff_3``         53.800                 ``engine_signoff_4``
west band, table block, east    14.040, 40.014, 22.032 ``engine_signoff_3``         8.100, 35.440, 10.260  ``engine_signoff_4``
band (um)
channel between the pairs (um)  7.944                  ``engine_signoff_3``         5.256                  ``engine_signoff_4``
top placed cells                13,687                 ``engine_latency_signoff_1`` 13,554                 ``engine_signoff_4``
top cell area (um²)             1,914.0                ``engine_latency_signoff_1`` 1,904.9                ``engine_signoff_4``
top wire length (um)            147,543                ``engine_latency_signoff_1`` 149,274                ``engine_signoff_4``
top setup, SS (ps)              +61.1                  ``engine_latency_signoff_1`` +84.2                  ``engine_signoff_4``
top hold, FF (ps)               +9.6                   ``engine_latency_signoff_1`` +9.8                   ``engine_signoff_4``
flat setup, SS (ps)             +17.6                  ``flat_timing_2``            +17.6                  ``flat_timing_4``
flat hold, FF (ps)              +5.3                   ``flat_timing_2``            +7.9                   ``flat_timing_4``
power at TT, top with its       125.5                  ``engine_latency_signoff_1`` 125.4                  ``engine_signoff_4``
partitions (mW)
IR drop of the top, VDD / VSS   1.676% / 1.259%        ``engine_latency_signoff_1`` 1.701% / 1.321%        ``engine_signoff_4``
IR drop of both levels, VDD /   2.231% / 1.811%        ``release_3``                2.255% / 1.873%        ``flat_timing_4``
VSS
=============================== ====================== ============================ ====================== =======================

The flat figures of release 1.1 were measured on the 1.0 top in
``flat_timing_2`` and came out the same on the 1.1 top in ``release_3``.

The die lost 22.248 um of width and 2.700 um of height, 5,133 um² (9.4%)
in all, and the spine took 22.286 um of that width. The lane registers now
stand beside the read pins of their tables and the broadcast registers in
the band that faces the partition each serves, with the broadcast
sequencer in the mouth, because the gap between the table columns, where
release 1.1 had left the broadcast, shrank to the tables' keep-outs and
holds no rows. Table 0 was flipped north to south so that its address pins
face the stream logic at the mouth.

The smaller top holds 133 fewer cells (525 fewer hold buffers and 280 more
slew buffers than the layout of ``engine_signoff_3``), and its wire is 1.2%
longer. Its worst setup, now on ``rst_n`` to ``probe_valid``, gained
23.1 ps. The worst flat hold is no longer at a partition's scan input but
on a path inside a copy, where it equals the partition alone. The drop of
the top rose by 0.025 points on VDD and 0.062 on VSS. Each rail still has
20 bumps over the die, but each VSS pad now meets three M9 straps in place
of four (180 feed points in place of 240).

Power
-----

The IR-drop limit of 3% per rail is shared between the levels, because their
drops add: 1.0% inside the partition and 2.0% for the top. The top takes the
larger share because its path is the longer one. The current of all four
partitions and the three tables flows from the bumps through M9, M8 and M7
to the partitions' M6 pins, while each partition's grid carries only its own
current over less than 100 um from those pins to its rails. For the analysis
each 256-word macro draws 2 mW and each 128-word macro 1 mW, and each
partition counts with the power of its own workload run (14.61 mW in
release 1.3, ``partition_signoff_5``). The whole top draws 68.50 mW at TT
(``engine_signoff_5``). SLVT cells are at most 32% of each level's cells.

Release 1.3 has power goals of 16.0 mW a partition and 72.0 mW for the
engine at TT on the bench's workload, because the chip carries eight
engines. The power of release 1.2 by class, summed from the sign-off's
instance report by ``scripts/power_classes.py``, shows where it goes:

=============================== =========== =========== ======================================
Class                           Partition   Top's own   Run
                                (mW)        (mW)
=============================== =========== =========== ======================================
SRAM clock pins                 17.17       8.58        ``partition_signoff_4``,
                                                        ``engine_signoff_4``
SRAM power assumed by the       6.00        6.00
specification
SRAM leakage                    0.52        0.39
registers                       1.49        0.89
clock tree                      1.12        0.78
clock gates                     0.01        0.01
combinational                   0.73        0.45
other leakage                   0.04        0.01
total                           27.08       17.11
=============================== =========== =========== ======================================

The SRAM clock pins' class is the macros' internal power with the small
switching of their read data. Hold and repair buffers count as
combinational. The engine's 125.4 mW is the top's own 17.1 mW and four
partitions at 27.1 mW. These figures cover the whole workload run.

The sign-off views charge 1.345 pJ on each edge of a macro clock pin
whatever the enables, which is 2.86 mW a pin at 1.0625 GHz, so each of the
six clock pins of a partition (two ``clk``, two ``rclk``, two ``wclk``) and
each table cost that much in release 1.2. With the macro gates of release
1.3 only the accessed cycles cost it. In the sustained part of the workload
that is about one ``rclk`` pin's worth for the weight store and a quarter of
one pin for the delay line. The tables are accessed far less: the workload
sets an interval of two and sends a beat every eight cycles, which gave 265
table edges in its 24,339 cycles.

Measured power of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3, sign-off takes power over the workload's sustained
output, from its first probe word (14,651.8 ns) to its last (22,675.7 ns)
at 941 ps, because two thirds of the whole run are register writes, priming and ring
fill with the macros idle, which would flatter the gated design (review
finding G1). At the 800 ps of release 1.6 the same words leave from
14,647.6 to 21,478.8 ns: the register writes before them take the same
time on the 10 ns register clock, and the 8,539 core cycles of output take
less. ``make power-window`` runs the workload at both periods with a probe
on ``probe_valid`` and prints both windows. The release 1.2 layouts were run again through sign-off's power
check alone over the same window for the comparison. By class, summed by
``make power-classes``:

=============================== ========== ========== ========== ========== ========== ==========
Class (mW)                      Partition  Partition  Partition  Top's own  Top's own  Top's own
                                1.2, whole 1.2,       1.3,       1.2, whole 1.2,       1.3,
                                run        window     window     run        window     window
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

The release 1.2 columns are ``partition_signoff_4`` and
``engine_signoff_4`` (whole run) and those layouts through the power check
with the 1.3 window; the release 1.3 columns are ``partition_signoff_5``
and ``engine_signoff_5``. The engine draws 68.50 mW (the top's own 10.06 mW
and four partitions at 14.61 mW) against 134.33 mW for release 1.2 over the
same window, under the goals of 16.0 and 72.0 mW. The gates themselves
cost 0.01 mW in a partition, and the six BUFx12f behind them count as clock
tree.

What remains of the SRAM clock pins is about one register-file read clock
every cycle in the partition (the weight store reads one word a probe) and
the delay line's four accesses a frame. Registers and combinational logic
are the datapath's, which works in every cycle of the sustained window,
and the 6.00 mW that the specification assumes for the macros is a fixed
share of each level. The register groups that load once a frame or an
interval were already gated (section Scan and clock gating), so release 1.3
stops at the macro gates.

Before and after
~~~~~~~~~~~~~~~~

=============================== ================= ================= ================= ================= ============== ==============
Figure                          Partition 1.2     Partition 1.3     Top 1.2           Top 1.3           Flat 1.2       Flat 1.3
=============================== ================= ================= ================= ================= ============== ==============
power, TT, sustained window     29.00 mW          14.61 mW          134.33 mW         68.50 mW
(engine with partitions)
setup, func, SS                 +17.6 ps          +18.8 ps          +84.2 ps          +67.8 ps          +17.6 ps       +18.7 ps
hold, func, FF                  +7.9 ps           +6.6 ps           +9.8 ps           +3.8 ps           +7.9 ps        +3.8 ps
placed cells                    20,328            20,278            13,554            14,164
cell area (um²)                 2,994.7           2,982.6           1,904.9           1,969.8
clock gates                     28                34                21                24
mean register clock, SS         270.9 ps          235.3 ps          445.0 ps          404.1 ps
(partition alone; flat spine)
register skew, SS               19.1 ps           28.7 ps           25.9 ps           28.3 ps
port skew at sign-off, SS       10.3 ps           5.1 ps            13.9 ps           15.6 ps
IR drop VDD / VSS               0.554% / 0.552%   0.317% / 0.316%   1.701% / 1.321%   0.918% / 0.713%   2.255% /       1.236% /
                                                                                                        1.873% (sum)   1.029% (sum)
=============================== ================= ================= ================= ================= ============== ==============

The columns of release 1.2 are ``partition_signoff_4``, ``engine_signoff_4``
and ``flat_timing_4``, with power over the 1.3 window as above; those of
release 1.3 are ``partition_signoff_5``, ``engine_signoff_5`` and
``flat_timing_5``. The partition's clock gates rose by its six macro gates
and the top's by its three. The skews are those of the clock-tree
measurement (section Clock trees).

The SRAM figures rest on the kit's abstract, typical-only views, which
charge clock-pin energy on every edge and nothing for the enables, so the
saving is an estimate. A memory whose power follows its enables would
charge an idle cycle little even with its clock running: on such a memory
release 1.2 would have read lower, and the gates would have saved less
than these views say, while the gates' own cost and the clock-tree figures
would stay as measured.

Partition grid
~~~~~~~~~~~~~~

========== ===================================== ========== ============ ===========
Layer      Use                                   Width (um) Spacing (um) Pitch (um)
========== ===================================== ========== ============ ===========
M1, M2     rails along the rows                  0.018                   0.54
M5         straps over the block and the macros  0.12       0.072        5.4
M6         straps, the block's supply pins       0.288      0.096        5.4
M4         the macros' own supply bars, reached
           from the M5 straps
========== ===================================== ========== ============ ===========

Each pitch is that of one VDD and VSS pair. The rails connect to the M5
straps and the M5 straps to the M6 straps. The M5 to M6 vias use a cut
pitch of 0.078 um, because the generated via arrays pack their cuts closer
than the sign-off deck allows.

Top grid
~~~~~~~~

========== ===================================== ========== ============ ===========
Layer      Use                                   Width (um) Spacing (um) Pitch (um)
========== ===================================== ========== ============ ===========
M1, M2     rails along the rows outside the      0.018                   0.54
           partitions
M5         straps outside the partitions         0.12       0.072        2.16
M6         straps outside the partitions         0.288      0.096        4.32
M7         north-south over the whole die,       0.544      4.856        10.8
           joined to the partitions' M6 pins
M8         mesh over the whole die               1.5        1.0          5.0
M9         mesh over the whole die, fed at the   1.5        1.0          5.0
           bumps
M4         the tables' own supply bars, reached
           from the M5 straps
========== ===================================== ========== ============ ===========

M7 is the only signal layer over the partitions, so its straps take one
track pair in about eighteen. M8 and M9 carry no signals, so each is a mesh
of 1.5 um straps of each rail at a 5 um pitch, 60% of the layer, at the
1.0 um spacing that the kit asks between wide wires. The kit gives M8 and
M9 no resistance, so the grid stage sets them from the extraction rules.

The top's sources are points under an assumed bump array, as
``scripts/bump_sources.py`` writes them into the top's sign-off
configuration. Each rail's bumps stand on a square grid 50 um apart, the
two grids half a pitch apart in both directions and centred on the die, and
a 16 um pad on each bump joins the M9 straps of its rail that run under it.
Each such strap is fed at three points within the pad. The routed layout
of release 1.3 gives 180 feed points on each rail, as did that of 1.2.

The M7 pattern of 10.8 um would leave the 4.05 um east strip without a
strap, but the grid stage closes it at the core's east edge with one VDD and
one VSS strap over the strip (x 247.952 and 248.592 um in the routed top).
The strip's worst cell drops 0.99 mV (0.14%) on VDD and 0.75 mV on VSS
(``engine_signoff_5``; 1.79 and 1.37 mV in ``engine_signoff_4``), well
inside the top's share.

Measured drop
~~~~~~~~~~~~~

=========================== ====== ================ ================ ================ ================ ==========================================
Level                       Share  VDD, 1.2         VSS, 1.2         VDD, 1.3         VSS, 1.3         Run (1.2; 1.3)
=========================== ====== ================ ================ ================ ================ ==========================================
partition                   1.0%   0.554%           0.552%           0.317%           0.316%           ``partition_signoff_4``;
                                                                                                       ``partition_signoff_5``
top                         2.0%   1.701%           1.321%           0.918%           0.713%           ``engine_signoff_4``; ``engine_signoff_5``
both levels added           3.0%   2.255%           1.873%           1.236%           1.029%           ``flat_timing_4``; ``flat_timing_5``
                                                                                                       (``make ir-sum``)
=========================== ====== ================ ================ ================ ================ ==========================================

The drop fell with the power. The worst node of the top is the centre of
a partition (6.43 mV on VDD in ``u_partition3`` and 4.99 mV on VSS in
``u_partition0``, ``engine_signoff_5``; 11.9 mV on VDD in release 1.2). The 1.1 top, 9% larger, dropped
1.676% and 1.259% (``engine_signoff_2``). With the earlier M8 and M9 straps
(1.6 um at a 25 um pitch) the top read 2.24% on VDD and 2.04% on VSS even
when fed over every M9 strap, and 4.78% and 3.37% under bumps 50 um apart
(``engine_signoff_1``). The 5 um mesh of ``engine_route_2`` brought it
within its share.

Clock trees
-----------

Both levels build the ``clk`` tree with the kit's buffers (BUFx4, BUFx6f,
BUFx8 and BUFx12, and BUFx12f at the top), a skew limit of 25 ps and clock
wires estimated on M5. Clock routes use M4 to M6 in the partition and M4 to
M7 at the top. Clock gates are the kit's ICG behind the ``clock_gate``
wrapper, one level above the registers they drive: 34 in each partition and
24 at the top in release 1.3, of which the macro gates described below are
six and three (28 and 21 in release 1.2).
Skew reports that count the gates' clock pins therefore overstate the skew
between registers.

Gated branches
~~~~~~~~~~~~~~

This subsection holds for the partition in every release and for the top
in releases 1.3 and 1.4. From release 1.5 the top's gated groups are built
by the structure of Top clock structure below, and the balancing described
here runs in the partition alone.

A gated group is the set of sinks behind one clock gate. Release 1.3 left
the register gates on the clock net for the builder to balance and hung the
macro gates on by a fixed rule after the tree. The flat clock measurement of
``flat_timing_5`` at SS, grouped by gate, shows where that left them against
the mean of the level's ungated registers (235.9 ps in the partition alone,
405.5 ps for the spine):

===================================== ======= ================= ===================================
Groups                                Gates   Mean offset (ps)  How they were hung
===================================== ======= ================= ===================================
partition, interpolator, fading,      24      -5.0 to +1.5      by the tree builder
inputs and holding register
partition, delay line taps and phase  6       +5.8 to +17.6     by the tree builder
partition, delay-line SRAMs           2       -13.2, -3.8       two buffer levels above a leaf
partition, weight-store SRAMs         2       +13.2, +21.5      two buffer levels above a leaf
top, lanes, slots, word, output,      21      -10.1 to +7.4     by the tree builder
configuration
top, cluster tables                   3       +23.1 to +42.0    input net of a depth-10 leaf
===================================== ======= ================= ===================================

The fixed rule counted the gate and the buffer beside the macro pin as the
two buffer levels that they skip, but an ICGx4 driving a BUFx12f with a
25 fF pin is slower than two tree buffers, so every hung group came out
late, and the tables by up to 42 ps. The builder balances the small gated
groups of the delay line coarsely.

The top's 2,012 hold buffers, each followed through its chain to the first
register or macro pin, end as follows:

=================================================== =======
Sink                                                Buffers
=================================================== =======
word register ``u_probe_combine.word``              1,018
cluster tables' ``wd_in`` and ``addr_in``           391
partial-sum registers                               190
coefficient broadcast and stream                    143
slot registers                                      67
shared by more than one of these groups             53
not followed (bus pins that the trace left)         112
=================================================== =======

Two causes stand out. The tables' clocks came 23 to 42 ps late, so hold at
their inputs, the only tight check at a macro, needed 391 buffers. The word
register's 512 flops sit behind one gate that drives a subtree three buffer
levels deep and is hung at depth 6, while each slot gate drives 32 flops
through one buffer from depth 8. On the worst word path at FF (from
``gen_slot[4].slot_value[8]`` to ``word[136]``) the two clock paths part
after the second level of the tree, and the 5% early and late derates on the
141 and 172 ps that they do not share cost about 16 ps of hold, against a
data path of one clock-to-output and an inverter. The repair then ran twice
with a 10 ps margin: 1,096 buffers at the tree stage, on a placement
estimate that put the top's tree 79 ps earlier than extraction (mean 326.8
against 405.5 ps at SS), and 879 on the global routes. A buffer put in on
the first estimate is never taken out, so that path ends at +35.1 ps of hold
at FF, with three buffers where one would give the margin. Release 1.2 had
the same structure and 847 buffers on the word register.

Release 1.4 hangs every gate where its sinks arrive with the ungated
registers. The register gates stay on the clock net for the builder, as
before, and the macro gates are first hung on the nearest leaf as in release
1.3. A balancing step then runs after the tree at both levels. On the
placement estimate at SS it takes the mean arrival of each gated group
against the mean of the level's ungated registers, and for each group 5 ps
or more off its aim it tries, and times, the nearest settings: the clock
taken from another net of the free tree (the part reached from the clock
port through buffers alone) within 40 um of the gate, a buffer beside the
gate, and the gate's size from ICGx1 to ICGx4. It keeps the setting that
measures best, over three passes. The gates do not move.

At the top, every gate of more than 96 flops is split by place before the
tree into copies of up to 32 flops, each with the gate's own enable and test
enable. The flops are grouped first by band (west of, between and east of
the table columns), then by height. The word and output registers get 16 copies each, the lanes 12, the
configuration registers 5 and the broadcast data 4. Each copy then drives a
shallow branch like the slot gates beside it, and the clock paths of
neighbouring flops part low in the tree. This was added after the review,
once the second top trial had put 973 hold buffers before the word register
again (``runs/clock_trees_1.rst``), and was reviewed in rows C11 to C15 of
the review table. Because the placement estimate is 79 ps off at the top,
the top balances its gated groups a second time on the global routes,
before the repairs there.

A register group aims at the ungated mean. A macro group aims 10 ps before
it, because hold into the macro is its only tight check (18.9 to 24.4 ps
at FF in release 1.3), while setup into the macros keeps 166.8 ps or more at
SS and hold out of them 159 ps or more at FF. The tables' gates thus move
earlier by 33 to 52 ps, which is expected to take most of their 391 hold
buffers.

The builder's skew figure is not the skew that the timer reads between
registers after routing: release 1.2 reached 19.1 ps at the timer from 7.0 ps
at the builder, and release 1.3 28.7 ps from 15.8 ps. The limits are 8 ps
in the partition (25 in release 1.3) and 15 ps at the top (25). The builder
keeps about 41 ps of any limit back for routing, so the partition's limit
alone built the tree of release 1.3 again. The partition's spread lay
between whole leaves that the builder had balanced on the placement
estimate, and clustering the sinks within 20 um brought it from 25.0 to
13.5 ps after routing (``runs/clock_trees_1.rst``). The timer's figure after
extraction decides.

Hold is repaired in all three modes at both corners at every repair step,
each mode with its own constraints (``shift`` adds nothing over ``func``
but the tester period, ``capture`` adds the reset paths through the bypass
and the removal checks of the synchronizers). The partition pads hold by
10 ps at the tree and on the global routes (5 ps in release 1.3, which left
+6.6 ps). The top repairs at the tree stage only what fails, because the
placement estimate is 79 ps off in clock arrival, and pads by 12 ps once, on
the global routes. With the wide gates split, a 16 ps pad left +14.2 ps
after extraction and 1,380 hold buffers, and the 12 ps of the final flow
leave +10.1 ps with 1,199 (``runs/clock_trees_1.rst``).

Extra tree and hold buffers cost power. At TT over the workload a tree
buffer draws about 3.9 uW and a hold buffer 0.05 to 0.06 uW. The engine's
goal binds first: with the top's own 10.06 mW it leaves 15.49 mW a
partition, against 14.61 mW in release 1.3, so the partition may grow by
about 200 tree buffers before the engine's goal is at risk.

The targets, measured by ``make clock-tree`` at SS, are:

- each register group's mean arrival within 10 ps of the mean of its
  level's ungated registers, and each macro group's no later than 10 ps
  after that mean and no earlier than 20 ps before it, a skew chosen from
  the macro paths above (the window spans 10 ps either side of the aim),
- the skew among each level's registers at most the release 1.2 figures,
  19.1 ps in a partition and 25.9 ps in the spine,
- hold at FF in every mode of at least +7.9 ps in the partition and flat,
  and +9.8 ps at the top,
- no more than the 1,347 hold buffers of release 1.2 at the top, or the
  paths that need more given in the run record,
- setup met, and both power goals held.

Partition tree
~~~~~~~~~~~~~~

The figures of this subsection are those of releases 1.2 and 1.3. Release
1.4 keeps the roots, buffers and macro hanging described here and adds the
steps of Gated branches above; its figures are in the measurement below and
in ``runs/clock_trees_1.rst``.

The root is the ``clk`` pin in the middle of the inner edge, driving a
BUFx12. The six macro gates are taken off the clock net before the tree is
built, because the builder would otherwise treat each gated macro clock as a
branch of its own and balance it only coarsely. After the tree, each gate
is fed from the input net of the buffer that drives the leaf nearest to its
macro clock pin, two buffer levels above the flops, and is placed beside
that leaf. The gate is sized up to ICGx4, and a BUFx12f beside the macro
clock pin drives it, because the pin loads 25 fF. With the gate alone the
pins saw 83 to 108 ps of slew at SS in the first trial, and with the buffer
beside the gate the wire to the pin still left 62.7 ps. The gate and its
buffer stand in for the two buffer levels that they skip, so the gated
macro clocks arrive among the flops. They are a group of their own in
the clock-tree measurement below, which holds their slew to 60 ps.

================================ ============================= ============================
Figure                           Release 1.2                   Release 1.3
================================ ============================= ============================
sinks of the tree                2,619 flops, with the macro   2,619 flops, the six macro
                                 clock pins on the same tree   gates hung on after the tree
buffers                          294, of them 218 leaves       214, of them 179 leaves, and
                                                               6 macro clock buffers
latency by the builder, slow     284.8 to 291.8 ps             244.8 to 260.5 ps
skew by the builder              7.0 ps                        15.8 ps
registers apart by the timer     50 ps                         54.2 ps
(all paths, edges and derates)
largest slew at a register,      not recorded                  37.8 ps
builder
port skew at sign-off, SS        10.3 ps                       5.1 ps
                                 (``partition_signoff_4``)     (``partition_signoff_5``)
largest clock slew at sign-off,  24.9 ps                       25.7 ps
TT
================================ ============================= ============================

The release 1.2 figures are those of the tree that ``partition_cts_1``
built and release 1.2 kept; the release 1.3 builder figures are from the
clock-tree stage of the build that ``partition_signoff_5`` signed off. In
release 1.2 the weight store was clocked with its registers and the delay
line up to 45 ps early (``partition_cts_1``). In release 1.3 the six
gated macro clocks are a group of their own in the measurement at the end
of this section.

The insertion delay of the partition, which the top's tree must balance,
is given below as the partition's timing views state it, from the earliest
to the latest sink (``min_clock_tree_path`` and ``max_clock_tree_path``,
rising edge, 20 ps of slew at ``clk``). The means at each corner are in
the measured table at the end of this section.

=========== ============================== ==============================
Corner      Release 1.2 views              Release 1.3 views
=========== ============================== ==============================
SS          214.9 to 277.7 ps              201.6 to 246.5 ps
TT          151.2 to 192.6 ps              143.0 to 178.5 ps
FF          114.4 to 148.2 ps              109.2 to 138.6 ps
=========== ============================== ==============================

The latest sink is 31 ps earlier at SS in release 1.3. Its tree was built
without the macros' clock pins, and the builder's own latency fell with
it, as the table above gives. No release 1.3 tree was built with the pins
kept, so the share of the change that the pins explain is not measured.

Top trees
~~~~~~~~~

The figures of this subsection are those of releases 1.2 and 1.3. Release
1.4 keeps the roots, buffers and macro hanging described here and adds the
steps of Gated branches above; its figures are in the measurement below and
in ``runs/clock_trees_1.rst``.

The root of ``clk`` is its port on the south edge, under the table block's
west column (M7, x 106.3 um), driving a BUFx12f. The placement bands are
removed before the tree is built, because the builder keeps its buffers out
of every band, and the leaves of the east strip's 512 flops then stood in
the east channel (``engine_cts_1``).

The four partitions' clock pins are sinks of the same tree as the spine's
flops. Their insertion delay comes from the partition's timing views, so the
builder reaches each pin earlier by that amount and the flops inside the
partitions are balanced against the spine's. In ``flat_timing_5``, at the
slow corner, each copy adds a mean of 235.3 ps inside (270.9 ps in release
1.2), and the spine's registers are clocked at a mean of 404.1 ps (445.0 ps
in release 1.2).

The three tables' gates are taken off the clock net before the tree and hung
on the spine's flop branch after it. Each gate, sized up to ICGx4 and followed by
a BUFx12f, stands beside its table's clock pin, fed from the input net of
the nearest leaf buffer that drives flops and is reached from the port
through buffers alone, where release 1.2 had the BUFx12f alone. Only leaves at the most common
depth are taken, because a shallow leaf beside a table had clocked it
170 ps ahead of the flops around it (``engine_cts_1``). In the current build
that depth is 10, which 37 of the tree's leaves share.

``reg_clk`` has its own tree, rooted at its port on the north edge beside
the register block (M5, x 127.2 um). Its 78 sinks are the flops of the
``reg_clk`` domain.

The trees below are those of the clock-tree stage of the build that
``engine_signoff_5`` signed off (release 1.3), beside those of the ninth
trial of ``engine_floorplan_1``, which ``engine_signoff_4`` signed off
(release 1.2).

=============================== ====================== ====================== ================ ================
Figure                          ``clk``, 1.2           ``clk``, 1.3           ``reg_clk``, 1.2 ``reg_clk``, 1.3
=============================== ====================== ====================== ================ ================
sinks                           2,755 (spine flops     2,755                  78               78
                                and the four
                                partition pins)
buffers                         177, of them 136       214, of them 144       5, of them 4     4, of them 3
                                leaves                 leaves                 leaves           leaves
levels                          3 to 12                3 to 10                2                2
latency by the builder, slow    177.3 to 470.0 ps      171.9 to 427.4 ps      79.5 to 80.3 ps  70.6 to 71.9 ps
largest slew at a register      45.0 ps                37.3 ps                25.8 ps          27.9 ps
wire                            5,557 um               5,502 um               112 um           101 um
=============================== ====================== ====================== ================ ================

The low end of the ``clk`` latency is the partition pins. Sign-off of the
routed top reads 15.6 ps of port skew at SS and 25.6 ps of clock slew at
TT (``engine_signoff_5``; 13.9 and 31.2 ps in ``engine_signoff_4``). The port budgets of both levels count
from the mean arrival, so the common insertion cancels.

Top clock structure
~~~~~~~~~~~~~~~~~~~

From release 1.5 the top builds its own tree for ``clk``. The builder
answered small changes in the placement with a different grouping, and the
balancing after it chased a moving target (``runs/clock_trees_2.rst``), so
the gated groups and the spine's skew missed their targets. The structure
below follows the floorplan, and every figure that it needs is read from
the floorplan by query: the partitions' and tables' outlines, the die and
the port.

``clk`` enters on the south edge at x 106.3 um, under table 1. A root
buffer (BUFx12f) stands in the rows below the tables and drives a trunk
north over table 1, about 116 um to the mouth between tables 0 and 1
(x 122.0, y 98.8 um, midway between the table columns and between the west
column's tables). There the trunk splits:

- The hub (BUFx12f) drives a buffer (BUFx8) beside each partition's ``clk``
  pin. The pins lie on the partitions' inner edges at y 48.2 and 149.5 um,
  76.5 um from the hub on the west and 78.6 um on the east, so the four
  branches differ by 2 um of wire and reach their pins within 0.4 ps of each
  other on the placement estimate at SS.
- A delay line of BUFx4 stages beside the hub leads to the spine buffer
  (BUFx12f), which drives the root of each region: the west band (x 100.2),
  the east band (x 144.8), the column between the tables (x 122.0, the mouth
  and the register block north of it) and the east strip (x 248.2). The
  strip's root is fed by a buffer at the east band's edge, which takes the
  spine buffer's input, so that it and its 98 um of wire to the strip stand
  in for the spine buffer.
- Each band root drives two half buffers, at a quarter and three quarters
  of the die's height (y 49.4 and 148.2 um), and each half two taps at the
  eighths (y 24.7, 74.1, 123.5 and 172.9 um). In the column the mouth is the
  south half, with a tap west and east of the column gap, and the register
  block the north half at x 131.4 um. Every tap thus stands three buffer
  levels below the spine buffer, fed over wires of 22 to 27 um, 49 um and
  25 um, and the bands' taps differ only by the wire between the spine and
  their root.

Below a tap every register sits behind two cells:

- A gated group has its gate, then a leaf buffer beside the gate, which
  drives at most 32 flops. Gates are copied, with the gate's enable and test
  enable, for every run of at most 32 flops within 16 um along their band
  (the word and output registers 16 copies each, the lanes 16, the
  broadcast data 7, the configuration 5), and each copy stands at its flops'
  centroid.
- An ungated register is clustered with the others nearest its tap, in runs
  of at most 32 over at most 16 um, behind a delay buffer (BUFx2) and a
  leaf buffer. The delay buffer stands in for the gate. A tap with fewer
  than 8 ungated registers gives them to the nearest tap within 40 um. The
  spare flops are ungated registers of their group's clock.
- A table's gate (ICG) stands beside its macro's clock pin, with a buffer
  behind it that drives the pin, and takes its clock from the nearest tap,
  so that gate and buffer stand in for a cluster's two cells.

Each leaf group is matched by drive strength, not by moving a tap. On the
estimate at SS each tap takes the size (BUFx6f to BUFx16f) that brings its
loads onto the taps' mean arrival. Each leaf buffer then takes the size
(BUFx2 to BUFx16f) that brings its registers onto the median of the gated
groups, a table's buffer (BUFx6f to BUFx16f) 10 ps before it. A size that
leaves a register with more than 45 ps of slew is not taken. A gate whose
group is more than 2 ps off after that is sized too (ICGx1 to ICGx4). A
group still more than 4 ps early at its weakest leaf buffer gets one more
BUFx2 ahead of it, once, in the third of four passes, so that some groups
sit three cells below their tap (26 of the 103 leaf groups in the current
layout). The trunk above the taps keeps its sizes.

The partitions' registers are brought onto the top's by the delay line.
Each partition's insertion comes from its slow view, as the latest sink at
the pin's slew (261.0 ps at 20 ps at SS, 141.7 ps at FF), because the
partition's registers arrive within 3 ps of its latest sink (263.7 ps
alone, ``partition_signoff_8``) and its SRAMs earlier. The delay line grows
by a stage while the partitions' registers lie after the top's ungated
registers. Every size of its last stage (BUFx2 to BUFx12f) is then tried
with the line as it ends and one stage shorter, and the smallest gap is
kept. On the current placement three stages are kept, about 34 ps each at
SS, with the partitions' registers 1.8 ps before the top's on the estimate.

The tree is calibrated twice, and trimmed once on the routes. At the tree stage the placement estimate sets
the delay line and the sizes. On the global routes the sizes are set again
with the global-route estimate, which read the gated groups of the first
routed trial within 5 ps rms of extraction (6.9 ps for the placement
estimate), while the delay line is kept, because the placement estimate read
the partitions' registers against the top's within 1 ps of extraction and
the global-route estimate 8 ps off. On the global routes the kit's layer
capacitance is scaled by 0.8 while the sizes are chosen, and restored for
every repair: on the 800 ps layouts the extraction read 0.85 of the
estimate's wire capacitance on the trunk nets and 0.75 on the leaves, so
the long branches to the strip and the west band came 13 to 17 ps early
against 8 ps at the column taps. A leaf that stays early at its weakest
size gets a buffer ahead of it, sized with the leaf and kept only where
the pair comes nearer the target, and taken out again where a later
estimate finds the group late. The partition balances its gated groups a
second time on the global routes with the same scale, and sizes the
buffers that each gate drives onto the group's aim, which moves that group
alone (``runs/clock_trees_4.rst``). After detailed routing the top is
extracted, and a leaf, or a tap that feeds gates alone, whose groups lie
more than 7 ps from the ungated mean takes the size nearest it among those
no wider than the cell, so that no cell moves and only its own nets are
routed again. On the 1.6.1 top the scaled estimate still left the five
gated groups under the west band's north tap 10.0 to 11.3 ps early, and
the trim moved them to -0.1 to +2.9 ps on the sign-off parasitics
(``runs/register_reset_1.rst``).
``reg_clk`` keeps a tree of the
builder's, which is built after the ``clk`` tree's cells are legalized and
fixed in place. No net may take the name of its driver, because the
parasitics would then name the net's inner nodes like the cell's pins and
sign-off's timer would drop them (``make net-names``).

The trunk's nets are routed by the global router with the other clock nets
on M4 to M7, and are not routed or fixed apart beforehand. The router takes
the strip's feed through the channel between the east pair on M6 rather
than over the pair on M7. The structure therefore depends on estimates made
before routing, and the bars below are measured on every routed layout.

The delays of the levels on the placement estimate, as built for the
current layout:

================================ ============== ========== ==========
Point                            Cell           SS (ps)    FF (ps)
================================ ============== ========== ==========
root buffer output               BUFx12f        36.8       15.4
hub output                       BUFx12f        104.1      51.2
partition pins                   BUFx8          174.7      88.9
delay line, first stage          BUFx4          103.2      54.4
delay line, third stage          BUFx4          185.9      91.4
spine buffer output              BUFx12f        227.0      108.8
band roots (west, east, column)  BUFx12f        262.1 to   124.7 to
                                                266.5      126.9
strip root                       BUFx12f        285.6      141.4
halves                           BUFx12f        297.7 to   143.3 to
                                                327.5      162.3
taps                             BUFx6f to x16f 332.9 to   156.8 to
                                                363.3      178.8
registers (leaf target)                         439.6
================================ ============== ========== ==========

The designed insertion of the top's registers, measured by ``make
clock-tree`` on extraction, is 401.5 ps at SS, 284.6 ps at TT and 218.3 ps
at FF (mean of the ungated registers), each within 10 ps, the window of the
gated groups. The chip's tree must give ``clk`` to the port with that
allowance. ``make clock-tree`` holds the routed top to these bars at every
corner: each gated group within the window of the top's ungated mean, the
top's register skew at most 25.9 ps, each copy's registers within 10 ps of
the top's ungated mean and their skew at most 19.1 ps, and no top register
above 45 ps of slew.

Insertion and skew over both levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from the clock-tree measurement of
``flat_timing_6``: the final netlists of both levels linked flat with the
parasitics of ``engine_signoff_6`` and ``partition_signoff_6``, the
partition's under each of its four copies, and the partition alone for
comparison. Each figure is the rising edge at a sink's clock pin, counted
from the clock port and taken midway between the early and late derates.
Skew is the maximum less the minimum, and slew the largest rising slew at
a clock pin of the group.

=============================== ====== ========================================== ==========================================
Sinks                           Count  SS: min, mean, max, skew, slew (ps)        FF: min, mean, max, skew, slew (ps)
=============================== ====== ========================================== ==========================================
every ``clk`` sink              13,246 439.0, 459.7, 488.4, 49.4, 36.0            237.3, 251.2, 267.0, 29.7, 20.9
spine registers                 2,751  459.0, 477.7, 488.4, 29.4, 34.3            252.7, 261.3, 267.0, 14.3, 20.9
``u_partition0`` registers      2,619  451.4, 458.0, 464.9, 13.5, 36.0            245.5, 251.9, 257.4, 11.9, 20.2
``u_partition1`` registers      2,619  443.8, 450.4, 457.3, 13.5, 36.0            240.4, 246.8, 252.3, 11.9, 20.2
``u_partition2`` registers      2,619  449.1, 455.7, 462.7, 13.5, 36.0            243.2, 249.6, 255.1, 11.9, 20.2
``u_partition3`` registers      2,619  449.4, 456.0, 462.9, 13.5, 36.0            239.3, 245.7, 251.2, 11.9, 20.2
partition SRAMs (gated)         16     439.0, 444.6, 449.9, 10.9, 30.8            237.3, 242.0, 247.9, 10.6, 15.7
cluster tables (gated)          3      472.8, 477.1, 480.9, 8.1, 31.1             258.7, 260.5, 261.9, 3.1, 16.1
``reg_clk`` registers           78     65.9, 66.8, 68.4, 2.6, 28.6                34.9, 36.0, 37.7, 2.8, 18.3
=============================== ====== ========================================== ==========================================

Every gated group lies within its window at SS, TT and FF: the farthest
register group is a configuration copy at +9.6 ps and the farthest macro
group a weight-store SRAM at -9.9 ps at SS (its window reaches -20 ps).
The partitions' SRAMs arrive about 10 ps before their copy's registers, as
aimed, and
the tables with the spine's, where release 1.3 clocked the tables 37 ps
late. Inside each copy the registers spread over 13.5 ps at SS (release
1.3: 28.7 ps, release 1.2: 19.1 ps). The spine's registers spread over
29.4 ps (28.3 and 25.9 ps), which misses the target (``tb/pending``). The
copies' registers are clocked 20 to 27 ps before the spine's at SS.

In release 1.3 (``flat_timing_5``) the same measurement read, at SS: spine
registers 391.4 to 419.8 ps (mean 404.1), the copies' registers means of
381.3 to 386.3 ps (skew 28.7), partition SRAMs mean 389.3 ps, tables mean
441.1 ps and ``reg_clk`` 66.4 to 68.0 ps.

Hold margin at the partition boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's hold repair, after the clock tree and again on the global
routes, pads hold by 5 ps beyond its constraints (which already carry 8 ps
of hold uncertainty). The block keeps that margin for its use in the flat
design. Its constraints time every input port against the mean clock
arrival with a fixed minimum input delay of 15 ps, but in the flat design the top's tree
reaches each copy's ``clk`` pin at its own time, and the ports see the real
wires of the top. Flat timing can therefore read hold at the block's port
registers worse than the block alone does.

In ``flat_timing_5`` the worst flat hold is +3.8 ps at FF, the top's own,
on the scan input of ``u_probe_output.probe_data[224]`` from
``u_probe_output.valid``, equal to ``engine_signoff_5``. The output
register's own gated branch reaches that flop 36 ps after ``valid``'s
leaf, and the repair on global routes had left it the top's 10 ps of
margin, which the extraction took down to 3.8 ps. Inside the copies the
worst hold is +6.6 ps, equal to the partition alone
(``partition_signoff_5``), and the worst hold at a partition's port is
+17.8 ps, on the scan path from ``scan_in[6]`` into chain 0 of
``u_partition3``. In release 1.2 the worst flat hold was +7.9 ps inside a
copy (``flat_timing_4``), and in release 1.1 the scan path from
``scan_in[2]`` into ``u_partition1``, at +5.3 ps (``flat_timing_2``). The
top pads its own hold by 10 ps, because its first extraction read -3.5 ps
on ``coef_tdata`` into ``u_coef_stream.beat_data`` at FF, where the repair
on global routes had left +0.4 ps (``engine_cts_1``).

Spare cells
-----------

From release 1.5 both levels carry spare cells, so that a logic fix found
after tape-out can be made in the metal layers alone. The kinds follow the
ECOs that this block can expect. A register-file bit or a sticky status
flag takes a scan flop, a multiplexer (an AO22 and an inverter) and a few
gates of decode. A control or status fix takes two-input gates and the
complex gates AO21 and OA21. A rounding or saturation fix takes an XOR2
besides those. A buffer drives a long ECO net or serves as a hold delay.

The spares stand in mixed groups. Every group holds the same cells, all in
the RVT flavour of most of the logic:

=============== ===== ==========================================================
Cell            Count Use
=============== ===== ==========================================================
``SDFHx1``      2     register bit or flag, on the scan chains
``INVx2``       3     polarity, the multiplexer's select
``BUFx4``       1     long net, hold delay
``NAND2x1``     2     control logic
``NOR2x1``      2     control logic, W1C clear
``AND3x1``      2     address decode, a qualified set
``OR3x1``       1     status merge
``AO21x1``      1     set or hold of a sticky flag, read-data merge
``OA21x2``      2     flag or accumulator with a synchronous reset
``AO22x1``      1     multiplexer
``XOR2x1``      1     rounding or saturation compare
``TIELOx1``     1     ties every input of the group
``TIEHIx1``     1     a constant 1 for an ECO that needs one
=============== ===== ==========================================================

A group is 20 cells and 8.5 um of row, 2.3 um². One sticky flag with a
synchronous reset, a W1C clear and its read merge takes a flop and six to
eight gates of these kinds, so a group holds one such ECO and the
registers of a second. Every input of a spare gate is tied to the group's
``TIELOx1`` and its output is left open. A spare flop has its D input on
the tie and is otherwise connected like every other flop: it is clocked
from the ungated tree of its domain and takes ``scan_en`` for its scan
enable, so it is a sink of the clock tree and a member of a scan chain. An
ECO that uses one keeps its clock, scan input and scan output, so full scan
holds before and after the ECO.

Groups are placed once timing-driven placement and its repair have given
the registers their places, because registers move by up to 69 um between
the first placement and that point. Each centre is the placed register that
covers the most registers not yet covered within a Manhattan distance
``D``, until every register is covered. ``D`` is 30 um in the partition and
50 um at the top, where the cover is taken at 45 um, because the tree's
legalization still moves registers of the register block after the groups
are placed. The top's registers stand in narrow bands and strips, so
a group covers a long run of one band. Its clock domain is that of the
register at its centre. With the registers of the 1.4 placement the cover
gives the counts below, and the built layouts give the real counts, which
the run record holds. The distance is measured again on the routed layout
of each level by ``make spare-cells``.

========================= ================ ======= =========== ============== ============
Level                     Placed cells 1.4 ``D``   Groups      Spare cells    Share
========================= ================ ======= =========== ============== ============
``cluster_partition``     20,275           30 um   10          200            1.0%
``engine``                13,084           50 um   8           160            1.2%
========================= ================ ======= =========== ============== ============

No group centre lies within 6 um of the partition's west or east edge, where
the 514 feedthrough buffers stand in their channels, so the nearest register
inward is taken instead. At the top a group inside a placement band joins
that band's fence. The east band is 64% full south of its mouth, and it gets
only the groups that the cover needs there.

The spare gates, the ties and the tie nets are ``dont_touch``, so no later
repair resizes, removes or buffers them. The flops cannot be, because a
``dont_touch`` flop stops the tree builder, so they are left free.
``make spare-cells`` checks in the routed layout of each level that every
spare is there with its kind, each gate with its inputs on its tie and its
output open, and each flop with its D input on the tie and its clock, scan
enable, scan input and output connected. Cells that an ECO has used are
only counted. Its negative case takes one spare input off its tie and must
fail.

An ECO can reconnect a spare only if the nets that it changes, the
group's tie and a flop's scan output, lie on the layers that it may change.
The router is therefore asked to keep the spares' nets on M2 and M3 at
global and detailed route, at both levels. In the first 1.5 base the router
had put a group's tie on M4, which made that whole group useless to the
ECO, and in the first 1.5 partition 10 of the 44 spare nets ran above M3.
``make spare-cells`` reads the layers of every spare net's wiring and fails
on any wire or via above M3.

Each spare flop joins the scan chain behind the nearest flop of its clock
domain and takes over that flop's scan successor, so the chains keep their
order and grow by the spares alone: the partition's two chains by 20 flops
in all, and the top's chains by 16. No spare becomes the first stage of a
synchronizer, and no chain crosses a domain.

The spares change the partition's placement, tree and timing views, and so
the top's tree, flat timing and the port budgets. Release 1.5 therefore
builds both levels anew and signs both off again. The partition keeps its
outline, macros, pins and LEF abstract, and the top its 1.2 floorplan. The
spares add about 23 um² to the partition (0.8% of its cell area) and 18 um²
to the top. Their gates' leakage at TT is about 1.2 nW a group, but each
spare flop on the ungated tree takes about 1.9 uW of clock power at TT
(the clock pin's internal energy with D and SE low, and about 3 fF of pin
and wire at 0.7 V), about 40 uW a partition and 30 uW at the top, within
the margins of both power goals. The spare flops are registers of their
level, so they count in its clock skew.

Latency register
----------------

The ``LATENCY`` register (address 0x0006, *Bekasi-CE interface*, Registers)
is in the RTL from release 1.2, decoded in ``spine_register_file`` with the
other registers, and reads the latency of 28 cycles. Release 1.1 had added
it to the routed top of release 1.0 as a functional ECO of eight cells. The
run records ``eco_1`` and ``engine_latency_signoff_1`` keep the account of
that ECO (its cone, cells, sign-off goals and figures before and after), and
commit 7c4ba8e still builds its top.

Saturation flag ECO
-------------------

From release 1.6 the flag is part of the RTL (``rtl/spine_probe_combine.sv``
and ``rtl/spine_register_file.sv``), as the function below gives it, and the
ECO stage is no longer part of the flow. Release 1.5 stays buildable from its
tag (``doc/releases.rst``), and this section describes it.

Release 1.5 adds ``STATUS.SATURATED`` (bit 3, *Bekasi-CE interface*,
Registers) to the routed top of the release 1.5 base by a metal-only ECO.
The base RTL, constraints and flow stay as they are, so that make rebuilds
the base databases, and the ECO is a scripted stage on the routed base top.
The changes to the RTL, the testbench and the model are patches in ``eco/``
that make applies to a copy of the sources. The partition takes no part in
the ECO.

Function
~~~~~~~~

A probe word is limited when ``sat16`` limited the real or the imaginary
part of any of its 16 probes. The flag is sticky, cleared by a write of 1 to
bit 3 of ``STATUS``, and set at the edge at which the output register takes
a limited word (edge 28 of that word's sample), which is the edge at which
``probe_valid`` rises unless ``rst_n`` is low. A set in the cycle of a
clear leaves it set. The core reset clears it, and a register-port reset
alone keeps it. Four registers carry it, all on the ungated ``clk`` tree:

============================================ ======= =========================================================
Register                                     Edge    Next state
============================================ ======= =========================================================
``u_probe_combine.limit_seen``               11..25  ``rst_n & !last_probe & (limit_seen | limited)``
``u_probe_combine.last_limited``             26      ``rst_n & last_probe & (limit_seen | limited)``
``u_probe_combine.word_limited``             27      ``rst_n & last_limited``
``u_register_file.saturated_flag``           28      ``rst_n & (saturated | (saturated_flag & !clear))``
============================================ ======= =========================================================

``limited`` is ``sum_valid & (limit_i | limit_q)``, where ``limit_i`` and
``limit_q`` are the decisions of ``sat16`` on the sum registers (bits 20 to
15 not all equal). ``last_probe`` is ``sum_valid && probe_index == 15``,
the probe that completes a word, which is the next state of
``assembly_done``. ``saturated`` is ``word_limited`` at the register file,
and ``clear`` is ``write && is_status && request_wdata[3]``.
``word_limited`` is taken at the edge at which the word register takes the
word, so the flag is set by exactly the words that the output register
takes, at the edge at which it takes them. The read path adds ``access &&
is_status && saturated_flag`` to the D input of ``core_rdata[3]``, which
reads 0 at ``STATUS`` in the base. The registers are chained this way,
rather than from ``assembly_done``, because every copy of
``assembly_done`` in the base is routed above M3.

Patch
~~~~~

The patch is the difference between the base netlist and the patched RTL,
written by hand in the spare kinds (``eco/saturation.tcl``): four flops and
18 gates in two groups. It reads nets that the base netlist already has,
which the ECO stage finds by function (``eco/taps.toml``): it simulates the
routed base netlist with every combination of each tap's support
(registers, ``test_mode`` and the reset pins) while the rest of the design
takes random values, and keeps each net whose response equals the function
or its complement. The base has no net for ``limit_q``, whose decision
synthesis merged into each bit's multiplexer, so the patch builds it from
the nets for bits 20 to 15 all one and for bits 19 to 15 all zero or bits
20 to 15 all one, and from bit 20's register. The last probe is built from
two decode nets of ``sum_valid`` and the probe index, with the core reset
in each flop's next state. The reset tap is the output of
``u_core_reset.u_bypass`` or one of its buffers, because the test bypass is
part of the function. Which nets carry these functions, and which of them
run on M1 to M3, depends on the synthesis and the layout of the base, so
the stage stops when a function has no net there, and the patch is then
written again for that base (``runs/eco_3.rst``). A polarity without a net
on M1 to M3 is taken through a spare inverter of the cell's group or the
nearest group with one free, and a spare flop is taken only if it hangs on
the ungated tree of ``clk``.

================= ========= ======================================================================
Group             Cells     Function
================= ========= ======================================================================
nearest to the    2 flops,  ``limit_q``, the limited probe, ``limit_seen`` and ``last_limited``
sum registers     8 gates
nearest to the    2 flops,  ``word_limited``, ``saturated_flag`` with its set, W1C clear and
read data         10 gates  reset, and the read merge into ``core_rdata[3]``
================= ========= ======================================================================

The write strobe is built from ``access`` and ``request_write``, because
every copy of it in the base is routed on M4 or above. A tap whose polarity
has no copy on M1 to M3 is taken through a spare inverter of the group.
Every tap lies after the sum registers, so no logic is added to the adder
path into ``sum_q``, the top's worst setup path.

The stage clears ``dont_touch`` on each spare that it uses and on the tie
nets that it edits, and leaves it on every other spare. It takes a spare
flop only if its scan net is routed on M1 to M3. The net from
``last_limited`` to ``word_limited`` runs between the two groups, up to
about 90 um on M2 and M3 (about 16 fF against the 46 fF limit of an x1
cell). Where the hold
check at FF finds a patch path short, a spare ``BUFx4`` goes in series,
since no new cell may be added.

Layers and routing
~~~~~~~~~~~~~~~~~~

The ECO may change M1 to M3 and the vias V1 and V2. M4 and above, and the
vias V3 and above, are held. M4 carries the partitions' and tables' pins,
M5 to M9 the power grid, M5 to M7 the buses over the tables and the
feedthroughs, and the clock nets run on M4 to M7, so holding them keeps
every pin, strap, bus and trunk of the base.

The router moves the wires of neighbours to make way, clock trunks
included, and neither a fixed wire type nor ``dont_touch`` holds them.
The changed nets are therefore routed in a scratch session read from the
patched DEF, in which every other net is special, its shapes written as
special wires with the same widths and extensions, so that the router can
neither move nor reroute it. Only the changed nets are routed there, on M2
and M3, and their wiring is spliced into the patched DEF, from which the
final database is read. Every changed net must have its base wiring on M1
to M3 alone, and the stage stops before editing if one does not.
``make eco-diff`` compares the routed ECO DEF with the base, cell by cell
and net by net on every layer, and fails on any change to a cell, a pin,
the grid or the outline, on a held layer, or on a clock net.

Sign-off and goals
~~~~~~~~~~~~~~~~~~

``signoff/engine_eco.toml`` includes the locked engine limits unchanged. Its
``[frozen]`` table starts from the routed base top and keeps its base layers
(every cell and filler in its place), ports, pins, pin order, outline and
clock tree, with M4 to M9 and V3 to V9 held. ``files.synth`` is the
synthesized patched RTL. Its goals are no cell added, removed, moved or
resized, and the nets rerouted bounded by the patch: the 18 new gate
outputs, the four flops' scan nets, at most 15 taps, the two groups' tie
nets and the old D net of ``core_rdata[3]``, 40 in all. No other net may
change. The ECO top is the shipped top, and the project's own checks run on
it as on the base: flat timing in all three modes at SS and FF, netlist
latency and ``LATENCY``, IR drop, SLVT share, scan shift through every
chain, unknowns after reset, and equivalence of the routed ECO netlist with
the patched RTL with its negative case. The hand-off views are the ECO
top's.

Speed grade of release 1.6
--------------------------

Release 1.6 is the 1.25 GHz grade of the released engine: ``clk`` at 800 ps
in ``func`` at SS with the same uncertainty (28 ps setup, 8 ps hold) and 5%
OCV. The function, the cycle behaviour at every port of both levels, the
register map with ``STATUS.SATURATED``, the partition's outline and pins and
the top's 1.2 floorplan stay. The saturation flag of the release 1.5 ECO
becomes part of the RTL (section Saturation flag ECO, Function), and the ECO
stage leaves the flow; the spare cells stay at both levels.

Stage budget
~~~~~~~~~~~~

A register-to-register stage at SS has the period less the setup
uncertainty (28 ps), the capture flop's setup time (30 to 33 ps for the
SDFH flops that scan insertion leaves, at the slews of these layouts) and
the clock skew between launch and capture. Inside a partition the worst
paths run between gated groups, whose clocks differ by up to 35 ps after
the reconvergence credit (``g_slot[0].u_interpolator.coefficient[19]`` to
``g_slot[0].u_fading.low[52]`` reads 34.4 ps); at the top the register
skew bar is 25.9 ps. The data path then carries the late derate of 1.05,
and the early derate of 0.95 on the capture clock's unshared branch is
part of that skew figure. The flops' clock to output is 60 to 75 ps at
SS.

=============================================== ========== ========== ==========
Item (ps)                                       941        800,       800, top
                                                           partition
=============================================== ========== ========== ==========
period less uncertainty and setup               881        740        740
less clock skew between launch and capture      846 to 871 705 to 730 714
data path at nominal delay (divided by 1.05)    806 to 830 671 to 695 680
less clock to output (60 to 75 ps)              about 750  about 620  about 610
=============================================== ========== ========== ==========

Each stage loses about 135 ps of its logic and wire, 17%. Port budgets
stay in absolute time (samples 330 ps, coefficient stream and its ready
470 ps, probe word 380 ps, register port 4.5 ns), so a port path loses
the whole 141 ps. What derives from the period follows it: the core scan
ports' half of the period in ``func`` (400 ps), and the crossings' and
the resets' bound of one core period (800 ps). The partition's own
budgets stay: 270 ps for the broadcasts and ``probe_in``, 175 ps for the
partial sums and 55 ps for ``probe_out``, which leave 475 ps of the
800 ps period to the probe feedthrough (616 ps at 941 ps). Its
``scan_out`` ports take 505 ps in ``func``, the top's 400 ps and the up
to 95 ps of wire from a copy's pin to the top's port (175 ps up to
release 1.5).

Release 1.5 at 800 ps
~~~~~~~~~~~~~~~~~~~~~

The signed-off release 1.5 layouts (the partition of
``partition_signoff_8`` and the ECO top of ``engine_eco_signoff_2``) were
timed again at 800 ps in read-only sessions (``make grade-probe`` with
``GRADE_PARTITION_RUN``, ``GRADE_ENGINE_RUN`` and ``GRADE_PARTITION_LIB``
set to those runs and release 1.5's slow partition view, which
``units.rpt`` names): each level alone at SS in ``func`` on its
extracted parasitics (the top on the partition's slow view), and flat with
the partition's signed-off netlist and parasitics in each copy. Nothing of
the layouts changes; only the SDC's period, the bounds of one period and
the core scan ports' half period are set to 800 ps. Failing endpoints by
unit, with the stage count of the worst path (cells after the launching
flop, buffers included):

=================================== ========= ========= ====== ============================================
Unit                                Level     Worst ps  Ends   Worst path (stages)
=================================== ========= ========= ====== ============================================
``u_combiner``                      partition -120.9    179    ``g_slot[2].low[66]`` to ``slot_imag[81]``
                                                               (30, full-adder and majority chain)
``u_fading``                        partition -105.3    233    ``u_delay_line.bypass[0]`` to
                                                               ``g_slot[0].u_fading.high[38]`` (25)
``u_interpolator``                  partition -78.5     264    ``accumulator[0]`` to ``coefficient[15]`` (23)
``u_probe_combine``                 top       -109.4    71     ``partial[168]`` to ``sum_q[19]`` (26)
``u_table`` (table address pins)    top       -67.9     7      ``u_coef_stream.beat_valid`` to the
                                                               address of table 2 (16, 11 of them buffers)
``u_register_file``                 top       -56.6     8      ``smp_valid`` to ``dropped[14]`` (15, the
                                                               port inside the counter's carry chain)
``u_coef_stream``                   top       -26.1     24     ``coef_tdata[37]`` to ``beat_data[37]`` (4
                                                               buffers, wire only)
core scan ports                     top       -13.1     1      partition 0's ``scan_out[1]`` to the top's
                                                               ``scan_out[1]`` (400 ps budget)
``coef_tready``                     top       -3.6      1      ``u_coef_stream.ready`` to the port
all of the above                    flat      -120.9    2,819  each partition unit four times; the top's
                                                               units within 3 ps of the top alone, but
                                                               the scan port (-1.6) and ``coef_tready``
                                                               (-0.7), which the partition's view times
                                                               more pessimistically
=================================== ========= ========= ====== ============================================

The partition fails 676 endpoints and the top 112; flat timing adds no unit
that the levels alone do not show.

Restructuring
~~~~~~~~~~~~~

The synthesizer builds every sum, difference and product that feed each
other as one tree of adders with one carry network at its end, sized to the
time that the constraints leave: narrow where there is time, wide where
there is none. The release 1.5 netlists were built for 941 ps, where the
partition's stages met with about 1 ps to spare by synthesis's own
estimate, so the worst paths are the narrow forms that this leaves: the
combiner's term sum (four 28-bit terms of the aligned products, then the
difference or sum) ends in a carry chain through some twenty full-adder and
majority cells, and the synthesis estimate planned the products' outputs at
820 to 840 ps. Adders written out by hand (carry-save rows, a prefix
network) are not read back as arithmetic by the synthesizer: they get the
optimisation of plain logic, and lose the tree planning. The choices,
unit by unit:

* Partition datapath (``u_combiner``, ``u_fading``, ``u_interpolator``)
  and the top's four-way adder (``u_probe_combine``): every stage keeps its
  registers and its arithmetic; the sums are built again by synthesis for
  800 ps, which makes the products' trees and the carry networks wider.
  This moves nothing across a register, so each port sees the same cycles,
  and the partial sums still leave 7 edges after the input register. On
  the first build the combiner's worst path fell from 30 cells to 20.
* The top's port paths and the table address (``u_register_file`` from
  ``smp_valid``, the table address and enables, ``u_coef_stream`` from
  ``coef_tdata``, ``coef_tready`` and the core scan ports) are read on the
  netlist that synthesis builds for 800 ps before any change is made. On
  the first build at 800 ps they met without one: synthesis no longer
  puts ``smp_valid`` inside the dropped counter's carry chain (+65.3 ps
  through 9 cells), and the layout's buffering meets the table address
  (+109.9 ps) and enables. The RTL changes held in reserve (the port's
  valid as the last gate before the counter's enable, a copy of the
  address registers beside each table) were therefore not made. The core
  scan ports failed on a later build, by up to 29 ps, on a chain's last
  flop far from its partition pin; the partition's ``scan_out`` budget in
  ``func`` now carries the top's 400 ps and its wire (section Stage
  budget).

If a partition stage had still held more than the budget, the next step
was to split the term sum's carry-propagate add over the boundary between
the term stage and the slot-sum stage. The review found the form first
written for it wrong (design review F2): a 28-bit carry-save pair
sign-extended apart differs from the term by 2^28, so the pair must be
formed at the slot sum's 29 bits, at 180 more flops. It was not needed.

Hold at FF stays at least at release 1.5 (+11.2 ps at the partition and
flat, +11.4 ps at the top). The worst hold paths of the partition are
hops from a flop to the next flop's scan input, whose margin follows the
chain's order and the repair's pad: these lost 2 to 3 ps between the
global routes and extraction at 800 ps, so the partition's hold repair
aims 15 ps past each check (12 ps before). The designed top clock tree
stays as it is built (section Top clock structure), and ``make
clock-tree`` holds its bars at every corner.

Utilization
~~~~~~~~~~~

Wider carry networks cost area. The specification measures the starting
utilization after the floorplan with scan flops in, which is the
partition floorplan stage's own report (cells from synthesis, their growth
into scan flops, feedthrough buffers, taps and macros over the core);
release 1.5 has 55.6% there and 55.9% once placed. ``make
starting-utilization`` holds the floorplan stage's figure to 56%. Synthesis
of both levels runs at high effort and keeps the smallest of four seeds
that meets the clock by its estimate. At 800 ps the partition comes to
4,515.1 um² against 4,474.5 um² at 941 ps, which is 56.1% at the floorplan
stage: the grade misses the 56% by 0.1 point, and the miss is listed in
``tb/pending``. Eight seeds and synthesis for area gave no less
(``runs/grade_1.rst``).
