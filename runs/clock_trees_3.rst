Clock trees of release 1.5, the designed top tree
=================================================

The top's ``clk`` tree is no longer the builder's. The tree stage builds the
structure of the plan's section Top clock structure (``flow/engine/
clock_trunk.tcl``) and sets its sizes and the delay line's length on the
timer's estimates (``flow/engine/clock_calibration.tcl``), at the tree
stage and again on the global routes. Three designs were tried. Each was
judged at the tree stage and on the global routes with the flow's timer,
and the routed ones by ``make clock-tree`` on the flow's own extraction of
the routed top, with the partition's parasitics of ``partition_signoff_8``.

Design 1: gates straight on the taps
------------------------------------

Each gate drove its 32 flops and each ungated run of registers a single
buffer, both hung on a tap. One size of gate and one of cluster buffer was
chosen for the whole tree, and the partitions' insertion was taken as the
midpoint of the view's earliest and latest sink.

The routed layout missed every bar. An ICGx4 driving 32 flops gave 76 to
83 ps of slew on the estimate, a BUFx2 cluster of 32 registers 154 ps
after extraction, and the groups then arrived by their loads, not by the
structure::

    clk      top registers              2769    361.1    375.6    395.2     34.2    155.1
    ungated engine              561 sinks, mean 381.4 ps
    u_probe_output.u_data_gate.u_cell_8 32 362.4 -19.0

The view's midpoint (243.2 ps at 20 ps of slew) lay 20 ps under the
partition's own register mean (263.7 ps alone), so the copies' registers
came 18.6 ps after the top's. The strip's 98 um feed, estimated on M5 at
the tree stage, came 19 ps early after extraction.

Design 2: leaf buffers, aims by tap
-----------------------------------

Every group got a second cell: a leaf buffer behind each gate, and a delay
buffer ahead of each ungated cluster's buffer, so that gate and delay
buffer stand at one level. Each leaf aimed at its own tap's arrival plus
the median leaf delay, and the band roots, halves and taps were sized level
by level onto each level's mean. The partitions' insertion became the
view's latest sink.

It was judged at the tree stage only. The level sizing used the band roots
as delay cells: the east band's root became a BUFx3 with 98 ps of slew at
its output, the west's a BUFx4 with 78 ps, and the taps still arrived over
33 ps (``clk_tap_east_south_1`` at 338.9 ps against
``clk_tap_east_south_0`` at 371.8 ps), while one delay buffer put ahead in
an early pass left six west-band groups 15 ps late at the strongest leaf.
It was not routed.

Design 3: fixed trunk, one leaf target
--------------------------------------

The trunk above the taps keeps BUFx12f throughout. Taps are sized onto the
taps' mean arrival at their loads, and every leaf onto one target, the
median of the gated groups, with a delay buffer ahead only in the third of
four passes. The delay line is set once, at the tree stage, and the sizes
again on the global routes. It was routed three times:

================================ ============ ============ ============
Figure, SS, flow's extraction    before the   after the    release
                                 review       review fixes
================================ ============ ============ ============
top registers, skew (ps)         13.7         22.7         25.3
gated groups, worst offset (ps)  -10.7 [#]_   -14.2        -11.2 [#]_
copies against the top (ps)      -5.0         +4.9         +0.8
top register slew (ps)           45.7         41.9         40.3
delay stages                     4            3            3
``make clock-tree``              pass         fail         pass
================================ ============ ============ ============

.. [#] a macro group, whose window reaches -20 ps; the registers' worst
   was -6.6 ps
.. [#] ``gen_table[0]``, against its aim of -10 ps; the registers' worst
   was -9.3 ps (``u_lane_gate.u_cell_1``)

The first layout met every bar, but its nets carried the names of their
drivers, which sign-off's timer misreads (review row E1). Naming the nets
apart changed the layout, and the delay line now also weighs one stage
fewer (E5). On that layout four broadcast groups came 11.4 to 14.2 ps
early after extraction: the global-route estimate had left them 2.9 to
7.4 ps early, and extraction read the broadcast groups 6 to 9 ps earlier
again, against 0.8 ps on average over the other groups. The threshold for a
delay buffer ahead went from 8 to 4 ps and the leaves may take a BUFx16f,
which brought the gated groups to -6.2 to +6.1 ps on the tree stage's
estimate and -10.1 to +9.6 ps on the global routes, and the third layout
meets every bar. The top's register skew, 25.3 ps, lies 0.6 ps under its
bar, and the estimate's error on the broadcast groups is not understood.

Hold buffers
------------

The repairs put in 70 hold buffers at the tree stage and 418 on the global
routes, and the routed top holds 441 of them, against 1,171 in release 1.5
and 671 in release 1.4. Registers on one tap now share the trunk down to
it, and the gated and ungated registers of one region meet at their tap.

=============================== ================= ==================
Figure, ECO top                 1.5 as landed     designed tree
=============================== ================= ==================
clock tree buffers              272 [#]_          200
clock gates                     72                79
hold buffers                    1,171             441
wire (um)                       153,110           150,240
power at TT (mW)                69.12             68.98
setup at SS / hold at FF (ps)   +30.1 / +12.6     +31.6 / +11.4
=============================== ================= ==================

.. [#] the builder's buffers of both clocks with the table buffers and the
   balancing's delay buffers; of the 200, 4 are the builder's ``reg_clk``
   tree

What was not checked
--------------------

The trunk's routes are left to the global router (review row E3). No limit
holds the trunk's own slew, 55 ps at the hub's output on the estimate
(E4). The delay line is chosen at SS alone. The tree's own share of the
top's power was not measured apart.
