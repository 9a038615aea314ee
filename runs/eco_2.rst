Saturation flag ECO on the routed 1.5 top
=========================================

Release 1.5 adds ``STATUS.SATURATED`` to the routed base top by reconnecting
spare cells in M1 to M3 (plan, Saturation flag ECO). ``make eco-layout``
runs the stage: ``scripts/eco_taps.py`` finds the taps in the routed base
netlist, ``flow/engine/eco.tcl`` maps the patch (``eco/saturation.tcl``)
onto spares and reconnects them, ``scripts/eco_route.py`` holds every other
net as a special net in a scratch DEF, ``flow/engine/eco_route.tcl`` routes
the changed nets there on M2 and M3, and the wiring is spliced back into the
patched DEF, from which ``flow/engine/eco_finish.tcl`` writes the database,
netlist and parasitics. ``make eco-diff`` then compares the result with the
base.

Stage runs
----------

The stage was developed on the first 1.5 base top, before the partition's
balancing was mended, and run again on each later base. The runs, in
order:

* On the first base, synthesis had a net for bits 18 to 15 of ``sum_q`` all
  zero. The top of the second base was synthesized against the new
  partition views and has one for bits 19 to 16 instead, so the tap search
  stopped (``eco taps: FAIL, no net has the function of q_low_zero``). The
  patch and its tap list were written again for the net that exists.
* The first mapping stopped because a group's only free flop had its scan
  net on M4 (``no free SDFHx1 for word_limited``). Cells now take a spare
  of their own group first and then one of the nearest group, and a spare
  is refused only for the nets that the patch changes on it (its tie, and
  its scan output for a flop), not for its scan input.
* The scratch route of the 35 changed nets took 6 s and closed with no
  violation, 923 um of wire on M2 and M3. ``make eco-diff`` found 35 nets
  changed, on M1 to M3 and V1 and V2 only, and no cell, pin, grid shape or
  outline changed.
* On the second base every copy of ``assembly_done`` runs above M3
  (``eco: FAIL, no net for tap assembly_done on M1 to M3``). The flag's
  registers now chain from the last probe of a word, the next state of
  ``assembly_done``, whose net lies on M1 to M3, at the cost of one more
  flop (``last_limited``): four flops and 18 gates, 39 nets.
