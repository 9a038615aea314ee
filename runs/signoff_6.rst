Sign-off of release 1.4
=======================

The limits of release 1.4 add the mode ``capture`` to ``clk`` at both
levels and to ``reg_clk`` and every port budget of ``engine``. Both levels
gained capture constraints (plan, Timing constraints), and both flows were
changed for the gated branches and for hold in all three modes (plan, Clock
trees, and ``runs/clock_trees_1.rst``). The partition keeps the outline,
pins and abstract of release 1.2, and the top keeps its 1.2 floorplan.

Recorded runs
-------------

Both levels were run whole with ``--record`` on their final layouts:
``partition_signoff_6`` on the layout of commit 54c38ab (the second
partition trial), and ``engine_signoff_6`` on the layout of commit
c082318, whose design, constraints and flow equal those of 580ef1c and
10164db (the fifth top trial)::

    SIGNOFF PASS cluster_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=14.601 period_ns=0.941 setup_slack_ns=0.0265 hold_slack_ns=0.00852 ...
    SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... power_mw=68.575 period_ns=0.941 setup_slack_ns=0.02544 hold_slack_ns=0.010128 ...

Every mode is timed at SS, TT and FF. The worst hold of each level is the
same in all three modes, because capture and shift add no path that is
tighter than func at FF. The partition's worst setup in capture and shift
is the tester's period less the path (+9,085.5 and +5,685.0 ps at SS). The
top's is +161.4 ps in both, set by the crossings' bound of one core period,
which the capture constraints keep from func.

========================== ======================= ======================= ==================== ====================
Figure                     ``partition_signoff_5`` ``partition_signoff_6`` ``engine_signoff_5`` ``engine_signoff_6``
                           (release 1.3)           (release 1.4)           (release 1.3)        (release 1.4)
========================== ======================= ======================= ==================== ====================
modes timed                func, shift             func, shift, capture    func, shift          func, shift, capture
setup, func, SS (ps)       +18.8                   +26.5                   +67.8                +25.4
hold, FF, every mode (ps)  +6.6                    +8.5                    +3.8                 +10.1
setup, capture, SS (ps)    not timed               +9,085.5                not timed            +161.4
power at TT (mW)           14.61                   14.60                   68.50                68.58
clock power at TT (mW)     not read                0.88                    0.86                 1.07
placed cells               20,278                  20,275                  14,164               13,084
cell area (um²)            2,982.6                 2,987.1                 1,969.8              1,877.5
clock gates                34                      34                      24                   72 (24 split into
                                                                                                copies)
hold buffers               822                     818                     2,012                671
clock latency, SS (ps)     235.3                   253.6                   404.1                477.8
clock skew, SS (ps)        28.7                    13.5                    28.4                 29.5
port skew, SS (ps)         5.1                     6.5                     15.6                 18.7
clock slew, TT (ps)        25.7                    25.3                    25.6                 24.9
IR drop, VDD               0.317%                  0.317%                  0.918%               0.918%
mutants caught             96.7%                   96.7%                   86.7%                86.7%
router violations          0                       0                       0                    0
========================== ======================= ======================= ==================== ====================

Clock latency, skew and port skew are sign-off's figures over each level's
own registers. The top's worst setup path is still the adder of the four
partial sums, from ``u_probe_combine.partial[168]`` to ``sum_q[19]``. The
partial-sum registers are now among the spine's latest (488 ps at SS
against a mean of 477.7 ps in the flat measurement), which takes their
launch late, and setup fell from +67.8 to +25.4 ps. The top's registers are
clocked 73.7 ps later at SS than in release 1.3. The partition's own tree
accounts for 18.3 ps of it, which the top's tree follows through the views,
and the rest lies in the top's own tree, which was not traced further. The
integration notes give the chip's side of that change (Insertion delay).

The top's 671 hold buffers are counted by cell name in the final netlist;
175 of them stand before the partial-sum registers, 169 before the word
register and 84 before the slot registers. Release 1.2 had 1,347 and
release 1.3 2,012.

Testbench
---------

The bench gained checks in three of its twelve runs, none removed or
weakened: ``core_reset`` ends with core resets of one, two and three edges
and one of 60 edges in test mode (``test_mode`` high, ``scan_en`` low) in
mid-traffic, ``register_reset`` with four port resets in test mode, and
``core_reset_register`` places twelve accesses exactly in the first
``reg_clk`` cycle after the core leaves reset. The netlist latency bench
reads ``LATENCY`` while words leave. The twelve runs take 6.6 s together
under sign-off's simulator (4.7 s before). Each new check was seen to fail
on a copy of the RTL with the fault it looks for (a bypass stuck in its
functional setting at either reset, test mode not reaching the
synchronizers, a register file slow after a reset) or on a copy of the bench
that places its access one edge early.

================================ ============= ============= =============================
Draw                             All mutants   Control       Survivors
================================ ============= ============= =============================
engine, default seed             26 of 30      19 of 20      6, 8, 10, 19; control 93
engine, ``--seed 2``             29 of 30      19 of 20      32; control 106
                                 (1.3: 28)
cluster_partition, default seed  29 of 30      17 of 20      7; control 90, 92, 105
================================ ============= ============= =============================

The reset-bypass mutant of release 1.3's second draw (number 5, the core
bypass stuck in its functional setting) is now caught by ``core_reset``.
Survivors 32, 90 and 92 were argued equivalent in release 1.3. Survivors
106 and 7 hold a clock gate's test enable at 0, which shows only in a real
scan capture. Survivors 19 and 93 act only in the cycles just after a
reset, and no outcome at the ports that exposes them was found. Survivors
6, 8, 10 and 105 were not worked through, beyond a brief look at 8 and 10.
The crossing's handshake assertions run in the four-state bench only: they
pass under sign-off's simulator when bound, and a register file that
reloads its read data every cycle fails them, but their bind reaches inside
the design, which the sign-off bench may not do.

What was not checked
--------------------

Sign-off's DRC deck drew a sample of the top's windows, as in earlier
releases, and the router's own check read the whole top. The SRAM views are
abstract and typical-only, so all macro timing and power are estimates.
Capture at the core frequency is not timed. The skew among the spine's
registers (29.5 ps by sign-off) misses the release 1.2 figure of 25.9 ps,
which ``tb/pending`` lists with the attempts behind it.
