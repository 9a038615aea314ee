Own checks of release 1.2 over both levels
==========================================

The project's own checks ran on the routed top of release 1.2 and the
partition of release 1.0, with the netlists and parasitics of
``engine_signoff_4`` and ``partition_signoff_4``, at commit 0ad77ad. Every
check passed.

=========================================== ====================================================
Check                                       Result
=========================================== ====================================================
flat timing (``make flat-timing``)          MET in ``func`` and ``shift`` at SS and FF
netlist latency (``make latency-netlist``)  28 cycles for all 104 words, no unknown bit,
                                            ``LATENCY`` read 28
IR sum (``make ir-sum``)                    2.255% on VDD, 1.873% on VSS, limit 3.0%
bump feed points (``make bump-sources``)    180 points a rail, equal to the configuration's
SLVT share (``make slvt-final``)            14.09% of the partition, 5.11% of the top
scan shift (``make scan-partition``,        11 chains, 0 data errors (1,310 and 1,309 flops a
``scan-engine``)                            partition chain, 1,375, 1,374 and 76 at the top)
unknowns after reset (``make xcheck``)      no control output unknown
four-state bench (``make bench-sim``)       12 runs pass
floorplan (``make floorplan-partition``,    31 and 38 rules pass
``floorplan-engine``)
equivalence of the routed top               equivalent to the RTL, partitions as boxes
(``make equiv-engine-final``)
clock insertion, port-group slack           below
=========================================== ====================================================

Flat timing
-----------

Both levels' final netlists were linked flat, each copy of the partition
annotated under its instance. Figures are in ps.

=========== ========== ============ ============= ===========
Mode        Corner     Setup        Hold          Mean ``clk``
=========== ========== ============ ============= ===========
func        SS         +17.6        +21.9         433.5
func        FF         +260.9       +7.9          235.7
shift       SS         +168.4       +21.9         434.8
shift       FF         +571.0       +7.9          237.3
=========== ========== ============ ============= ===========

The worst setup (+17.6 ps) and hold (+7.9 ps at FF) lie inside the
partitions, as in the partition's own run. The top's endpoints have +84.2 ps
of setup and +9.8 ps of hold. In release 1.1 the worst flat hold was +5.3 ps
on ``scan_in[2]`` into ``u_partition1`` (``flat_timing_2``). The chains of
each partition now enter under the band that faces it, and the worst scan
hold is +10.1 ps on ``scan_in[6]`` into ``u_partition3``.

Clock insertion at SS
---------------------

=========================== ====== ====== ====== ====== ======
Sinks                       Count  Min    Mean   Max    Skew
=========================== ====== ====== ====== ====== ======
every ``clk`` sink          13,246 390.8  433.5  457.0  66.2
top registers               2,751  431.2  445.0  457.0  25.9
``u_partition0`` registers  2,619  423.2  429.0  442.2  19.1
``u_partition3`` registers  2,619  426.7  432.6  445.8  19.1
partition SRAMs             16     390.8  410.0  432.9  42.1
cluster tables              3      447.8  450.2  451.6  3.8
``reg_clk`` registers       78     75.8   76.2   76.9   1.1
=========================== ====== ====== ====== ====== ======

The copies are clocked 12 to 18 ps ahead of the spine's registers on
average, as in 1.1 (13 to 20 ps). At TT all ``clk`` sinks span 276.1 to
325.7 ps and at FF 210.7 to 250.9 ps.

Port groups
-----------

===================== ======== ======= ======================================
Top port group        Setup    Hold    Worst setup path
===================== ======== ======= ======================================
``smp_*`` in          117.6    35.7    ``smp_valid`` to the sample register
``coef_*`` in         113.3    24.4    ``coef_tlast`` to the ready register
``coef_tready`` out   123.8    122.3   ``rst_n`` to ``coef_tready``
``probe_*`` out       84.2     51.1    ``rst_n`` to ``probe_valid``
``reg_*`` in          5,094.6  11.3
``reg_*`` out         5,268.3  62.2
``scan_in*`` in       124.7    10.1
``scan_out*`` out     108.2    57.7
===================== ======== ======= ======================================

Against 1.1 (``flat_timing_3``) the samples have 20.2 ps less setup and the
probe word 88.0 ps less. The probe word's worst path is the forced low of
``probe_valid`` from ``rst_n``, a chain of ten buffers from the foot of the
east band to the north-east corner, bounded by the 941 ps ``set_max_delay``
less the 380 ps output budget. It arrives at 476.8 ps against 561.0 ps, and
it is also the worst setup path of the top's own sign-off. The holds of the
samples and the stream rose by 17.2 and 7.2 ps. The partition's groups are
in the Bekasi-CE partition port budgets, regenerated from this run.

What was not checked
--------------------

Port slack was not measured at TT. The flat timing and the port groups rest
on the SRAMs' typical-only views for the paths that touch them, and none of
the worst paths above does.
