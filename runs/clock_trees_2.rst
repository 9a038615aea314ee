Clock trees of release 1.5
==========================

Insertion of release 1.4 traced
-------------------------------

Release 1.4 clocked the top's registers 73.7 ps later at SS than release 1.3
(sign-off means over the top's 2,751 registers, 404.1 ps in
``engine_signoff_5`` and 477.8 ps in ``engine_signoff_6``). Both routed tops
were rebuilt, release 1.3 from its recorded commit, and measured the way
sign-off measures them: the rising arrival at each register's clock pin,
midway between the early and late derates, on an extraction of the final
DEF with the partition's slow view. The means came out at 404.15 and 477.78
ps. The flow's own parasitics read 405.3 and 471.0 ps.

The whole difference lies in the top's own tree. The partition's view gives
the tree builder 245.0 ps at the pin in release 1.4 against 250.3 ps in
release 1.3, so the partition accounts for none of it, and the 18.3 ps of
``runs/signoff_6.rst`` was a wrong attribution: the partitions' flops moved
later because they follow the top's tree. Level by level, release 1.3 split
the tree at level 3 and padded the register branches with buffers that
drive no wire, so that the registers waited for the partition branch. In
release 1.4 levels 1 to 4 form one chain that carries every register and
runs 58 um north and back south (``clkbuf_1_0_0_clk`` at 147, 96 um to
``clkbuf_2_0__f_clk`` at 145, 154 um and back to ``clkbuf_3_0_0_clk`` at 157,
97 um), which costs 111.8 ps between the outputs of levels 1 and 3. The
partition pins now wait for the registers, not the other way round.

Each cause was separated by running the tree stage again on the placements
of both releases:

======================================================= ========== =============================================
Cause                                                   Share (ps) Evidence
======================================================= ========== =============================================
the split of wide gates, which changes the builder's    +54.7      without the split on the 1.4 placement the
grouping and puts the register tree behind the                     mean is 423.9 ps against 478.6; 199 against
out-and-back chain                                                 261 buffers, 4,663 against 5,699 um of wire
the 1.4 placement and partition views                   +11.2      423.9 on the 1.4 placement against 412.7 on
                                                                   the 1.3 placement, both without the split
the skew limit, balancing step and hold margin          +0.3       412.4 against 412.7
the second balancing on the global routes and           +7.5       +5.6 ps from taps loading trunk nets, +1.9
extraction                                                         from a smaller gap to the estimate
======================================================= ========== =============================================

The delay buffers of the gated balancing (7 to 25 ps on 802 gated paths)
add nothing to the mean: they bring the gated groups to the later ungated
mean. On the 1.3 placement the split costs only 25.5 ps, so the builder's
answer to it is not stable.

Attempts in the 1.5 layout
--------------------------

Three changes were judged, each at the tree stage or later and on the
flow's timer, against the bars of this release (hold at FF at or above
+10.1 ps in every mode, every gated group in its window, no worse skew):

* ``-sink_clustering_size 24`` on the top's tree had given 436.2 ps against
  478.6 at the tree stage of the 1.4 placement. On the 1.5 base it moved the
  top's registers 17.6 ps later (471.3 against 453.7 ps at SS), raised their
  skew from 38.1 to 51.7 ps and put 18 register groups 10.2 to 14.0 ps late
  at SS, with 2,041 hold buffers against 1,228. Not taken.
* Taking the partition pins off the builder's tree and feeding each from a
  buffer beside it, placed by timed trials, reached 380.3 ps (-97.5) on the
  1.4 placement, but five output-register copies came out over their +10 ps
  window and setup fell by 5 ps. Not taken: it is a new tree step, and
  flat hold at the partitions' ports was not run for it.
* A smaller gate split (16 flops) gave 424.8 ps at the tree stage with 190
  hold buffers there and a group at -11.3 ps. Not taken.

None of these was taken, and the flow's tree settings are those of release
1.4. The signed-off 1.5 top nevertheless clocks its registers at a mean of
394.2 ps at SS, 83.6 ps earlier than release 1.4 and 9.9 ps earlier than
release 1.3, because the spare groups and the new partition views changed
the builder's grouping. That gain was not designed, and the next placement
may lose it. The integration notes give the figure that the chip's tree
must meet.

Release 1.5 as signed off
-------------------------

The clock-tree measurement of the ECO top (``make clock-tree`` on the
parasitics of ``engine_eco_signoff_1`` and ``partition_signoff_7``) reads,
at SS:

=============================== ====== ======================================= ===================
Sinks                           Count  min, mean, max, skew, slew (ps)         1.4
=============================== ====== ======================================= ===================
top registers                   2,767  367.8, 394.2, 409.3, 41.5, 41.7         459.0, 477.7,
                                                                               488.4, 29.4, 34.3
each copy's registers           2,641  381.2 to 397.7, means 387.1 to 389.8,   skew 13.5
                                       skew 13.8
=============================== ====== ======================================= ===================

Every gated group of the partition copies lies within -4.1 to +2.2 ps of
its aim. At the top nine register groups are 17.1 to 21.2 ps early, outside
their 10 ps window (``u_probe_combine.gen_slot[4].u_slot_gate`` at -21.2 ps,
slots 1 and 5, word-register copies 10, 12, 13 and 14, lane copy 7 of the
broadcast and copy 1 of the configuration gate), and the top's registers
spread over 41.5 ps. The balancing on the global routes had left the same
groups early on its own estimate (``u_lane_gate.u_cell_7`` at -21.1 ps):
no tap within reach moved it by a picosecond, one delay buffer (45 ps)
carried it past its aim, and the one move that helped it took another group
to 24.3 ps, which the new guard refused. Both misses stand in ``tb/pending``.

One attempt was made to close them: a second, finer delay step (a BUFx2,
about 20 ps) among the trials of the top's balancing. The tree stage then
built a different tree, and on the flow's own extraction the slot gate of
probe 6 came out 35.6 ps early::

    clock_tree: FAIL, the group behind u_probe_combine.gen_slot[6].u_slot_gate.u_cell arrives -35.6 ps off the ungated mean of engine, outside -10.0 to +10.0 ps

The attempt was taken back, and the signed-off layouts were rebuilt from the
recorded flow. The top's tree builder answers small changes with a
different grouping, so balancing after it chases a moving target; a tree
whose gated branches are built by the project rather than balanced after
the builder is the likely cure, and was not attempted in this release.

Partition balancing that did not settle
---------------------------------------

With the spare groups in, the partition's balancing of its gated groups no
longer converged: 11 groups off by 5 ps or more after the first pass, 22
after the third, with groups up to +45.6 ps at the tree stage. Each move
loads a tree net and shifts the groups that hang on it, and on this tree
the moves undid each other. The layout still passed sign-off
(``partition_signoff_7`` first run: setup +25.2 ps, hold +8.5 ps), but the
copies' gated groups lay -11.9 to +36.9 ps from the ungated mean and the
registers spread over 69.7 ps at SS.

The balancing now keeps a move only if no group ends up further from its
aim than the worst group was before it (``flow/gated_branches.tcl``). On the
same placement the partition's groups then end within -6.5 to +4.8 ps of
their aims at the tree stage, after two moves were refused::

    pass 1: g_slot\[0\].u_interpolator.u_accumulator_gate.u_cell -6.5 ps, kept, since the move took the worst group from 6.5 to 18.2 ps
    pass 1: g_slot\[0\].u_fading.u_second_gate.u_cell -5.7 ps, kept, since the move took the worst group from 6.5 to 22.9 ps
