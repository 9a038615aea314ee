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
* On the same base the first mapping found the tie of the group nearest
  the register block on M4, so every gate of that group was refused and the
  read path's gates came from the west band. The crossing's bound into
  ``core_rdata[3]`` (one core period from ``request_addr``) then missed by
  3.0 ps at SS through the patch's OR3, 70 um away. The base top now keeps
  the spares' nets on M2 and M3 (``runs/spare_cells_1.rst``), and the next
  run mapped the whole patch onto the two groups nearest its anchors.

Signed-off ECO
--------------

The ECO of the signed-off base (``engine_signoff_7``) used 23 spares, one of
them an inverter for a tap whose true polarity runs only above M3, and
touched 39 nets::

    eco: group combine is spare group 0, 47.819 um from its anchors
    eco: group register is spare group 1, 32.686 um from its anchors
    eco: tap sum_q_20 inverted through spare_0_invx2_2
    eco: 23 spares used, 39 nets touched
    eco diff: 39 nets rerouted, layers changed: M1 (39 nets) M2 (39 nets) M3 (38 nets) V1 (39 nets) V2 (38 nets)
    eco diff: PASS

The scratch route drew 1,095 um of wire, 390 um on M2 and 705 um on M3,
with no violation, and the full design's DRC check after the splice found
none. ``make eco-diff-negative`` moves one wire of the patch to M4 and the
check fails on it (``net eco_last_limited_next changed on held layers M4``).

========================================= ================= =================
Figure                                    base top          ECO top
========================================= ================= =================
setup, SS, every mode (sign-off, ps)      +30.7             +30.1
hold, FF, every mode (sign-off, ps)       +12.7             +12.6
patch paths, setup at SS (flow, ps)       n/a               +104.5
patch paths, hold at FF (flow, ps)        n/a               +48.3
power at TT (mW)                          69.117            69.122
cells added, removed, resized, moved      n/a               0, 0, 0, 0
nets rerouted                             n/a               39 (goal 40)
layers changed                            n/a               M1 to M3, V1, V2
worst slew, SS (ns)                       0.162             0.245 (limit 0.32)
mutants, default draw                     27 of 30          27 of 30
========================================= ================= =================

The worst patch setup path is the crossing from ``request_addr`` into
``core_rdata[3]`` through the new OR3. On the flow's extraction the base's
worst setup path moved from the adder into ``sum_i[19]`` (+28.6 ps) to the
core reset into ``u_coef_stream.write_pointer[7]`` (+22.8 ps), since the
patch loads one copy of the reset net three times.

The project's own equivalence check leaves out the 12 spare flops that the
patch does not use, which the RTL lacks and which only feed scan inputs,
and names the four that it uses as the patched RTL's registers. Before
that, the check was inconclusive on every netlist with spares ("registers
without partner ... candidate spare_0_sdfhx1_0"). Its negative case
compares the base top with the patched RTL.

What was not checked
--------------------

The ECO's nets were timed on the flow's extraction and by sign-off. The
tap search proves a tap only on the vectors that it draws; the equivalence
checks of the routed ECO netlist against the patched RTL, sign-off's and
the project's own, stand behind it.

Writing the ECO's tests from the interface specification left these points
open, and the bench treats them as follows: the synchronizer's setup window
has no stated width (the bench accepts the third or fourth ``clk`` edge when
one falls within 200 ps of the starting ``reg_clk`` edge); a transfer's
start edge is taken as exact only after five idle ``reg_clk`` edges; with
``test_mode`` high the flag is left unchecked, since only the reset rows are
specified there; and in the two edges after ``rst_n`` falls, which limited
words set the flag is checked only in the case that ``saturated_resets``
arranges.
