Bekasi-CE bus plan
==================

The top of Bekasi-CE (``engine``) joins four copies of the hardened
partition ``cluster_partition`` through a spine that runs north to south
between them. The west pair (``u_partition0`` north, ``u_partition1``
south) is mirrored and the east pair (``u_partition2``, ``u_partition3``)
stands in R0, so every partition faces the spine with its inner edge, where
all of its pins lie but those of the feedthrough. Samples and coefficients
enter through the channel between the west pair, and the probe word leaves
across the east pair through a feedthrough in each of its partitions.

This plan describes the top of release 1.3, in which both levels were laid
out again, the partition with its outline, pins and macro places unchanged
and the top on its 1.2 floorplan. The figures come from the routed top of
``engine_signoff_5``, the routed partition of ``partition_signoff_5`` and
the flat timing and latency of ``flat_timing_5``, all on the same layouts.
Release 1.2 figures are kept for comparison only for the feedthrough inside
the partition (section Buses), where they are named as such.

Floorplan
---------

The die is 250.236 by 197.640 um and each partition 96.174 by 96.120 um.
The north copy of each pair stands at y 101.376 um, on the partition's
track grid, so the copies of a pair stand 5.256 um apart. The implementation
plan derives each width (section Top outline), and the trials that set them
are recorded in ``engine_floorplan_1``.

================= =================== ==================================================
Region            x (um)              Contents
================= =================== ==================================================
west pair         0 to 96.174         ``u_partition0`` (y 101.376 to 197.496),
                                      ``u_partition1`` (y 0 to 96.120), mirrored (MY)
west band, south  96.174 to 104.274   sample input register, coefficient stream and
                                      table writes, lane registers of table 1,
                                      broadcast registers of lane 1
west band, north  96.174 to 104.274   lane registers of table 0, broadcast registers of
                                      lane 0
table block       104.274 to 139.714  table 0 (north, flipped MX) and table 1 (south,
                                      R0) in the west column, x 104.274 to 120.994.
                                      Table 2 (south, MY) and the register block (north)
                                      in the east column, x 122.994 to 139.714.
                                      Broadcast sequencer in the mouth, between tables
                                      0 and 1
east band         139.714 to 149.974  partial-sum registers, adder, assembly and word
                                      registers, lane registers of table 2, broadcast
                                      registers of lanes 2 and 3
east pair         149.974 to 246.148  ``u_partition2`` (y 101.376 to 197.496),
                                      ``u_partition3`` (y 0 to 96.120), R0
east strip        246.148 to 250.236  output register, ``probe_data`` port buffers
================= =================== ==================================================

The west band is split at y 98.82 um, in the mouth of the channel.
Tables 0 and 1 stand at y 107.736 to 191.736 and 5.952 to 89.952, table 2
at y 5.952 to 89.952. Table 0 is flipped north to south, so that its
address and control pins lie at its south end, by the mouth, as those of
table 1 do.

Every band is a fence for the registers of its units. In release 1.1 the
coefficient broadcast belonged to no band, and its registers stood in the
gap between the table columns. That gap is now only the tables' keep-outs
(2.0 um), so the lane registers are fenced by table, beside its read pins,
and the broadcast registers by partition, in the band that faces it. The
broadcast sequencer has a region of its own in the mouth.

The partition's interface pins are on M4 along the middle of its inner edge
(y 32.4 to 61.7 um in the partition): configuration and coefficient pins
north of ``clk`` and ``rst_n``, then the sample, partial-sum and scan pins
south of them. The feedthrough pins are on M6, 257 on each edge at a pitch
of 0.314 um from y 7.82 to 88.27 um, and each ``probe_out`` pin is level
with its ``probe_in`` pin. The partition abstract blocks M1 to M6
over the whole outline, so top wires cross a partition on M7 alone. The
partition's pins were read from its release 1.3 final DEF.

Stations
--------

A station is a register on a bus. The edges count from the edge at which
the spine's input register takes a sample, as in the pipeline table of the
implementation plan. The coefficient and configuration buses are not on
that path, and their edges count from the spine's register that drives
them.

Places are the range of the registers' origins (lower-left corners) in the
routed top of ``engine_signoff_5``, as ``make bus-layers`` prints them from
``build/engine/final/final.def``. The registers that it measures are named
in ``scripts/bus_layers.toml``. The partition's own stations were measured
by the same script on the routed partition of ``partition_signoff_5``
(``make bus-layers-partition``, with ``scripts/bus_layers_partition.toml``).
Their places are in the partition in R0, with its inner edge at x 0, and
are the same in every copy.

========================== ===================================================== ============================== ======
Station                    Registers                                             Place (um)                     Edge
========================== ===================================================== ============================== ======
spine input register       ``u_sample_input.sample_valid``, ``sample_data``      x 97.4 to 100.4,               0
                                                                                 y 76.1 to 91.8
partition input register   ``u_inputs.sample_valid``, ``sample``                 partition, x 22.5 to 36.1,     1
                                                                                 y 44.6 to 50.8
partition output register  ``u_outputs.psum_valid``, ``psum_data``               partition, x 1.7 to 26.5,      8
                                                                                 y 13.2 to 40.0
spine partial-sum register ``u_probe_combine.partial_valid``, ``partial``        x 139.7 to 147.5,              9
                                                                                 y 5.7 to 143.6
word register              ``u_probe_combine.word``, ``word_valid``              x 142.9 to 147.5,              27
                                                                                 y 10.8 to 185.2
output register            ``u_probe_output.probe_data``, ``valid``              x 247.3 to 248.8,              28
                                                                                 y 7.8 to 190.4
beat registers             ``u_coef_stream.beat_valid``, ``beat_data``,          x 97.4 to 101.8,               b
                           ``beat_last``, then ``pair``                          y 59.1 to 97.7
ready register             ``u_coef_stream.ready``                               x 98.0, y 70.7                 b
lane registers             ``u_coef_broadcast.lane``                             by table, see below            c - 1
broadcast registers        ``u_coef_broadcast.coef_valid``, ``coef_slot``,       by partition, see below        c
                           ``coef_update``, ``coef_data``
partition point registers  ``u_inputs.stage``, ``update``, ``stage_slot``,       partition, x 2.1 to 9.8,       c + 1
                           ``point``                                             y 51.6 to 62.1
configuration registers    ``u_register_file.cfg_valid``, ``cfg_addr``,          x 124.3 to 135.6,              r
                           ``cfg_data``                                          y 170.6 to 191.2
partition config registers ``u_inputs.config_valid``, ``config_addr``,           partition, x 2.1 to 9.3,       r + 1
                           ``config_data``                                       y 53.5 to 60.8
========================== ===================================================== ============================== ======

The 24 ``sample_data`` registers stand in the south half of the west band
(x 97.4 to 98.9, y 76.1 to 91.8), between the mouth and ``u_partition1``'s
sample pins. The fence holds the whole sample input unit, so
``sample_valid`` now stands with its data, just south of the mouth
(x 100.4, y 91.3). In release 1.1 it stood at the north end of the band, by
the drop counter in the register block. The partial-sum registers of the
west pair lie at x 139.7 to 144.0 and y 5.7 to 112.6, those of the east
pair at x 140.6 to 147.5 and y 41.3 to 143.6.

The lane registers take a table's read data in the cycle after the read,
and the broadcast registers send one slot a cycle from them, so the lane
registers are one edge ahead of the broadcast.

===================================== ============================================ ================ ================
Group                                 Registers                                    x (um)           y (um)
===================================== ============================================ ================ ================
lanes of table 0                      ``u_coef_broadcast.lane[127:0]``             99.4 to 102.9    102.3 to 182.0
lanes of table 1                      ``u_coef_broadcast.lane[255:128]``           99.1 to 102.9    3.0 to 80.7
lanes of table 2                      ``u_coef_broadcast.lane[383:256]``           139.8 to 142.2   3.5 to 123.4
broadcast control, all partitions     ``coef_valid``, ``coef_slot``,               110.3 to 115.2   93.2 to 97.5
                                      ``coef_update``
broadcast, lane 0 (``u_partition0``)  ``u_coef_broadcast.coef_data[31:0]``         97.5 to 99.5     105.0 to 121.8
broadcast, lane 1 (``u_partition1``)  ``u_coef_broadcast.coef_data[63:32]``        97.4 to 100.3    25.7 to 38.9
broadcast, lane 2 (``u_partition2``)  ``u_coef_broadcast.coef_data[95:64]``        139.8 to 142.5   35.9 to 146.6
broadcast, lane 3 (``u_partition3``)  ``u_coef_broadcast.coef_data[127:96]``       141.0 to 143.4   36.5 to 88.6
===================================== ============================================ ================ ================

The broadcast control stands in the mouth between tables 0 and 1, nearer
the west pair than the east. The coefficient pins of ``u_partition2`` are
the farthest from it, and that copy has the broadcast's worst setup path.
Two of the three slots of each lane come from the south tables, so the
broadcast registers of lane 0 stand at the south end of the north half,
28 to 52 um south of ``u_partition0``'s coefficient pins (y 150.0 to
156.7). The lane registers of table 2 reach north of the table (to
y 123.4) toward the broadcast registers of lane 2.

No bus needs a station beyond these. The probe word crosses the east pair
within one cycle, from the word register through the feedthrough to the
output register, so the latency keeps its margin of six cycles.

Buses
-----

======================== ======================== ===================================== ===================
Bus                      Width                    Path                                  Feedthrough pins
======================== ======================== ===================================== ===================
samples                  25 in                    west pins (M4, M6) to the spine       none
                                                  input register
coefficient stream       66 in                    west pins (M4, M6) to the beat        none
                                                  registers
``coef_tready``          1 out                    ready register, forced low by         none
                                                  ``rst_n``, to the west pin (M4)
sample broadcast         25, to four partitions   spine input register to the           none
                                                  partition input registers, one tree
coefficient broadcast    36 a partition: 4 shared broadcast registers to the partition  none
                         (valid, slot, update),   point registers
                         32 in its own lane
configuration            33 a partition: 32       configuration registers to the        none
                         shared (address, data),  partition config registers
                         its own valid
partial sums             49 from each partition   partition output registers to the     none
                                                  spine partial-sum registers
probe word               513                      word register to ``u_partition2``     ``u_partition2``
                                                  (probes 0 to 7 and the valid) and     and
                                                  ``u_partition3`` (probes 8 to 15),    ``u_partition3``,
                                                  through the feedthrough to the        ``probe_in`` and
                                                  output register                       ``probe_out`` (M6)
probe port               513 out                  output register to the east pins      none
                                                  (M6)
======================== ======================== ===================================== ===================

Of the 512 ``probe_data`` pins, 442 stand level with the ``probe_out`` pin
that carries their bit. The other 70 lie 0.06 to 0.38 um from that level,
because the clock-tree stage moves pins off the M6 supply straps.

The table below gives each bus's routed wire at the top, from the routed
DEF of ``engine_signoff_5`` (``make bus-layers``). A bus is made of the nets
from its driving register or port, through buffers and inverters, to the
partition pins or the receiving registers. Its count of buffers and
inverters includes the inverter that follows each register's inverted
output. Shares are in percent of the bus's length and rounded, and no bus
has wire on M1.

======================== ====== ========== =========== ==== ==== ==== ==== ==== ====
Bus                      Nets   Buffers,   Length (um) M2   M3   M4   M5   M6   M7
                                inverters
======================== ====== ========== =========== ==== ==== ==== ==== ==== ====
samples                  123    98         2,984       37   7    29   5    19   4
coefficient stream       344    278        7,371       38   6    34   3    17   3
``coef_tready``          4      3          99          0    2    55   1    42   0
sample broadcast         243    218        5,479       9    17   14   16   29   15
coefficient broadcast    371    239        4,730       7    28   12   30   10   13
configuration            266    230        7,956       6    17   11   22   29   14
partial sums, west pair  381    283        9,042       5    19   17   20   29   11
partial sums, east pair  281    183        3,179       3    29   11   40   3    14
probe word, top          1,545  517        3,997       22   25   15   13   25   0
probe port               1,538  1,025      2,027       37   40   6    2    14   1
======================== ====== ========== =========== ==== ==== ==== ==== ==== ====

The west pair's partial sums are the longest bus at the top, because they
cross the table block to the east band, over the tables on M6. The probe
word reaches the east pair's inner pins from the east band beside them, so
it has only about 4 um of M7.

Inside each copy of the partition, the feedthrough takes 25,207 um of wire,
63% on M6, 29% on M4 and 7% on M2, measured by the same script on the
final DEF of ``partition_signoff_5`` (``make bus-layers-partition``). The
script counts 811 repeaters on it: one buffer at each pin of each bit, 514
a copy, and 297 that the partition's hold repair added.
For comparison, the partition layout of releases 1.0 to 1.2 had 25,256 um
of feedthrough wire (65% on M6, 28% on M4 and 6% on M2) and 351 hold
buffers on it. The west pair's feedthrough inputs are tied low at the top
and their outputs left open. The sample broadcast and the shared
configuration fields each leave the spine as one tree for all four
partitions.

Flat slack
----------

The slacks below come from ``flat_timing_5`` (``make flat-timing``): both
levels' final netlists linked flat, the parasitics of each level from its
own sign-off run, every copy of the partition annotated under its instance,
propagated clocks and the top's functional constraints. Setup is at the
slow corner, hold at the fast corner and, as a second figure, at the slow
corner. Each figure is the worst over the bus's paths in ps, and for a
broadcast the worst over the four copies.

======================== =========== ============= ============= ==============================================
Bus                      Setup, SS   Hold, FF      Hold, SS      Worst setup path
======================== =========== ============= ============= ==============================================
samples                  104.9       29.5          59.6          ``smp_valid`` to the drop counter
                                                                 (``dropped[14]``)
coefficient stream       110.5       20.4          44.1          ``coef_tlast`` to the ready register
``coef_tready``          125.9       129.1         246.9         reset synchronizer to ``coef_tready``
sample broadcast         308.0       74.9          164.9         ``sample_valid`` to ``u_partition2``'s
                                                                 sample clock gate
coefficient broadcast    314.5       49.5          113.6         ``coef_valid`` to ``u_partition2``'s
                                                                 point clock gate
configuration            260.9       63.0          139.3         ``cfg_data[0]`` to ``u_partition1``
partial sums             424.2       49.2          112.9         ``u_partition1`` ``psum_valid`` to the spine
probe word               211.5       72.2          166.9         ``word_valid`` to the output register's
                                                                 clock gate
probe port               156.2       56.0          125.8         ``rst_n`` to ``probe_valid``
core reset               451.4       88.7          185.2         reset synchronizer to ``u_partition3``
scan                     68.2        17.8          47.1          ``u_partition0`` chain end to ``scan_out[0]``
======================== =========== ============= ============= ==============================================

Every bus meets setup and hold at both corners. The worst flat setup slack
of the whole design, +18.7 ps at SS, lies inside the partitions. The worst
hold, +3.8 ps at FF, is at the top, on the scan input of
``u_probe_output.probe_data[224]`` from ``u_probe_output.valid``. That path
joins two flops of the output register and belongs to no bus. In shift
mode every bus meets setup by more than 5.0 ns and hold by at least
19.0 ps. The core reset and ``u_partition3``'s feedthrough, which carries
data bits only, have no timed path in that mode.

The port rows (samples, coefficient stream, ``coef_tready``, probe port)
count their budgets from the mean clock arrival over the registers of both
levels, 388.5 ps at the slow and 209.7 ps at the fast corner. The top's own
sign-off counts them from the spine's registers alone, so its figures for
these rows can differ by the gap between the two means. The scan row is
timed in the functional mode, where the chains' ends still drive
``scan_out`` against the functional budget of 470 ps.

No path in the table starts or ends at a macro, so none rests on the
macros' typical-only views.

Latency
-------

The latency is measured in a simulation of the final netlists of both
levels (``make latency-netlist``, recorded in ``flat_timing_5``), with the
kit's cell models and the project's macro models. After both resets, a
flush beat, two coefficient points and every weight of set 0, samples
arrive at full rate, first with every delay at 0 and then while and after
every delay is set to 1,023.

==================================== ==========
Figure                               Value
==================================== ==========
samples accepted                     104
probe words                          104
words at delay 0                     24
words while the delays change        56
words at delay 1,023                 24
words with unknown bits              0
latency, every word (cycles)         28
``LATENCY`` read from the register   28
bound of the specification (cycles)  34
==================================== ==========

The latency is 28 cycles for every word and both delays, which is the
figure that the chamber software subtracts during calibration.
