Spare cells of release 1.5
==========================

Both levels carry groups of 20 spare cells (plan, Spare cells), placed after
timing-driven placement and repair by a greedy cover of the placed
registers, with every gate input and flop D input on the group's
``TIELOx1``. This record covers the trial builds of the base from the first
layout with spares to the base that ``partition_signoff_7`` and
``engine_signoff_7`` signed off.

Groups
------

============================ ========== ========== ============ ================= =========================
Level                        Cover (um) Groups     Spare cells  Farthest register Placed cells (1.4 / 1.5)
============================ ========== ========== ============ ================= =========================
``cluster_partition``        30         11         220          27.8 um           20,275 / 20,879
``engine``                   45 (50)    8          160          44.3 um           13,084 / 14,123
============================ ========== ========== ============ ================= =========================

The farthest register is measured on the routed layouts by ``make
spare-cells``, from a register to the nearest spare cell. The spares are
1.1% of the partition's placed cells and 1.1% of the top's, against the
plan's estimate of 1.0 and 1.2%: the estimate came from the 1.4 placement,
and the cover on the built partition took one group more. The
partition's two chains grew by 22 flops and the top's by 16.

Trials
------

The first start of the partition's placement with a draft of the spare
script stopped at the script's own error (no centre outside the edge
keep-outs), before the review ended and before any spare was placed. The
cover now moves a centre inward to the keep-out line instead.

The first top with spares was covered at 50 um and placed seven groups.
After the tree, ``u_core_reset.assert_stage[1]`` lay 53.5 um from the
nearest spare::

    spare: FAIL, u_core_reset.assert_stage[1]$_DFF_P_ lies 53.5 um from the nearest spare, over 50.0 um

The top's cover is now taken at 45 um, so that the tree's legalization
does not carry a register out of reach. It placed nine groups on one
build and eight on the signed-off one, as the registers' places came out. The
partition's cover of 30 um held on the routed layout (27.8 um).

The first routed top with spares read +9.4 ps of hold at FF on the flow's
extraction, on the scan link from ``spare_1_sdfhx1_0`` to
``u_coef_broadcast.coef_data[120]``, which the repair on the global routes
had left at its 12 ps margin: a spliced spare takes over a short link to a
flop clocked 26 ps later. The top's repair now aims 14 ps past each hold
check. The partition's first sign-off with the mended balancing read +7.8
ps (``g_slot[0].u_fading.product[96]`` to ``low[75]``, a scan link), and its
repair now aims 12 ps past each check. The costs are more hold buffers: 1,146
in the partition (1.4: 818) and 1,171 at the top (1.4: 671).

With the spares in, the partition's balancing of its gated groups no longer
settled (``runs/clock_trees_2.rst``), which the balancing's new guard
mended.

In the second routed top the router had put the tie of the group nearest
the register block on M4, so the ECO could use none of that group's cells
and took the read path's gates from the west band, 70 um away, where the
crossing's bound into ``core_rdata[3]`` then missed by 3.0 ps. The top now
asks the router to keep the spares' nets on M2 and M3 (a hook of the
router's own, ``tools/hooks.tcl``), and no spare net of the signed-off top
runs above M3. The partition's spare nets are not held: in the signed-off partition 10 of
its 44 spare nets run above M3 (the ties of groups 4 and 9 and eight scan
links), so an ECO in the partition could not use those groups' gates or
those flops without rerouting a held layer.

Check
-----

``make spare-cells`` reads both routed DEFs::

    spare: 11 groups, 220 cells, 0 used by an ECO
    spare: farthest register u_combiner.g_slot[0].high[20]$_DFF_P_ at 27.8 um from a spare
    spare: PASS
    spare: 8 groups, 160 cells, 0 used by an ECO
    spare: farthest register u_core_reset.assert_stage[1]$_DFF_P_ at 44.3 um from a spare
    spare: PASS

Its negative case takes input A of ``spare_0_nand2x1_0`` off its tie in the
placed partition and fails::

    spare: FAIL, spare_0_nand2x1_0/A is on no net, not on spare_0_low

What was not checked
--------------------

The spares' power was not measured apart from the rest; the sign-off power
of each level includes it. The spare cells' own function is not tested,
since they drive nothing until an ECO uses them.
