Own checks of release 1.4 over both levels
==========================================

The project's own checks ran over the routed partition and top of release
1.4 with the netlists and parasitics of ``partition_signoff_6`` and
``engine_signoff_6``, first in the working build and then in the release
run of commit c082318 (``runs/release_6.rst``), whose final DEFs have the
same checksums as the working build's. Every check passed in both.

=========================================== ====================================================
Check                                       Result
=========================================== ====================================================
flat timing (``make flat-timing``)          MET in ``func``, ``shift`` and ``capture`` at SS and
                                            FF
netlist latency (``make latency-netlist``)  28 cycles for all 104 words, no unknown bit,
                                            ``LATENCY`` read 28 while 3 words left
IR sum (``make ir-sum``)                    1.235% on VDD, 1.028% on VSS, limit 3.0%
bump feed points (``make bump-sources``)    equal to the configuration's
SLVT share (``make slvt-final``)            16.24% of the partition (3,293 of 20,275 cells),
                                            5.15% of the top (674 of 13,084)
scan shift on placed and routed netlists    11 chains, 0 data errors, through the copied gates
(``make scan-partition``, ``scan-engine``,
``scan-final``)
unknowns after reset (``make xcheck``)      no control output unknown
four-state bench (``make bench-sim``)       12 runs pass, with the crossing assertions
floorplan (``make floorplan-partition``,    31 and 38 rules pass
``floorplan-engine``)
equivalence of the routed partition         equivalent to the RTL
(``make equiv-partition-final``)
equivalence of the routed top               equivalent to the RTL, partitions as boxes, the 48
(``make equiv-engine-final``)               copies of clock gates folded onto their originals
fold of copied gates, negative case         refused: a copy whose enable reaches ``scan_en``
(``make equiv-copies-negative``)
clock insertion, skew, gated groups and     below; every group within its window at SS, TT and
scan enable (``make clock-tree``)           FF
port-group slack (``make port-slack``)      below, all three modes
power by class (``make power-classes``)     classes sum to each run's power
partition abstract                          667 pins and 12 obstruction rectangles equal to
(``make abstract-unchanged``)               the listing of the 1.2 abstract
=========================================== ====================================================

Flat timing
-----------

Both levels' final netlists were linked flat, each copy of the partition
annotated under its instance. Figures are in ps.

=========== ========== ============ ============= ============ ====================
Mode        Corner     Setup        Hold          Mean ``clk`` Release 1.3
                                                               (setup / hold)
=========== ========== ============ ============= ============ ====================
func        SS         +25.4        +17.8         459.8        +18.7 / +20.3
func        FF         +250.6       +8.5          251.1        +241.3 / +3.8
shift       SS         +161.4       +25.4         456.7        +165.8 / +20.3
shift       FF         +565.8       +8.7          251.3        +568.6 / +6.6
capture     SS         +161.4       +25.4         456.7        not timed
capture     FF         +565.8       +8.7          251.3        not timed
=========== ========== ============ ============= ============ ====================

The worst flat hold, +8.5 ps at FF in func, lies inside ``u_partition3``
(from ``g_slot[1].u_fading.second_valid`` to ``high[3]``), equal to the
partition alone. The top's own worst hold is +10.1 ps, the release 1.2
margins being +7.9 ps flat and +9.8 ps at the top. Shift and capture have
the same worst paths, since both run the tester's period and capture adds
only the reset paths through the bypass, whose worst at FF is the removal
check at ``u_port_reset.release_stage[1]`` with +22.7 ps (review row C1:
-21.2 ps on the release 1.3 layout before the capture repair). The worst
setup in shift and capture is the crossings' bound of one core period.

Clock trees
-----------

The insertion, skew and slew of every group at each corner are given in the
plan (Clock trees, Insertion and skew over both levels) and in the
integration notes (Insertion delay). At SS the registers inside each copy
spread over 13.5 ps and the spine's over 29.4 ps, every gated group lies
between -9.9 ps (a weight-store SRAM, whose window reaches -20 ps) and
+9.6 ps (a copy of the configuration gate) of its level's ungated mean, and
``scan_en`` reaches its latest scan flop 1,615.6 ps after the port, inside
the 2,000 ps of the tester's window.

Port-group slack
----------------

The worst slack of each group of ``engine``, setup at SS and hold at FF, in
ps. The partition's groups are in ``doc/port_budgets.rst``.

===================== ===== ================ ================ ================ ================
Group                 Dir   func setup       func hold        capture setup    capture hold
===================== ===== ================ ================ ================ ================
``rst_n``,            in    +116.6           no hold check    +740.0           +22.7
``reg_rst_n``
``smp_*``             in    +112.7           +14.3            +9,175.8         +14.0
``coef_*``            in    +89.9            +16.4            +9,152.9         +16.1
``coef_tready``       out   +138.2           +127.5           +4,540.3         +127.8
``probe_*``           out   +116.6           +56.4            +4,647.6         +72.0
``reg_*``             in    +5,051.8         +10.1            +5,051.8         +10.1
``reg_*``             out   +5,276.2         +61.4            +740.0           +61.4
``scan_in*``          in    +107.5           +16.0            +5,140.5         +15.7
``scan_out*``         out   +82.7            +59.6            +5,107.7         +119.8
===================== ===== ================ ================ ================ ================

In capture the worst setup of the reset group and of the register port's
outputs is the path from ``reg_rst_n`` through one gate to ``reg_ack``,
which capture times and func leaves false.

What was not checked
--------------------

The bus plan's stations, layers and flat slack were not measured again on
the release 1.4 layouts, so ``doc/bus_plan.rst`` keeps the figures of
release 1.3. Flat timing was read at SS and FF, not TT. The sign-off
bench still cannot run the crossing assertions, whose bind reaches inside
the design.
