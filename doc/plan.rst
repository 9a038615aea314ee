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

Clocks and modes
----------------

=========== ======= ====================== =========================================
Clock       Mode    Period                 Use
=========== ======= ====================== =========================================
``clk``     func    941 ps                 datapath, tables, partitions
``clk``     shift   10 ns                  scan shift
``reg_clk`` both    10 ns                  register port, asynchronous to ``clk``
=========== ======= ====================== =========================================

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
reset is asserted. The core leaves reset at the fourth clock edge after
``rst_n`` rises. In test mode the synchronizer is bypassed from the port.
The bypass is an AO22 and an inverter of the kit, instantiated in
``reset_sync`` so that synthesis keeps them: left to synthesis, the
multiplexer became a glitch-free OA222 whose consensus term passes the raw
reset even with ``test_mode`` at 0. The bypass may glitch when
``test_mode`` changes; ``test_mode`` is static in every mode.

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

Power
-----

The IR-drop limit of 3% per rail is shared between the levels, because their
drops add: 1.0% inside the partition and 2.0% for the top. The top is fed at
points on its M9 straps under an assumed bump array, each rail's bumps 50 um
apart. For the analysis each 256-word macro draws 2 mW and each 128-word
macro 1 mW. SLVT cells are at most 32% of each level's cells.
