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

This plan describes the top of release 1.6.1, the 800 ps grade of the engine
(*Bekasi-CE implementation plan*, Speed grade of release 1.6) with the
register port's reset mended. Apart from that reset, its function, the
partition's outline and pins and the top floorplan are those of release
1.5. The saturation flag, which release 1.5 added by an ECO, is part of the
RTL, so the flow has no ECO stage and the shipped top is the base top. Both
levels were synthesized and laid out again for the new period in release
1.6, and the top was laid out again for release 1.6.1, with the partition's
layout unchanged. Places and wires come from the routed top of
``engine_signoff_15`` and the routed partition of ``partition_signoff_11``,
both signed off at 800 ps. The flat slack comes from ``flat_timing_11`` and
the latency from ``make latency-netlist``, both run on these layouts.
Release 1.5 ran at 941 ps and was described from ``engine_eco_signoff_2``
and ``partition_signoff_8``. Its figures appear below only for comparison,
where they are named as such.

Floorplan
---------

The die is 250.236 by 197.640 um and each partition 96.174 by 96.120 um.
The north copy of each pair stands at y 101.376 um, on the partition's
track grid, so the copies of a pair stand 5.256 um apart. The implementation
plan derives each width (section Top outline), and the trials that set them
are recorded in ``engine_floorplan_1``. The die, partition and table places
were read from the routed top of ``engine_signoff_15`` and are those of
release 1.2.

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

Every band is a fence for the registers of its units during placement. In
release 1.1 the coefficient broadcast belonged to no band, and its
registers stood in the gap between the table columns. That gap is now only
the tables' keep-outs (2.0 um), so the lane registers are fenced by table
and the broadcast registers by partition, in the band that faces it. The
broadcast sequencer has a region of its own in the mouth. The bands are
removed at the clock-tree stage, and in the routed top 18 registers have
their origins outside their band, none by more than 1 um. Seven partial-sum
registers, ``partial_valid`` and two broadcast registers of lane 2 stand up
to 0.99 um west of the east band (``u_probe_combine.partial[9]``), two lane
registers of table 0 up to 0.32 um east of the west band, and six registers
of the register block up to 0.85 um west of its region.

The partition's interface pins are on M4 along the middle of its inner edge
(y 32.4 to 61.7 um in the partition): configuration and coefficient pins
north of ``clk`` and ``rst_n``, then the sample, partial-sum and scan pins
south of them. The feedthrough pins are on M6, 257 on each edge at a mean
pitch of 0.314 um from y 7.82 to 88.27 um, and each ``probe_out`` pin is
level with its ``probe_in`` pin. The partition abstract blocks M1 to M6
over the whole outline, so top wires cross a partition on M7 alone. The
partition's pins were read from the final DEF of ``partition_signoff_11``
and match those of release 1.5.

Stations
--------

A station is a register on a bus. The edges count from the edge at which
the spine's input register takes a sample, as in the pipeline table of the
implementation plan. The coefficient and configuration buses are not on
that path, and their edges count from the spine's register that drives
them.

Places are the range of the registers' origins (lower-left corners) in the
routed top of ``engine_signoff_15``, as ``make bus-layers`` prints them.
The registers that it measures are named in ``scripts/bus_layers.toml``.
The partition's own stations were measured by the same script on the
routed partition of ``partition_signoff_11`` (``make bus-layers-partition``,
with ``scripts/bus_layers_partition.toml``). Their places are in the
partition in R0, with its inner edge at x 0, and are the same in every
copy. Both levels were placed again for 800 ps, so the places differ from
those of release 1.5 at both levels.

========================== ===================================================== ============================== ======
Station                    Registers                                             Place (um)                     Edge
========================== ===================================================== ============================== ======
spine input register       ``u_sample_input.sample_valid``, ``sample_data``      x 97.3 to 99.5,                0
                                                                                 y 58.9 to 89.1
partition input register   ``u_inputs.sample_valid``, ``sample``                 partition, x 24.6 to 43.2,     1
                                                                                 y 44.0 to 57.0
partition output register  ``u_outputs.psum_valid``, ``psum_data``               partition, x 1.6 to 30.1,      8
                                                                                 y 17.8 to 44.6
spine partial-sum register ``u_probe_combine.partial_valid``, ``partial``        x 138.7 to 147.9,              9
                                                                                 y 3.5 to 142.3
word register              ``u_probe_combine.word``, ``word_valid``              x 143.6 to 147.5,              27
                                                                                 y 10.3 to 185.5
output register            ``u_probe_output.probe_data``, ``valid``              x 247.3 to 248.7,              28
                                                                                 y 8.1 to 193.6
beat registers             ``u_coef_stream.beat_valid``, ``beat_data``,          x 97.3 to 101.7,               b
                           ``beat_last``, then ``pair``                          y 58.6 to 98.0
ready register             ``u_coef_stream.ready``                               x 98.8, y 79.9                 b
lane registers             ``u_coef_broadcast.lane``                             by table, see below            c - 1
broadcast registers        ``u_coef_broadcast.coef_valid``, ``coef_slot``,       by partition, see below        c
                           ``coef_update``, ``coef_data``
partition point registers  ``u_inputs.stage``, ``update``, ``stage_slot``,       partition, x 1.4 to 13.2,      c + 1
                           ``point``                                             y 55.1 to 64.0
configuration registers    ``u_register_file.cfg_valid``, ``cfg_addr``,          x 123.0 to 138.3,              r
                           ``cfg_data``                                          y 162.5 to 184.4
partition config registers ``u_inputs.config_valid``, ``config_addr``,           partition, x 16.7 to 21.3,     r + 1
                           ``config_data``                                       y 57.2 to 63.5
========================== ===================================================== ============================== ======

The 24 ``sample_data`` registers stand in the south half of the west band
(x 97.3 to 99.5, y 58.9 to 89.1), between the mouth and ``u_partition1``'s
sample pins (y 43.0 to 47.6). The fence holds the whole sample input unit,
and ``sample_valid`` stands among its data (x 98.7, y 80.7). In release 1.1
it stood at the north end of the band, by the drop counter in the register
block. The partial-sum registers of the west pair lie at x 138.7 to 144.2
and y 3.5 to 113.4, those of the east pair at x 141.0 to 147.9 and y 34.3
to 142.3, and ``partial_valid`` at x 139.6, y 114.8.

The lane registers take a table's read data in the cycle after the read,
and the broadcast registers send one slot a cycle from them, so the lane
registers are one edge ahead of the broadcast.

===================================== ============================================ ================ ================
Group                                 Registers                                    x (um)           y (um)
===================================== ============================================ ================ ================
lanes of table 0                      ``u_coef_broadcast.lane[127:0]``             100.2 to 104.6   102.6 to 190.1
lanes of table 1                      ``u_coef_broadcast.lane[255:128]``           99.6 to 102.9    2.7 to 90.2
lanes of table 2                      ``u_coef_broadcast.lane[383:256]``           139.8 to 142.7   3.0 to 134.2
broadcast control, all partitions     ``coef_valid``, ``coef_slot``,               104.6 to 109.3   95.0 to 97.5
                                      ``coef_update``
broadcast, lane 0 (``u_partition0``)  ``u_coef_broadcast.coef_data[31:0]``         96.6 to 99.8     99.4 to 117.2
broadcast, lane 1 (``u_partition1``)  ``u_coef_broadcast.coef_data[63:32]``        98.4 to 100.5    25.9 to 50.0
broadcast, lane 2 (``u_partition2``)  ``u_coef_broadcast.coef_data[95:64]``        139.6 to 141.5   101.0 to 140.1
broadcast, lane 3 (``u_partition3``)  ``u_coef_broadcast.coef_data[127:96]``       141.3 to 143.9   33.8 to 87.2
===================================== ============================================ ================ ================

The broadcast control stands in the mouth between tables 0 and 1, west of
the gap between the table columns, so it is nearer the west pair than the
east. The coefficient pins of the east pair are the farthest from it, and
the broadcast's worst setup path in ``flat_timing_11`` ends in
``u_partition3`` (+185.9 ps). The next worst paths end in ``u_partition1``
(+236.0 ps) and ``u_partition2`` (+244.7 ps). Two of the three slots of each
lane come from the south tables, so the broadcast registers of lane 0 stand
at the south end of the north half, 33 to 57 um south of
``u_partition0``'s coefficient pins (y 150.0 to 156.7). The lane registers
of table 0 run along the whole height of their table, and those of table 2
reach north of their table, past the mouth, to y 134.2. Those of table 1
stay beside their table. In release 1.5 (``engine_eco_signoff_2``) the
lanes of table 0 ended at y 142.3 and those of table 2 at y 94.2.

Both levels carry spare groups (*Bekasi-CE implementation plan*, Spare
cells). A spare gate has its inputs tied and its output open, so no spare
cell lies on the path of a bus. The routed top of ``engine_signoff_15``
holds ten groups of 20 cells. Their places below are the ranges of the
cells' origins in its final DEF, with the groups numbered as in their cell
names.

=========== ============== ================ =================================
Region      Groups         x (um)           y (um)
=========== ============== ================ =================================
west band   2, 5, 8, 9     97.8 to 103.5    10.5 to 171.5
east band   0, 1, 6, 7     139.8 to 149.3   1.9 to 161.2
east strip  3, 4           247.3 to 249.8   42.7 to 44.8 and 148.8 to 150.9
=========== ============== ================ =================================

The two groups of the east strip stand among the output register. One
spare flop of each follows a bit of the output register on the scan chain
(``probe_data[129]`` and ``[369]``), so two nets of the probe port carry a
spare flop's scan input as one more load. The release 1.5 top of
``engine_eco_signoff_1`` held eight groups, and three nets of its probe
port carried such a load.

No bus needs a station beyond these. The probe word crosses the east pair
within one cycle, from the word register through the feedthrough to the
output register (+116.2 ps at SS in ``flat_timing_11``), so the latency
keeps its margin of six cycles.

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

Of the 512 ``probe_data`` pins of the routed top, 442 stand level with the
``probe_out`` pin that carries their bit. The other 70 lie 0.06 to 0.38 um
from that level, because the clock-tree stage moves pins off the M6 supply
straps. ``probe_valid`` is level with its pin. These figures were read from
the final DEFs of ``engine_signoff_15`` and ``partition_signoff_11`` and
equal those of release 1.5.

The table below gives each bus's routed wire at the top, from the routed
top of ``engine_signoff_15`` (``make bus-layers``). A bus is made of the
nets from its driving register or port, through buffers and inverters, to
the partition pins or the receiving registers. Its count of buffers and
inverters includes the inverter that follows each register's inverted
output. Shares are in percent of the bus's length and rounded, and no bus
has wire on M1.

======================== ====== ========== =========== ==== ==== ==== ==== ==== ====
Bus                      Nets   Buffers,   Length (um) M2   M3   M4   M5   M6   M7
                                inverters
======================== ====== ========== =========== ==== ==== ==== ==== ==== ====
samples                  142    117        3,051       47   10   21   6    13   3
coefficient stream       312    246        7,228       33   5    36   2    21   3
``coef_tready``          2      1          102         0    0    0    1    99   0
sample broadcast         259    234        5,439       9    20   13   16   30   12
coefficient broadcast    466    334        5,422       7    26   12   31   8    16
configuration            289    253        7,734       5    16   12   19   32   16
partial sums, west pair  371    273        9,028       6    22   15   19   30   8
partial sums, east pair  360    262        3,274       4    28   10   40   2    16
probe word, top          1,547  519        4,059       22   26   14   12   25   0
probe port               1,538  1,025      2,013       37   40   5    3    14   1
======================== ====== ========== =========== ==== ==== ==== ==== ==== ====

The west pair's partial sums are the longest bus at the top, because they
cross the table block to the east band, over the tables on M6. The probe
word reaches the east pair's inner pins from the east band beside them, so
only 0.2% of its wire is on M7.

The buses carry 3,264 buffers and inverters, 4 fewer than the top of
release 1.5 (``engine_eco_signoff_2``). Of these, 195 are hold buffers
(cells named ``hold`` by the hold repair), 185 on the east pair's partial
sums, 7 on the coefficient stream, 2 on the west pair's partial sums and 1
on the samples, out of 495 on the whole top. The probe port has none and
carries only the inverter and the port buffer of each data bit and the port
buffer of ``probe_valid``.

In release 1.5 the ECO changed 40 nets of the routed base top, none of
them a net of a bus, so the bus figures of release 1.5 held for its base
top and its ECO top alike. Releases 1.6 and 1.6.1 ship the base top with
no ECO.

Inside each copy of the partition, the feedthrough takes 25,405 um of
wire, 58% on M6, 34% on M4 and 6% on M2, with the rest on M3 and M5. It was
measured by the same script on the final DEF of ``partition_signoff_11``
(``make bus-layers-partition``), which counts 947 repeaters on it. They are
one buffer at each pin of each bit, 514 a copy, and 433 hold buffers that
the partition's hold repair added, two on each of 176 bits and one on each
of the other 81. Every hold buffer stands beside the output buffers at the
outer edge (origins at x 93.2 to 94.7 um). Three of the partition's twelve
spare groups stand in the strip between the delay-line column and those
buffers (x 82.2 to 90.5 um), all but one NAND gate of one group, which
stands west of the column (x 60.6 um). None of their cells is on the
feedthrough. The figures of earlier releases are kept for comparison:

================================================= ============ ======= ======= ======= ============
Partition layout                                  Length (um)  M6 (%)  M4 (%)  M2 (%)  Hold buffers
================================================= ============ ======= ======= ======= ============
releases 1.0 to 1.2                               25,256       65      28      6       351
release 1.3                                       25,207       63      29      7       297
release 1.5, ``partition_signoff_8``              25,411       63      30      6       443
releases 1.6 and 1.6.1, ``partition_signoff_11``  25,405       58      34      6       433
================================================= ============ ======= ======= ======= ============

The length is nearly unchanged, while about five points of the wire moved
from M6 to M4 in release 1.6. The cause of that shift was not examined.
The west pair's feedthrough inputs are tied low at the top and their
outputs left open. The sample broadcast and the shared configuration fields
each leave the spine as one tree for all four partitions.

Flat slack
----------

The slacks below come from ``flat_timing_11`` (``make flat-timing``). Both
levels' final netlists are linked flat, each level takes the parasitics of
its own sign-off run (``partition_signoff_11``, ``engine_signoff_15``),
every copy of the partition is annotated under its instance and the clocks
are propagated. Each mode is timed with the top's constraints for it, and
the table gives the functional mode. Setup is at the slow corner, hold at
the fast corner and, as a second figure, at the slow corner. Each figure
is the worst over the bus's paths in ps, and for a broadcast the worst over
the four copies.

======================== =========== ============= ============= ==============================================
Bus                      Setup, SS   Hold, FF      Hold, SS      Worst setup path
======================== =========== ============= ============= ==============================================
samples                  32.4        26.0          48.3          ``smp_valid`` to the drop counter
                                                                 (``dropped[14]``)
coefficient stream       34.9        11.8          26.3          ``coef_tlast`` to the ready register
``coef_tready``          83.0        83.9          147.8         reset synchronizer to ``coef_tready``
sample broadcast         161.3       71.0          153.5         ``sample_valid`` to ``u_partition2``'s
                                                                 sample clock gate
coefficient broadcast    185.9       50.1          123.5         ``coef_update`` to ``u_partition3``'s
                                                                 point clock gate
configuration            62.8        57.1          133.3         ``cfg_data[11]`` to ``u_partition1``
partial sums             191.0       56.4          132.3         ``u_partition1`` ``psum_valid`` to the spine
probe word               116.2       78.5          180.6         ``word_valid`` to the output register's
                                                                 clock gate
probe port               95.0        49.7          113.1         ``rst_n`` to ``probe_valid``
core reset               164.3       109.3         218.6         reset synchronizer to ``u_partition3``
scan                     33.4        16.1          55.4          ``scan_in[0]`` into ``u_partition0``
======================== =========== ============= ============= ==============================================

Every bus meets setup and hold at both corners. The worst flat setup slack
of the whole design, +19.4 ps at SS, lies on no bus but in the
interpolator of slot 1 of every copy of the partition. The worst at the
top's own endpoints is +32.4 ps, on the samples bus (``smp_valid`` to
``u_register_file.dropped[14]``). The worst hold, +11.8 ps at FF, is on a
bus, the coefficient stream, from ``coef_tdata[23]`` into its beat
register, and ``make port-slack`` names the same path. The worst hold off
the buses is +12.4 ps, a scan hop from the word register to a partial-sum
register (``u_probe_combine.word[34]`` to ``partial[133]``). The worst hold
inside the partitions is +13.6 ps, the same figure as the partition's own
in ``partition_signoff_11``, whose worst hold path lies in the combiner
(``u_combiner.g_slot[0].low[27]`` to ``slot_real[83]``).

In shift mode every bus meets setup by more than 5.1 ns and hold by at
least 12.9 ps, and the core reset has no timed path. In capture mode the
core reset is timed from the ``rst_n`` port, and every bus meets setup by
more than 4.5 ns and hold by at least 12.9 ps. ``u_partition3``'s
feedthrough, which had no timed path in shift mode in ``flat_timing_7`` of
release 1.5, is timed in both test modes. The west copies' feedthroughs have no timed path
in any mode, because their inputs are tied.

The port rows (samples, coefficient stream, ``coef_tready``, probe port)
count their budgets from the mean clock arrival over the registers of both
levels, 419.5 ps at the slow and 230.4 ps at the fast corner in
``flat_timing_11``. The top's own sign-off, which sees the partitions
through their timing views, counts them from its own mean (421.2 and
230.9 ps in ``engine_signoff_15``), so its figures for these rows can
differ by the gap between the two means. The scan row is timed in the
functional mode, where the chains' starts and ends are held to the core
scan ports' functional budget of 400 ps.

No path in the table starts or ends at a macro, so none rests on the
macros' typical-only views.

Latency
-------

The latency is measured in a simulation of the final netlists of both
levels, those of ``engine_signoff_15`` and ``partition_signoff_11``
(``make latency-netlist``), with the kit's cell models and the project's
macro models. After both resets, a flush beat, two coefficient points and
every weight of set 0, samples arrive at full rate, first with every delay
at 0 and then while and after every delay is set to 1,023.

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

The latency is 28 cycles for every word and both delays, as in release
1.5, and it is the figure that the chamber software subtracts during
calibration. ``LATENCY`` reads 28 with no word in flight and also during
traffic, with three words still to leave.
