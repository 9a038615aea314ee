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

Floorplan
---------

The die is 272.484 by 200.340 um and each partition 96.174 by 96.120 um.
The north and south copies of each pair stand 7.944 um apart.

================= =================== ==================================================
Region            x (um)              Contents
================= =================== ==================================================
west pair         0 to 96.174         ``u_partition0`` (y 104.064 to 200.184),
                                      ``u_partition1`` (y 0 to 96.120), mirrored (MY)
west band         96.174 to 110.214   sample input register, beat and pair registers of
                                      the coefficient stream, table writes
table block       110.214 to 150.228  tables 0 and 1 (west column, R0), table 2 (east
                                      column, MY, south), register block (north),
                                      coefficient broadcast
east band         150.228 to 172.260  partial-sum registers, adder, assembly and word
                                      registers
east pair         172.260 to 268.434  ``u_partition2`` (north), ``u_partition3`` (south),
                                      R0
east strip        268.434 to 272.484  output register, ``probe_data`` port buffers
================= =================== ==================================================

The partition's interface pins are on M4 along the middle of its inner edge
(y 32.4 to 61.7 um in the partition): configuration and coefficient pins
north of ``clk`` and ``rst_n``, then the sample, partial-sum and scan pins
south of them. The feedthrough pins are on M6, 257 on each edge at a pitch
of 0.314 um from y 7.82 to 88.27 um, and each ``probe_out`` pin is level
with its ``probe_in`` pin. The partition abstract blocks M1 to M6 over the
whole outline, so top wires cross a partition on M7 alone.

Stations
--------

A station is a register on a bus. The edges count from the edge at which
the spine's input register takes a sample, as in the pipeline table of the
implementation plan. The coefficient and configuration buses are not on
that path, and their edges count from the spine's register that drives
them.

========================== ===================================================== ============================ ======
Station                    Registers                                             Place (um)                   Edge
========================== ===================================================== ============================ ======
spine input register       ``u_sample_input.sample_valid``, ``sample_data``      west band, see below         0
partition input register   ``u_inputs.sample_valid``, ``sample``                 each partition, inner edge   1
partition output register  ``u_outputs.psum_valid``, ``psum_data``               each partition, inner edge   8
spine partial-sum register ``u_probe_combine.partial_valid``, ``partial``        east band, y 3.0 to 140.4    9
word register              ``u_probe_combine.word``, ``word_valid``              east band, x 166.9 to 169.8  27
output register            ``u_probe_output.probe_data``, ``valid``              east strip                   28
beat registers             ``u_coef_stream.beat_valid``, ``beat_data``,          west band, y 95.3 to 125.8   b
                           ``beat_last``, then ``pair``
ready register             ``u_coef_stream.ready``                               west band, y 105.8           b
broadcast registers        ``u_coef_broadcast.coef_valid``, ``coef_slot``,       table block, see below       c
                           ``coef_update``, ``coef_data``
partition point registers  ``u_inputs.stage``, ``update``, ``stage_slot``,       each partition               c + 1
                           ``point``
configuration registers    ``u_register_file.cfg_valid``, ``cfg_addr``,          register block,              r
                           ``cfg_data``                                          y 178.2 to 196.0
partition config registers ``u_inputs.config_valid``, ``config_addr``,           each partition               r + 1
                           ``config_data``
========================== ===================================================== ============================ ======

The 24 ``sample_data`` registers stand at the mouth of the west channel
(x 96.7 to 99.9, y 98.0 to 105.8), next to their pins. ``sample_valid``
stands at the north end of the west band (y 191.4), because it also feeds
the drop counter in the register block, so the valid of the sample
broadcast travels about 90 um further than its data. The broadcast
registers belong to no band and stand by the partition that they serve.
The 32 registers of lane 0 (``u_partition0``) lie at the mouth of the west
channel, x 90.5 to 114.8 and y 94.2 to 102.1, so some of them stand in the
channel itself. Lane 1 lies along the west column, lanes 2 and 3 in the
south half of the table block's east column.

No bus needs a station beyond these. The probe word crosses the east pair
within one cycle, from the word register through the feedthrough to the
output register, so the latency keeps its margin of six cycles.

Buses
-----

Layers give the share of each bus's routed wire at the top, from the
routed DEF. The partition's own wires are counted only for the
feedthrough.

======================== ======================== ===================================== ============================ ===================
Bus                      Width                    Path                                  Layers                       Feedthrough pins
======================== ======================== ===================================== ============================ ===================
samples                  25 in                    west pins (M4, M6) to the spine       M2 42%, M4 37%, M6 16%       none
                                                  input register
coefficient stream       66 in                    west pins (M4, M6) to the beat        M2 40%, M4 40%, M6 18%       none
                                                  registers
``coef_tready``          1 out                    ready register, forced low by         M2 32%, M4 22%, M6 41%               none
                                                  ``rst_n``, to the west pin (M4)
sample broadcast         25, to four partitions   spine input register to the           M2 to M6 12 to 30% each,     none
                                                  partition input registers, one tree   M7 8%
coefficient broadcast    36 a partition: 4 shared broadcast registers to the partition  M3, M5 and M6 13 to 40%      none
                         (valid, slot, update),   point registers                       each, M7 7 to 18%
                         32 in its own lane
configuration            33 a partition: 32       configuration registers to the        M3 15%, M5 22%, M6 25%,      none
                         shared (address, data),  partition config registers            M7 13%
                         its own valid
partial sums             49 from each partition   partition output registers to the     west pair M3 to M6 16 to     none
                                                  spine partial-sum registers           25% each, east pair M5 34 to
                                                                                        48%
probe word               513                      word register to ``u_partition2``     top M2 and M3 to the inner   ``u_partition2``
                                                  (probes 0 to 7 and the valid) and     pins, M5 and M6 from the     and
                                                  ``u_partition3`` (probes 8 to 15),    outer pins; inside M6 68%,   ``u_partition3``,
                                                  through the feedthrough to the        M4 25%                       ``probe_in`` and
                                                  output register                                                    ``probe_out``
                                                                                                                     (M6)
probe port               513 out                  output register to the east pins      M2 43%, M3 49%               none
                                                  (M6), each level with its
                                                  ``probe_out`` pin
======================== ======================== ===================================== ============================ ===================

Each feedthrough bit has one buffer at each of its pins inside the
partition, 514 buffers a copy. The west pair's feedthrough inputs are tied
low at the top and their outputs left open. The sample broadcast and the
shared configuration fields each leave the spine as one buffered tree for
all four partitions (230 and about 280 buffers).

Flat slack
----------

The slacks below come from the run recorded in ``runs/flat_timing_2.rst``
(``make flat-timing``): both levels' final netlists linked flat, the
parasitics of each level from its own sign-off run, every copy of the
partition annotated under its instance, propagated clocks and the top's
functional constraints. Setup is at the slow corner, hold at the fast corner
and, as a second figure, at the slow corner. Each figure is the worst over
the bus's paths in ps, and for a broadcast the worst over the four copies.

======================== =========== ============= ============= ==============================================
Bus                      Setup, SS   Hold, FF      Hold, SS      Worst setup path
======================== =========== ============= ============= ==============================================
samples                  137.8       18.5          49.3          ``smp_valid`` to the ``DROPPED`` counter
coefficient stream       103.7       17.2          46.8          ``coef_tlast`` to the ready register
``coef_tready``          171.4       111.1         215.2         reset synchronizer to ``coef_tready``
sample broadcast         293.4       87.1          191.7         ``sample_valid`` to ``u_partition2``'s
                                                                 sample clock gate
coefficient broadcast    371.1       64.6          157.8         ``coef_update`` to ``u_partition3``'s
                                                                 point clock gate
configuration            241.3       67.6          155.9         ``cfg_addr[10]`` to ``u_partition1``
partial sums             397.8       42.0          87.2          ``u_partition1`` ``psum_valid`` to the spine
probe word               177.4       80.8          177.5         ``word_valid`` to the output register's
                                                                 clock gate
probe port               172.2       54.2          128.3         ``rst_n`` to ``probe_valid``
core reset               301.8       94.6          191.3         reset synchronizer to ``u_partition1``
scan                     95.8        5.3           39.0          ``u_partition2`` chain end to ``scan_out[4]``
======================== =========== ============= ============= ==============================================

Every bus meets setup and hold at both corners. In shift mode every bus
meets setup by more than 0.25 ns and hold by at least 7.9 ps.

The port rows (samples, coefficient stream, ``coef_tready``, probe port)
count their budgets from the mean clock arrival over the registers of both
levels, 431.6 ps at the slow and 235.1 ps at the fast corner. The top's own
sign-off counts them from the spine's registers alone, so its figures for
these rows can differ by the gap between the two means. The scan row is
timed in the functional mode, where the chains' ends still drive
``scan_out`` against the functional budget of 470 ps.

No path in the table starts or ends at a macro, so none rests on the
macros' typical-only views.

Latency
-------

The latency is measured in a simulation of the final netlists of both
levels (``make latency-netlist``), with the kit's cell models and the
project's macro models. After both resets, a flush beat, two coefficient
points and every weight of set 0, samples arrive at full rate, first with
every delay at 0 and then while and after every delay is set to 1,023.

==================================== ==========
Figure                               Value
==================================== ==========
samples accepted                     104
probe words                          104
words at delay 0                     24
words while the delays change        56
words at delay 1,023                 24
latency, every word (cycles)         28
``LATENCY`` of the interface         28
bound of the specification (cycles)  34
==================================== ==========

The latency is 28 cycles for every word and both delays, which is the
figure that the chamber software subtracts during calibration.
