Runs
====

Each row is one run of the flow that decided something. Setup slacks are at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV derates and the clock
uncertainty of the functional constraints. Hold is at the slow corner up to
placement and at the fast corner (FF, 0.77 V, 0 C) from the clock tree on.
Placement rows use estimated wires and ideal clocks, the clock tree and
global route rows estimated wires and the built tree, and the routed and
sign-off rows extracted parasitics. Area counts standard cells, taps (after
placement) and macros. Overflow is that of the global route, and DRC counts
the router's violations.

============================== ============ ======== ======== ========= ======== ======== ============
Run                            Stage        WNS (ps) TNS (ps) Hold (ps) Overflow DRC      Area (um²)
============================== ============ ======== ======== ========= ======== ======== ============
`partition_synth_1`_           synthesis    +1 [1]_  0        not timed          n/a      4,478
`partition_place_1`_ 92 um     placement    +15.3    0        +14.8     0.099    n/a      4,937
`partition_place_1`_ 94 um     placement    +14.2    0        +9.9      0.099    n/a      4,913
`partition_cts_1`_             clock tree   +18.4    0        +6.0      n/a      n/a      5,003
`partition_route_1`_           global route +9.6     0        +8.0      0        n/a      5,024
`partition_route_1`_           detail route +13.4    0        +8.1      0        0        5,024
`partition_signoff_1`_         sign-off     +17.6    0        +7.9      0        0        5,024
`engine_place_1`_              placement    +74.6    0        +33.9     0.10     n/a      42,824
`flat_timing_1`_               flat timing  +17.6    0        +7.9      n/a      n/a      n/a
`engine_cts_1`_                clock tree   +30.5    0        +10.4     n/a      n/a      42,951
`engine_route_1`_              global route +63.7    0        +10.5     0        n/a      43,189
`engine_route_1`_              detail route +71.1    0        +9.8      0        0        43,189
`engine_signoff_1`_            sign-off     +78.2    0        +9.6      0        0        43,189
`partition_signoff_2`_         sign-off     +17.6    0        +7.9      0        0        5,024
`engine_route_2`_              detail route +58.3    0        +10.5     0        0        43,104
`engine_signoff_2`_            sign-off     +61.1    0        +9.6      0        0        43,104
`flat_timing_2`_               flat timing  +17.6    0        +5.3      n/a      n/a      n/a
`partition_signoff_3`_         sign-off     +17.6    0        +7.9      0        0        5,024
`engine_signoff_3`_            sign-off     +61.1    0        +9.6      0        0        43,104
`flat_timing_3`_               flat timing  n/a      n/a      +5.3      n/a      n/a      n/a
`handoff_1`_                   hand-off     +17.5    0        +7.9      n/a      n/a      n/a
`release_2`_                   release      +17.6    0        +5.3      0        0        n/a
`eco_1`_ stopped               ECO          n/a      n/a      n/a       n/a      n/a      n/a
`eco_1`_ net names             ECO          +58.3    0        +10.5     n/a      0        +0.8 [2]_
`eco_1`_                       ECO          +58.3    0        +10.5     n/a      0        +0.8 [2]_
`engine_latency_signoff_1`_    sign-off     +61.1    0        +9.6      0        0        +0.8 [2]_
`release_3`_                   release      +17.6    0        +5.3      0        0        n/a
`engine_floorplan_1`_ 2        placement    -82.4    -82.4    +27.9     n/a      n/a      42,909
`engine_floorplan_1`_ 3        placement    -150.6   -3,130.3 +37.4     n/a      n/a      42,929
`engine_floorplan_1`_ 4        placement    -89.8    -105.0   +31.6     n/a      n/a      42,929
`engine_floorplan_1`_ 5        global route +49.0    0        +9.1      19       n/a      43,238
`engine_floorplan_1`_ 9        global route +40.3    0        +10.0     2        n/a      43,226
`engine_floorplan_1`_ 9        detail route +62.9    0        +10.0     2        0        43,226
`partition_signoff_4`_         sign-off     +17.6    0        +7.9      0        0        5,024
`engine_signoff_4`_            sign-off     +84.2    0        +9.8      2        0        43,226
`flat_timing_4`_               flat timing  +17.6    0        +7.9      n/a      n/a      n/a
`release_4`_                   release      +17.6    0        +7.9      2        0        n/a
`partition_signoff_5`_ 1       detail route +10.9    0        +7.3      n/a      0        n/a
`partition_signoff_5`_ 3       global route +10.1    0        +6.6      2        n/a      5,012
`partition_signoff_5`_         sign-off     +18.8    0        +6.6      2        0        5,012
`engine_signoff_5`_ 1          detail route +47.4    0        +11.1     1        0        n/a
`engine_signoff_5`_ 3          global route +31.2    0        +10.0     1        n/a      43,291
`engine_signoff_5`_            sign-off     +67.8    0        +3.8      1        0        43,291
`flat_timing_5`_               flat timing  +18.7    0        +3.8      n/a      n/a      n/a
`release_5`_                   release      +18.7    0        +3.8      1        0        n/a
`partition_trial_1`_           sign-off     +17.7    0        +8.3      not read 0        not read
`partition_signoff_6`_         sign-off     +26.5    0        +8.5      9        0        5,016
`engine_trial_4`_              sign-off     +32.8    0        +10.1     not read 0        not read
`engine_signoff_6`_            sign-off     +25.4    0        +10.1     1        0        43,199
`flat_timing_6`_               flat timing  +25.4    0        +8.5      n/a      n/a      n/a
`release_6`_                   release      +25.4    0        +8.5      1        0        n/a
`partition_spares_1`_ first    sign-off     +25.2    0        +8.5      not read 0        not read
`partition_spares_1`_ guard    sign-off     +20.3    0        +7.8      not read 0        not read
`partition_signoff_7`_         sign-off     +21.0    0        +11.3     4        0        5,076
`engine_signoff_7`_            sign-off     +30.7    0        +12.7     2        0        43,273
`eco_2`_ first base            ECO          n/a      n/a      n/a       n/a      0        +0
`eco_2`_ second base           ECO          -3.0     n/a      n/a       n/a      not read +0
`engine_eco_signoff_1`_        sign-off     +30.1    0        +12.6     n/a      0        43,273
`flat_timing_7`_               flat timing  +21.0    0        +11.3     n/a      n/a      n/a
`partition_signoff_8`_         sign-off     +20.1    0        +11.2     not read 0        not read
`engine_signoff_8`_            sign-off     +31.6    0        +11.4     not read 0        not read
`engine_eco_signoff_2`_        sign-off     +31.6    0        +11.4     n/a      0        not read
`flat_timing_8`_               flat timing  +20.1    0        +11.2     n/a      n/a      n/a
`release_7`_                   release      +20.1    0        +11.2     not read 0        n/a
`grade_1`_ 1.5 at 800 ps       read-only    -120.9   not read not read  n/a      n/a      n/a
`grade_1`_ partition 1         detail route +18.4    0        +11.0     not read 0        5,038 [3]_
`grade_1`_ top 1               detail route +17.7    0        +12.2     2        not read n/a
`grade_1`_ partition 2         detail route +18.5    0        +10.5     not read 0        n/a
`grade_1`_ top 3               detail route -29.3    -46.1    +11.6     not read not read n/a
`grade_1`_ partition 4         detail route +11.6    0        +12.1     8        0        4,994 [3]_
`grade_1`_ top 4               detail route +17.4    0        +8.0      3        0        42,928 [3]_
`partition_signoff_9`_         sign-off     +15.7    0        +11.8     8        0        5,085
`engine_signoff_9`_            sign-off     +26.9    0        +11.9     3        0        not read
`flat_timing_9`_               flat timing  +15.7    0        +11.8     n/a      n/a      n/a
`clock_trees_4`_ partition 7   detail route +14.3    0        +14.2     25       0        not read
`partition_signoff_10`_        sign-off     +19.4    0        +13.6     25       0        not read
`clock_trees_4`_ top 7         detail route +21.5    0        +12.7     1        0        not read
`engine_signoff_10`_ failed    sign-off     +36.1    0        +12.1     1        1 [4]_   not read
`clock_trees_4`_ top 8         detail route +20.3    0        +12.5     1        0        not read
`engine_signoff_11`_ failed    sign-off     +22.8    0        +12.3     1        1 [4]_   not read
`clock_trees_4`_ top 9         detail route +14.2    0        +12.8     not read 0        not read
`engine_signoff_12`_           sign-off     +17.0    0        +12.3     not read 0        not read
`flat_timing_10`_              flat timing  +17.0    0        +12.3     n/a      n/a      n/a
`release_8`_                   release      +17.0    0        +12.3     not read 0        n/a
`partition_signoff_11`_        sign-off     +19.4    0        +13.6     not read 0        not read
`engine_signoff_13`_ own check sign-off     +24.2    0        +11.0     not read 0        not read
`engine_signoff_14`_ own check sign-off     +26.0    0        +10.5     not read 0        not read
`engine_signoff_15`_           sign-off     +25.2    0        +10.6     not read 0        not read
`flat_timing_11`_              flat timing  +19.4    0        +11.8     n/a      n/a      n/a
`release_9`_                   release      +19.4    0        +11.8     not read 0        n/a
============================== ============ ======== ======== ========= ======== ======== ============

.. [1] The estimate of the layout that synthesis makes, not a timing of a
   placement. Its log line is among the log excerpts in the tools folder.
.. [2] The area that the ECO's eight cells add to the routed 1.0 top.
.. [3] The placed design area as the flow's placement report gives it.
.. [4] One M6 spacing fault that sign-off's routing check found between a
   top pin and a partition's blockage; the flow's own check found none.

The rows of ``engine_signoff_13`` and ``engine_signoff_14`` marked own
check passed sign-off, and their layouts then failed ``make clock-tree``
(``runs/register_reset_1.rst``).

The rows of ``partition_signoff_5`` and ``engine_signoff_5`` numbered 1
and 3 are the first and final trials of release 1.3, whose record gives the
second as well.

The rows of ``engine_floorplan_1`` are trials of the release 1.2 top,
numbered as in their record. Trial 1 stopped at pin placement, and trials
6 to 8 are given in the record alone. The last global route of the layout
that was signed off left two overflowing edges, which the detailed router
closed with no violation.

Two runs of the ECO failed. The first stopped before placing a cell,
because the script sorted the fill wrongly and found no room. The second
placed and routed the cells as the third did, but its new nets bore their
cells' names, which sign-off could not read. The third, with the nets
renamed, is the layout that was signed off.

.. _partition_synth_1: partition_synth_1.rst
.. _partition_place_1: partition_place_1.rst
.. _partition_cts_1: partition_cts_1.rst
.. _partition_route_1: partition_route_1.rst
.. _partition_signoff_1: partition_signoff_1.rst
.. _engine_place_1: engine_place_1.rst
.. _flat_timing_1: flat_timing_1.rst
.. _engine_cts_1: engine_cts_1.rst
.. _engine_route_1: engine_route_1.rst
.. _engine_signoff_1: engine_signoff_1.rst
.. _partition_signoff_2: partition_signoff_2.rst
.. _engine_route_2: engine_route_2.rst
.. _engine_signoff_2: engine_signoff_2.rst
.. _flat_timing_2: flat_timing_2.rst
.. _partition_signoff_3: signoff_3.rst
.. _engine_signoff_3: signoff_3.rst
.. _flat_timing_3: flat_timing_3.rst
.. _handoff_1: handoff_1.rst
.. _release_2: release_2.rst
.. _eco_1: eco_1.rst
.. _engine_latency_signoff_1: engine_latency_signoff_1.rst
.. _release_3: release_3.rst
.. _engine_floorplan_1: engine_floorplan_1.rst
.. _partition_signoff_4: signoff_4.rst
.. _engine_signoff_4: signoff_4.rst
.. _flat_timing_4: flat_timing_4.rst
.. _release_4: release_4.rst
.. _partition_signoff_5: signoff_5.rst
.. _engine_signoff_5: signoff_5.rst
.. _flat_timing_5: flat_timing_5.rst
.. _release_5: release_5.rst
.. _partition_trial_1: clock_trees_1.rst
.. _partition_signoff_6: signoff_6.rst
.. _engine_trial_4: clock_trees_1.rst
.. _engine_signoff_6: signoff_6.rst
.. _flat_timing_6: flat_timing_6.rst
.. _release_6: release_6.rst
.. _partition_spares_1: spare_cells_1.rst
.. _grade_1: grade_1.rst
.. _partition_signoff_9: grade_1.rst
.. _engine_signoff_9: grade_1.rst
.. _flat_timing_9: grade_1.rst
.. _clock_trees_4: clock_trees_4.rst
.. _partition_signoff_10: clock_trees_4.rst
.. _engine_signoff_10: clock_trees_4.rst
.. _engine_signoff_11: clock_trees_4.rst
.. _engine_signoff_12: clock_trees_4.rst
.. _flat_timing_10: clock_trees_4.rst
.. _release_8: release_8.rst
.. _partition_signoff_11: register_reset_1.rst
.. _engine_signoff_13: register_reset_1.rst
.. _engine_signoff_14: register_reset_1.rst
.. _engine_signoff_15: register_reset_1.rst
.. _flat_timing_11: register_reset_1.rst
.. _release_9: release_9.rst
.. _partition_signoff_7: signoff_7.rst
.. _engine_signoff_7: signoff_7.rst
.. _eco_2: eco_2.rst
.. _engine_eco_signoff_1: signoff_7.rst
.. _flat_timing_7: signoff_7.rst
.. _partition_signoff_8: signoff_8.rst
.. _engine_signoff_8: signoff_8.rst
.. _engine_eco_signoff_2: signoff_8.rst
.. _flat_timing_8: release_7.rst
.. _release_7: release_7.rst

The release runs of ``make signoff`` from a clean clone are recorded in
`release_1.rst <release_1.rst>`_, `release_2.rst <release_2.rst>`_ (release
1.0), `release_3.rst <release_3.rst>`_ (release 1.1, all three
configurations), `release_4.rst <release_4.rst>`_ (release 1.2) and
`release_5.rst <release_5.rst>`_ (release 1.3), `release_6.rst
<release_6.rst>`_ (release 1.4) and `release_7.rst <release_7.rst>`_
(release 1.5), the clock-tree trials of release 1.4 in
`clock_trees_1.rst <clock_trees_1.rst>`_ and of release 1.5 in
`clock_trees_2.rst <clock_trees_2.rst>`_ and `clock_trees_3.rst
<clock_trees_3.rst>`_ (the designed top tree), the ECO on the new base in
`eco_3.rst <eco_3.rst>`_, and the RTL freeze and the
changes after it in `rtl_freeze.rst <rtl_freeze.rst>`_.
