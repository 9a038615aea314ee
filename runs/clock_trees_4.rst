Clock trees of release 1.6, estimate against extraction
=======================================================

The 800 ps layouts of ``partition_signoff_9`` and ``engine_signoff_9``
missed three bars of ``make clock-tree`` at SS: the top's register skew
(29.9 ps against 25.9 ps), each copy's (22.2 ps against 19.1 ps), and 26
gated groups outside their 10 ps window, 18 of them top groups 10 to 15 ps
early. Release 1.5 had left the broadcast groups' early arrival after
extraction unexplained. This record finds the cause on those layouts,
then gives the four builds that followed (builds 5 to 8 of the grade,
after the four of ``runs/grade_1.rst``).

Cause
-----

Read-only sessions compared, on the layouts of build 4, the flow's timer
on the global routes (the estimate that the tree's sizes are chosen on)
with the timer on the sign-off parasitics, pin by pin along the clock path
of six groups and at the mean of every leaf group. The extraction reads
every branch earlier, and the long ones most. The error grows along the
trunk wires and stays nearly constant through the gates and leaves::

    pin                                   estimate  extracted  difference
    clk_delay_3/Y                            201.5      198.8      -2.7
    clk_band_strip/A (strip feed)            248.4      241.8      -6.6
    clk_tap_strip_south_1/Y                  370.9      356.9     -14.0
    u_probe_output.probe_data[482]/CLK       456.0      438.5     -17.5
    clk_tap_column_south_1/Y                 345.0      336.8      -8.2
    u_coef_broadcast.lane[333]/CLK           442.5      433.6      -8.9

Grouped by tap, the leaves' means moved by -8 to -10 ps at the column
taps, -12 to -13 ps at the east taps and -13 to -18 ps at the strip and
west taps. The broadcast lanes, the probe output and most early groups
hang on the long branches, the register file's gates on the column.

The cause is the wire capacitance. On the same nets the extraction (the
kit's extraction rules, as sign-off uses them) reads 0.85 of the
estimate's wire capacitance on the 31 trunk nets (0.68 to 1.15 a net) and
0.75 on the 100 leaf nets (0.53 to 0.97). The partition's 250 clock nets
read 0.76 (0.60 to 0.93). The kit's layer values are fitted to signal
nets. A branch with more wire therefore gains more in extraction, which is
the spread by tap above. Resistance was not compared apart. The wire
delays of the long nets fell by about what the capacitance alone explains.

The calibration added a second error of its own. At the tree stage a leaf
early at its weakest size got a BUFx2 ahead of it, which put the west
band's ungated clusters 17 to 19 ps late, and the buffer was never taken
out or resized. The ungated mean then lay 7 ps after the leaf target, and
every gated group read early against it. On its own estimate the top left
its groups at -19.8 to +13.0 ps after the global-route calibration.

Fixes
-----

* A buffer ahead of a leaf is sized together with the leaf (BUFx2 to
  BUFx8) and kept only where the pair comes nearer the target. A buffer
  ahead that leaves its group more than 4 ps late on a later estimate is
  taken out where that comes nearer. The gate or the ungated cluster's
  delay buffer above a leaf is sized last (``flow/engine/
  clock_calibration.tcl``).
* On the global routes, both levels choose their clock sizes with the
  kit's layer capacitance times 0.8, the measured ratio between the trunk
  (0.85) and the leaves (0.75). The kit's values come back before any
  repair, so only the clock's balance sees the scaled wires.
* The partition balances its gated groups again on the global routes,
  as the top does, and sizes the buffers that each gate drives onto the
  group's aim (a size stands only within 45 ps of slew). A size below a
  gate moves its own group alone, where moving a gate loads tree nets that
  other groups share. The tree stage's passes went from three to six.

Builds
------

All four builds use the synthesis netlists of build 4 and the 800 ps
constraints. The figures are ``make clock-tree`` at SS on the flow's own
extraction (the kit's rules), taken with a copy of the measurement script
that reports every bar instead of stopping at the first.

=========================== =========== =========== =========== =========== ===========
Figure at SS                build 4     build 5     build 6     build 7     build 8
=========================== =========== =========== =========== =========== ===========
top register skew (ps)      29.9        14.7        n/a         18.7        13.2
copy register skew (ps)     22.2        20.5        22.1 [1]_   17.5        17.5
worst top register group    -15.3       +7.3        n/a         +11.8       -7.4
worst copy register group   +12.2       +12.1       -10.3 [1]_  +7.1        +7.1
groups outside the window   26          16          3 [1]_      2           0
=========================== =========== =========== =========== =========== ===========

.. [1] the partition alone

Build 5 took the calibration's buffer sizing and the scaled capacitance at
the top, and six balancing passes at the partition's tree stage. The top
met all its bars at SS. The partition's late groups stayed: the extra
passes moved gates back and forth, since each move onto a tree net slows
the groups below it.

Build 6 balanced the partition again on the global routes. The late groups
came in, but the delay line's three gated groups went to -10.0 to -10.3 ps
and the registers spread over 22.1 ps. A gate's move is judged on routes
that no longer reach it (the router warns that the pins left their
routes), and the moves still disturbed other groups.

Build 7 added the sizes below each gate. The partition alone met every bar
at SS, with its groups at -9.9 to +3.8 ps against their aims and its
registers within 17.5 ps, and ``partition_signoff_10`` passed. At the top
two broadcast groups came 10.1 and 11.8 ps late (``u_lane_gate.u_cell_1``
and ``u_cell_2``). On the scaled estimate they stood at +14.9 and +16.5
ps: both hang on leaves that had got a buffer ahead at the tree stage,
which no size could make up on the global routes. Timed again in a
read-only session with the removal above, the top's calibration on build
7's global routes left every gated group within -4.0 to +4.3 ps and the
ungated registers within 7.1 ps.

Build 8 is build 7 with that removal. On the global routes its calibration
left the gated groups at -4.8 to +4.3 ps and the ungated registers within
5.6 ps on the scaled estimate, and on extraction every bar holds at every
corner:

=========================== ============ ============ ============
Build 8                     SS           TT           FF
=========================== ============ ============ ============
top register skew (ps)      13.2         10.9         10.6
copy register skew (ps)     17.5         12.2         10.4
top register groups (ps)    -7.4 to 0.0  -5.2 to +3.0 -4.3 to 0.0
copy register groups (ps)   -7.4 to +7.1 -6.9 to +2.9 -6.9 to +1.6
macro groups (ps)           -10.7 to     -10.7 to     -10.6 to
                            -7.2         -6.2         -5.2
=========================== ============ ============ ============

A macro group's window runs from -20 to 0 ps. The partition's layout is
that of build 7.

Sign-off
--------

``partition_signoff_10`` signed the partition of builds 7 and 8 off at
800 ps: setup +19.4 ps, hold at FF +13.6 ps, 16.30 mW, 28 checks passed.

The top's sign-off failed twice on one check, on build 7 and on build 8::

    FAIL  routing      5 of 6 items passed, 394 s
            fail rules/Metal_Spacing/M6: 1 in .../violations.txt: coef_tdata[63] and inst:u_partition1 at 0.053 96.124 um

The floorplan had placed both pins of the channel's group at 96.77 um and
above, inside their region, which starts 0.5 um above the south-west
partition (96.12 um high). The tree stage then moved ``coef_tdata[63]``
and ``coef_tdata[10]`` along the edge to clear the M6 straps, and took
them to 96.144 and 96.208 um, the first 0.008 um from the partition's M6
blockage: the move looked at straps and other pins, not at blocks. The
flow's routing check reported no violation in either layout. The move now
also keeps two pitches from every block outline on a layer that the
block's abstract obstructs (``flow/engine/cts.tcl``), which left the two
pins at 97.66 and 97.22 um in build 9. The partition is unchanged. Every
other check of both failed runs passed.

On build 9, ``make clock-tree`` with the parasitics of
``partition_signoff_10`` and ``engine_signoff_12`` passes at every corner:

=========================== ============ ============ ============
Build 9                     SS           TT           FF
=========================== ============ ============ ============
top register skew (ps)      16.7         11.2         11.2
copy register skew (ps)     17.5         12.2         10.4
top register groups (ps)    -7.8 to +6.9 -4.5 to +5.3 -5.3 to +4.8
=========================== ============ ============ ============

The trunk's slew reaches 57.2 ps at the inputs of the partitions' clock
buffers and 55.8 ps at the hub on build 8's extraction at SS, against 45 ps
that the leaves are held to. No limit holds the trunk (review row E4).

Own checks of build 9
---------------------

On the layouts of ``partition_signoff_10`` and ``engine_signoff_12``:

* ``make flat-timing`` (``flat_timing_10``) passes. In ``func`` the flat
  setup at SS is +17.0 ps and hold at FF +12.3 ps, and hold at FF is
  +12.3 ps in ``shift`` and ``capture`` as well. These sessions now time
  the registers behind clock gates in the test modes (the gates' SE held
  at 0 in the session), which build 4's did not.
* ``make port-slack`` passes in every mode. In ``func`` at SS the core
  scan ports read +60.0 ps in and +78.9 ps out (build 4: +58.2 and +86.1
  ps), and in ``shift`` the copies' ``scan_out`` pins are now timed.
* ``make clock-tree`` passes at SS, TT and FF (above).
* ``make ir-sum``: 1.381% on VDD and 1.150% on VSS with both levels
  added. ``make slvt-final``: 18.42% of the partition's cells and 7.37% of
  the top's. ``make power-classes``: the top's own 10.91 mW, with
  65.19 mW of partitions in the engine's 76.10 mW.
* ``make latency-netlist`` (28 on both netlists), ``make bump-sources``,
  ``make equiv-engine-final``, ``make equiv-partition-final``, the scan
  checks of both levels with their negative cases (the new case with the
  configuration gate's test enable held low fails as it must), ``make
  spare-cells``, ``make net-names``, both floorplan checks, ``make
  abstract-unchanged``, ``make xcheck``, ``make bench-sim`` and ``make
  bench-sim-partition`` pass. ``make handoff`` writes and reads back the
  views.
* ``make starting-utilization`` fails at 56.1%, as listed.

What was not checked
--------------------

Resistance was not correlated apart from capacitance, and the scale is
one figure for every layer and both levels. The trunk is still routed by
the global router without its own rule or layers (review rows E3 and E4),
and a wider rule would change the trunk's extraction, which the scale does
not follow.
