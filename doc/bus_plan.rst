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

This plan describes the top of release 1.5, which ships as the base top
with the saturation flag ECO on it. Both levels were laid out again for the
spare cells, the partition with its outline, pins and macro places
unchanged and the base top on its 1.2 floorplan. The base top was then
built again with the designed clock tree (*Bekasi-CE implementation plan*,
Top clock structure), whose trunk is routed on M4 to M7, and the partition
was laid out again with its spare nets held to M2 and M3. The ECO changes
the M1 to M3 wires of 40 nets of the routed base top and nothing else.
Places and wires come from the routed ECO top of ``engine_eco_signoff_2``
and the routed partition of ``partition_signoff_8``. The flat slack and
the latency were not measured again on these layouts. They are those of
``flat_timing_7``, which ran on the earlier layouts of
``engine_eco_signoff_1`` and ``partition_signoff_7``. Release 1.2 and 1.3
figures are kept for comparison only for the feedthrough inside the
partition (section Buses), where they are named as such.

Floorplan
---------

The die is 250.236 by 197.640 um and each partition 96.174 by 96.120 um.
The north copy of each pair stands at y 101.376 um, on the partition's
track grid, so the copies of a pair stand 5.256 um apart. The implementation
plan derives each width (section Top outline), and the trials that set them
are recorded in ``engine_floorplan_1``. The die, partition and table places
were read again from the routed ECO top of ``engine_eco_signoff_2`` and are
those of release 1.2.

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
south of them. The feedthrough pins are on M6, 257 on each edge at a mean
pitch of 0.314 um from y 7.82 to 88.27 um, and each ``probe_out`` pin is
level with its ``probe_in`` pin. The partition abstract blocks M1 to M6
over the whole outline, so top wires cross a partition on M7 alone. The
partition's pins were read from the final DEF of ``partition_signoff_8``
and are unchanged from ``partition_signoff_7``.

Stations
--------

A station is a register on a bus. The edges count from the edge at which
the spine's input register takes a sample, as in the pipeline table of the
implementation plan. The coefficient and configuration buses are not on
that path, and their edges count from the spine's register that drives
them.

Places are the range of the registers' origins (lower-left corners) in the
routed ECO top of ``engine_eco_signoff_2``, as ``make bus-layers
BUS_LAYERS_DEF=build/engine_eco/final/final.def`` prints them. The
registers that it measures are named in ``scripts/bus_layers.toml``. The
partition's own stations were measured by the same script on the routed
partition of ``partition_signoff_8`` (``make bus-layers-partition``, with
``scripts/bus_layers_partition.toml``). Their places are in the partition
in R0, with its inner edge at x 0, and are the same in every copy. Every
place is that of release 1.5. The rebuilt base top was placed again, so the
top's stations differ from those of ``engine_eco_signoff_1``, while the
partition's stations did not move.

========================== ===================================================== ============================== ======
Station                    Registers                                             Place (um)                     Edge
========================== ===================================================== ============================== ======
spine input register       ``u_sample_input.sample_valid``, ``sample_data``      x 97.4 to 100.7,               0
                                                                                 y 71.0 to 91.3
partition input register   ``u_inputs.sample_valid``, ``sample``                 partition, x 22.3 to 36.1,     1
                                                                                 y 44.6 to 50.8
partition output register  ``u_outputs.psum_valid``, ``psum_data``               partition, x 1.8 to 27.1,      8
                                                                                 y 13.5 to 40.0
spine partial-sum register ``u_probe_combine.partial_valid``, ``partial``        x 139.7 to 147.5,              9
                                                                                 y 6.8 to 142.8
word register              ``u_probe_combine.word``, ``word_valid``              x 143.1 to 147.5,              27
                                                                                 y 10.3 to 185.5
output register            ``u_probe_output.probe_data``, ``valid``              x 247.3 to 248.8,              28
                                                                                 y 7.8 to 190.9
beat registers             ``u_coef_stream.beat_valid``, ``beat_data``,          x 97.5 to 101.8,               b
                           ``beat_last``, then ``pair``                          y 61.8 to 97.7
ready register             ``u_coef_stream.ready``                               x 99.7, y 64.3                 b
lane registers             ``u_coef_broadcast.lane``                             by table, see below            c - 1
broadcast registers        ``u_coef_broadcast.coef_valid``, ``coef_slot``,       by partition, see below        c
                           ``coef_update``, ``coef_data``
partition point registers  ``u_inputs.stage``, ``update``, ``stage_slot``,       partition, x 2.1 to 9.8,       c + 1
                           ``point``                                             y 51.6 to 62.1
configuration registers    ``u_register_file.cfg_valid``, ``cfg_addr``,          x 123.0 to 136.3,              r
                           ``cfg_data``                                          y 164.4 to 186.8
partition config registers ``u_inputs.config_valid``, ``config_addr``,           partition, x 2.1 to 9.3,       r + 1
                           ``config_data``                                       y 53.5 to 60.8
========================== ===================================================== ============================== ======

The 24 ``sample_data`` registers stand in the south half of the west band
(x 97.4 to 98.6, y 71.0 to 88.8), between the mouth and ``u_partition1``'s
sample pins. The fence holds the whole sample input unit, so
``sample_valid`` stands beside its data, just north of them (x 100.7,
y 91.3). In release 1.1 it stood at the north end of the band, by the drop
counter in the register block. The partial-sum registers of the west pair
lie at x 139.7 to 143.6 and y 6.8 to 113.9, those of the east pair at
x 140.6 to 147.5 and y 47.5 to 142.8.

The lane registers take a table's read data in the cycle after the read,
and the broadcast registers send one slot a cycle from them, so the lane
registers are one edge ahead of the broadcast.

===================================== ============================================ ================ ================
Group                                 Registers                                    x (um)           y (um)
===================================== ============================================ ================ ================
lanes of table 0                      ``u_coef_broadcast.lane[127:0]``             98.4 to 102.9    99.6 to 142.3
lanes of table 1                      ``u_coef_broadcast.lane[255:128]``           99.5 to 102.9    3.0 to 94.8
lanes of table 2                      ``u_coef_broadcast.lane[383:256]``           139.8 to 142.2   3.2 to 94.2
broadcast control, all partitions     ``coef_valid``, ``coef_slot``,               112.8 to 118.5   95.3 to 97.2
                                      ``coef_update``
broadcast, lane 0 (``u_partition0``)  ``u_coef_broadcast.coef_data[31:0]``         97.6 to 99.6     99.4 to 117.7
broadcast, lane 1 (``u_partition1``)  ``u_coef_broadcast.coef_data[63:32]``        97.4 to 100.7    24.3 to 32.4
broadcast, lane 2 (``u_partition2``)  ``u_coef_broadcast.coef_data[95:64]``        139.8 to 143.4   36.2 to 135.8
broadcast, lane 3 (``u_partition3``)  ``u_coef_broadcast.coef_data[127:96]``       141.3 to 143.6   34.8 to 75.9
===================================== ============================================ ================ ================

The broadcast control stands in the mouth between tables 0 and 1, west of
the gap between the table columns, so it is nearer the west pair than the
east. The coefficient pins of the east pair are the farthest from it, and
``u_partition2`` had the broadcast's worst setup path in ``flat_timing_7``.
Two of the three slots of each lane come from the south tables, so the
broadcast registers of lane 0 stand at the south end of the north half, 32
to 57 um south of ``u_partition0``'s coefficient pins (y 150.0 to 156.7).
The lane registers of tables 1 and 2 reach north of their tables into the
mouth (to y 94.8 and 94.2).

Release 1.5 adds spare groups to the top (*Bekasi-CE implementation plan*,
Spare cells). A spare gate has its inputs tied and its output open, so no
spare cell lies on the path of a bus. The groups were not measured again on
the rebuilt top, and the figures below are those of the routed ECO top of
``engine_eco_signoff_1``, which held eight groups. Groups stood among the
stations in the mouth (x 98.5 to 103.6, y 95.9 to 96.9), in the east band
and in the east strip, where two groups stood among the output register
(y 41.6 to 44.3 and 145.3 to 146.9). Three spare flops of those two groups
followed bits of the output register on the scan chain
(``probe_data[117]``, ``[119]`` and ``[369]``), so three nets of the probe
port carried a spare flop's scan input as one more load.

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

Of the 512 ``probe_data`` pins of the release 1.5 top, 442 stand level with
the ``probe_out`` pin that carries their bit. The other 70 lie 0.06 to
0.38 um from that level, because the clock-tree stage moves pins off the M6
supply straps. ``probe_valid`` is level with its pin.

The table below gives each bus's routed wire at the top, from the routed
ECO top of ``engine_eco_signoff_2`` (``make bus-layers
BUS_LAYERS_DEF=build/engine_eco/final/final.def``). A bus is made of the
nets from its driving register or port, through buffers and inverters, to
the partition pins or the receiving registers. Its count of buffers and
inverters includes the inverter that follows each register's inverted
output. Shares are in percent of the bus's length and rounded, and no bus
has wire on M1.

======================== ====== ========== =========== ==== ==== ==== ==== ==== ====
Bus                      Nets   Buffers,   Length (um) M2   M3   M4   M5   M6   M7
                                inverters
======================== ====== ========== =========== ==== ==== ==== ==== ==== ====
samples                  134    109        3,050       34   7    28   8    20   4
coefficient stream       343    277        7,297       36   5    33   4    20   1
``coef_tready``          3      2          129         40   3    45   1    10   0
sample broadcast         284    259        6,064       10   23   11   15   29   13
coefficient broadcast    428    296        5,842       6    31   10   32   8    13
configuration            332    296        8,081       8    18   13   22   31   8
partial sums, west pair  366    268        9,144       6    19   16   21   29   9
partial sums, east pair  316    218        3,277       3    28   12   40   2    14
probe word, top          1,546  518        4,034       23   24   13   15   25   0
probe port               1,538  1,025      2,080       35   42   6    2    13   1
======================== ====== ========== =========== ==== ==== ==== ==== ==== ====

The west pair's partial sums are the longest bus at the top, because they
cross the table block to the east band, over the tables on M6. The probe
word reaches the east pair's inner pins from the east band beside them, so
it has no wire on M7.

The buses carry 274 fewer buffers and inverters than in
``engine_eco_signoff_1``. Most of them were hold buffers, which the
designed clock tree cut from 1,171 to 488 over the whole top. The probe
port lost all 193 of its hold buffers and now carries only the inverter and
the port buffer of each bit.

The ECO's 40 nets are its own, the tie and scan nets of the spares that
it uses, and the taps that it reads in the combiner, the register file and
the core reset tree (``make eco-diff``, ``build/engine_eco/final/diff.rpt``).
None of them is a net of a bus, of the core reset into the partitions or of
their scan ports, so ``make bus-layers`` gives the same table on the routed
base top that the ECO starts from as on the ECO top.

Inside each copy of the partition, the feedthrough takes 25,411 um of wire,
63% on M6, 30% on M4 and 6% on M2, measured by the same script on the final
DEF of ``partition_signoff_8`` (``make bus-layers-partition``). The script
counts 957 repeaters on it: one buffer at each pin of each bit, 514 a copy,
and 443 that the partition's hold repair added. Against
``partition_signoff_7`` (25,402 um and 438 hold buffers) the changes are
small, and they come from laying the partition out again with its spare
nets held to M2 and M3. The places of the hold buffers and spare groups
were not measured again, and those that follow are from
``partition_signoff_7``. The hold buffers stood one or two on every bit and
all of them beside the output buffers at the outer edge (x 92.6
to 94.7 um). Three of the partition's eleven spare groups stood in the
strip between the delay-line column and those buffers (x 82.2 to 90.6 um),
and none of their cells was on the feedthrough. For comparison, the
partition layout of release 1.3 had 25,207 um of feedthrough wire (63% on
M6, 29% on M4 and 7% on M2) and 297 hold buffers on it, and that of
releases 1.0 to 1.2 had 25,256 um (65% on M6, 28% on M4 and 6% on M2) and
351 hold buffers. The west pair's feedthrough inputs are tied low at the
top and their outputs left open. The sample broadcast and the shared
configuration fields each leave the spine as one tree for all four
partitions.

Flat slack
----------

The slacks below come from ``flat_timing_7`` (``make flat-timing`` with the
ECO top in place of the base top): both levels' final netlists linked flat,
the parasitics of each level from its own sign-off run
(``partition_signoff_7``, ``engine_eco_signoff_1``), every copy of the
partition annotated under its instance, propagated clocks and the top's
functional constraints. Setup is at the slow corner, hold at the fast
corner and, as a second figure, at the slow corner. Each figure is the
worst over the bus's paths in ps, and for a broadcast the worst over the
four copies. The flat timing was not run again on the layouts of
``engine_eco_signoff_2`` and ``partition_signoff_8``.

======================== =========== ============= ============= ==============================================
Bus                      Setup, SS   Hold, FF      Hold, SS      Worst setup path
======================== =========== ============= ============= ==============================================
samples                  91.3        40.5          74.3          ``smp_valid`` to the drop counter
                                                                 (``dropped[14]``)
coefficient stream       57.8        23.6          47.5          ``coef_tvalid`` to the ready register
``coef_tready``          128.7       122.1         230.1         ``rst_n`` to ``coef_tready``
sample broadcast         256.3       80.4          183.6         ``sample_data[23]`` to ``u_partition2``'s
                                                                 input register
coefficient broadcast    341.7       54.5          131.7         ``coef_update`` to ``u_partition2``'s
                                                                 point clock gate
configuration            196.7       56.2          149.1         ``cfg_data[13]`` to ``u_partition1``
partial sums             430.3       57.2          128.6         ``u_partition3`` ``psum_valid`` to the spine
probe word               174.3       63.6          153.8         ``word_valid`` to the output register's
                                                                 clock gate
probe port               141.2       56.4          120.7         ``rst_n`` to ``probe_valid``
core reset               400.3       76.1          158.4         reset synchronizer to ``u_partition3``
scan                     77.6        13.5          45.2          ``u_partition0`` chain end to ``scan_out[0]``
======================== =========== ============= ============= ==============================================

Every bus meets setup and hold at both corners. The worst flat setup slack
of the whole design, +21.0 ps at SS, and the worst hold, +11.3 ps at FF,
both lie inside the partitions, the hold in the fading multiplier of
slot 1 of every copy. The worst hold of a bus, +13.5 ps at FF, is on the
scan path from ``scan_in[6]`` into ``u_partition3``. In shift mode every bus meets setup by more than
5.1 ns and hold by at least 14.6 ps. The core reset and
``u_partition3``'s feedthrough, which carries data bits only, have no timed
path in that mode.

The port rows (samples, coefficient stream, ``coef_tready``, probe port)
count their budgets from the mean clock arrival over the registers of both
levels, 389.7 ps at the slow and 210.7 ps at the fast corner. The top's own
sign-off counts them from the spine's registers alone (394.2 and 212.3 ps
in ``engine_eco_signoff_1``), so its figures for these rows can differ by
the gap between the two means. The scan row is timed in the functional
mode, where the chains' ends still drive ``scan_out`` against the
functional budget of 470 ps.

No path in the table starts or ends at a macro, so none rests on the
macros' typical-only views.

Latency
-------

The latency is measured in a simulation of the final netlists of both
levels, the ECO top's and the partition's (``make latency-netlist`` with
the ECO top's netlist, recorded in ``flat_timing_7``), with the kit's cell
models and the project's macro models. It was not repeated on the netlists
of ``engine_eco_signoff_2`` and ``partition_signoff_8``. After both resets,
a flush beat, two coefficient points and every weight of set 0, samples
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
figure that the chamber software subtracts during calibration. ``LATENCY``
reads 28 with no word in flight and also during traffic, with three words
still to leave.
