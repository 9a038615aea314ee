Partition floorplan and placement
=================================

The floorplan was first drawn at the plan's 92 um square and then sized
from the measured area. Placement reaches the functional clock at the slow
corner after one round of setup repair.

Outline
-------

The floorplan stage reports the utilization that the block will have once
scan flops, taps and the feedthrough buffers are in.

====================================== ============= =============
Item                                   92 um core    94 um core
====================================== ============= =============
core (um)                              92.0 x 91.8   94.0 x 94.0
standard cells from synthesis (um²)    2,635.5       2,614.8
scan flop growth (um²)                 190.9         190.9
feedthrough buffers, 514 (um²)         52.5          52.5
taps and end caps (um²)                89.2          91.3
macros (um²)                           1,966.3       1,966.3
utilization                            58.4%         55.6%
====================================== ============= =============

The 92 um core came out at 58.4%, over the 56% of the statement of work, so
the core was set to 1,741 sites by 348 rows (94.014 x 93.960 um, die 96.174
x 96.120 um). The placed database reports a design area of 4,913 um² at 56%
utilization.

The delay-line column stands 15 um inside the core's east edge (16.1 um
inside the die edge), which leaves 13 um of tapped rows outside the macro
halo for the probe output buffers. A 6 um channel separates it from the
weight-store column, whose west edge lies at x = 49.0 um, in the outer half.

Placement
---------

Timing-driven global placement ended with 7 failing endpoints. The first
row of the repair that follows it gives -24.112 ps of worst slack and
-62.4 ps in total (the log excerpts in the tools folder). The repair sized
3,844 cells (3,258 of them to another flavour), removed 81 buffers and
added 21.

========================== ============================ ================================
Figure                     Before repair                After repair and legalization
========================== ============================ ================================
worst setup slack          -24.1 ps                     +14.2 ps
total negative slack       -62.4 ps                     0
failing endpoints          7                            0
worst hold slack           not reported                 +9.9 ps
SLVT share of cells        16.6% (synthesis)            15.4%
========================== ============================ ================================

The worst path after repair runs from ``u_weight_store.weight[15]`` to
``u_combiner.g_slot[0].high[42]``: 23 cells after the launching flop, 16 of
them the carry chain of the first stage of the weight multiplier (MAJx2 and
FAx1), arrival 854.1 ps against a required 868.3 ps. It meets, but it is
over the 18 to 22 levels that the RTL rules aim at, and it will lose slack
to the clock tree and to routing. Before repair the worst path ended in the
first stage of the fading multiplier (``g_slot[1].u_fading.low[78]``), which
has the same form.

A first placement on the same outline, before the list of barred cells was
settled, gave +16.6 ps and +25.6 ps of hold. Synthesis draws its cells anew
for any change of library list, so the two differ by that draw alone.

Scan
----

All 2,619 flops were swapped to SDFH after the floorplan and stitched into
two chains by location after the first global placement: chain 0 holds 1,310
flops and chain 1 holds 1,309, from ``scan_in[k]`` to ``scan_out[k]``. In
shift mode the placed block meets setup with 5,683 ps and hold with 9.9 ps,
with ideal clocks.

What was not checked
--------------------

Clocks are ideal and wires estimated, the fast corner was not timed, and the
block was not routed. The early sign-off run (constraints, exceptions and
taps) passed with port limits that are not yet in the block's sign-off
configuration.
