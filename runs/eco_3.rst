Saturation flag ECO on the base with the designed clock tree
============================================================

The base top was built again with the designed clock tree
(``runs/clock_trees_3.rst``), and the same stage (``make eco-layout``) made
the saturation flag ECO on it. The base RTL was not changed. The new base
broke the patch three times, and each time the patch or the stage was
written again for it.

Stage runs
----------

* ``eco: FAIL, no net for tap sum_q_15 on M1 to M3``. Bit 15's register
  output, the only net with that function, now runs above M3. A search of
  the nets whose function depends on bits 15 to 20 alone found, on M1 to
  M3, one for bits 19 to 15 all zero or bits 20 to 15 all one
  (``q_low_zero_or_one``), from which the all-zero case is that net with
  bit 20 low. The patch takes it in place of bit 15, through an OA21 whose
  two OR inputs share the net, and no longer needs the tap for bits 19 to
  16 all zero.
* ``eco: FAIL, no net for tap last_probe on M1 to M3``. The base's one net
  for the last probe runs above M3. It is now built from two decode nets
  (``sum_valid`` with probe index bits 0 and 1, and index bits 2 and 3),
  with the core reset taken in each flop's next state, as the RTL does.
  This form touches one net fewer than an AND of three with an inverter,
  which kept the ECO within its goal of 40 rerouted nets (41 before).
* ``eco: FAIL, group 6 has no free inverter for tap wdata_3``. Write data
  bit 3 has only inverted copies on M1 to M3 in this base, and the register
  group's three inverters are taken. A tap's inverter now comes from the
  cell's group or else from the group nearest to it.

The stage then finished, but the routed ECO top was not equivalent to the
patched RTL: ``make equiv-eco`` failed, with the two designs differing at
``reg_rdata[3]`` in frame 10429 of the counterexample.

The register group's nearest spare group (group 6) takes the clock domain of
the register at its centre, which in this placement is a ``reg_clk``
register, and the patch had given its two flops to ``word_limited`` and
the flag, both in the ``clk`` domain. The stage now refuses a spare flop
that does not hang on the ungated tree of ``clk`` (``free_clock_port`` in
``flow/engine/eco.tcl``), and the two flops come from group 2. The release
1.5 ECO had taken group 6 too, whose flops were then on ``clk``, so the
rule was missing but not broken.

Result
------

=================================== ============== ==============
Figure                              1.5 as landed  this base
=================================== ============== ==============
spares used                         23             23
nets rerouted (goal 40)             39             40
flops from groups                   0 and 6        0 and 2
taps through a spare inverter       ``sum_q_20``   ``wdata_3``
equivalence with the patched RTL    pass           pass
=================================== ============== ==============

``make eco-diff`` reads 40 nets changed on M1 to M3 and none above, and
``eco-scan`` shifts every chain with the patch's flops in it. The 40 nets
meet the goal with none to spare, so the next base may need the patch
written again.
