Sign-off of release 1.5
=======================

Release 1.5 signs off three layouts with ``--record``: the partition with its
spare groups (``partition_signoff_7``), the base top with its spare groups
(``engine_signoff_7``), which is the ECO's start, and the ECO top with the
saturation flag (``engine_eco_signoff_1``), which is the top that ships.
Every run ended in SIGNOFF PASS::

    SIGNOFF PASS cluster_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS engine_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The ECO top's ``frozen`` check compared it with the routed base top and
found no change to any cell or filler, port, pin, pin order, outline or
clock-tree cell, and none on M4 to M9 or V3 to V9. Its goals read 0 cells
added, removed, resized and moved, and 39 nets rerouted against the plan's
40.

Figures
-------

========================== ===================== ===================== ==================== ==================== ======================
Figure                     ``partition_signoff_6`` ``partition_signoff_7`` ``engine_signoff_6`` ``engine_signoff_7`` ``engine_eco_signoff_1``
                           (1.4)                 (1.5)                 (1.4)                (1.5 base)           (1.5, ships)
========================== ===================== ===================== ==================== ==================== ======================
setup, SS, every mode (ps) +26.5                 +21.0                 +25.4                +30.7                +30.1
hold, FF, every mode (ps)  +8.5                  +11.3                 +10.1                +12.7                +12.6
power at TT (mW)           14.60                 14.72                 68.58                69.12                69.12
cell area (um²)            2,987.1               3,046.9               1,877.5              1,951.5              1,951.5
placed cells               20,275                20,879                13,084               14,123               14,123
spare cells                none                  220 (11 groups)       none                 160 (8 groups)       160, 23 used
hold buffers               818                   1,146                 671                  1,171                1,171
port skew, SS (ps)         6.5                   4.3                   18.7                 25.7                 25.8
clock slew, TT (ps)        25.3                  25.6                  24.9                 30.2                 30.2
IR drop, VDD               0.317%                0.317%                0.918%               0.926%               0.926%
wire (um)                  131,463               132,368               147,454              152,521              153,110
mutants caught             29 of 30              29 of 30              26 of 30             27 of 30             27 of 30
========================== ===================== ===================== ==================== ==================== ======================

The top's power includes its partitions, each at its own run's figure.
Power rose by 0.12 mW in the partition and by 0.54 mW at the top with its
partitions, from the spare flops on the ungated trees, the added hold
buffers and the new layouts together; the spares were not measured apart.
The ECO adds 0.005 mW to its base. The ECO top's
worst slew at SS is the input of ``spare_1_invx2_0``, on the scan net of
``last_limited`` that runs 86 um from one group to the other: 0.245 ns
against the limit of 0.32 ns.

The setup of the ECO top is 0.6 ps below the base at sign-off. On the flow's
extraction the base's worst setup path moved from the adder into
``sum_i[19]`` (+28.6 ps) to the core reset into
``u_coef_stream.write_pointer[7]`` (+22.8 ps), because the patch loads one
copy of the reset net three times. Both are met.

Mutants
-------

The base bench gained one check (``test=register_reset``, a one-edge port
reset in test mode that cuts a read the core has acknowledged, then a core
reset and a read at the first edge), which kills survivor 19 of the top's
default draw. The ECO's bench adds six tests of ``SATURATED``; no mutant of
either draw falls in the flag's logic.

================================ ============= ============= =============================
Draw                             1.4           1.5           Survivors in 1.5
================================ ============= ============= =============================
engine, default seed             26 of 30      27 of 30      6, 8, 10; control 93
engine, ``--seed 2``             29 of 30      29 of 30      32; control 106
engine_eco, default seed         n/a           27 of 30      6, 8, 10; control 93
engine_eco, ``--seed 2``         n/a           29 of 30      control 106; two proved
                                                             equivalent, one set aside
cluster_partition, default seed  29 of 30      29 of 30      7; control 90, 92, 105
================================ ============= ============= =============================

For each survivor without a test, the reason why no outcome at the
engine's ports differs, worked through the RTL and backed by a differential
run of the mutated and the unmutated engine side by side on the same random
port traffic for 2 million ``clk`` cycles (about 246,000 of them in test
mode, with 526 core and 494 port resets):

* 6 (the reset value of an interpolator's ``interval`` becomes 8): the
  register is read only through ``advanced >>> interval``, ``advanced`` is 0
  until ``step`` is loaded, and the edge that loads ``step`` loads
  ``interval`` too, so both copies hold the same value from the first edge
  at which it matters. No difference in the differential run.
* 8 (``coef_valid`` resets to 1): the partitions take ``stage`` as the
  reset delayed by one edge and ``coef_valid``, whose product is the same
  in both. The point register may load during the reset, but it is read
  only in a cycle whose value was loaded at the same edge. No difference.
* 10 (slot 0's ``staged`` gate takes ``stage_slot == 0`` alone) and 105
  (slot 2's takes every stage): the spine sends stage operations only as an
  unbroken run for slots 0 to 2 followed by an update, so ``staged`` is
  always overwritten before it is read. A partition-level bench could
  reach them, but it would not count at a release. No difference.
* 93 (``reading`` resets to 1 in one copy): the phantom reads after a reset
  raise that copy's ``psum_valid`` alone, and the spine takes the AND of
  all four. A delayed weight write cannot reach a word. With ``test_mode``
  high only ``probe_data`` differs, which the interface leaves undefined in
  test mode.
* 106 (one copy's test enable is ``scan_en`` alone) and 7 (a gate's SE held
  at 0): equal whenever ``test_mode`` is low; with it high only
  ``probe_data``, the partition delays and the memories differ, all
  undefined in test mode (interface, Test).

The differential run is no proof, and it found the interface's row on the
core reset wrong about ``probe_data``, which the RTL keeps after a reset
and the row said was zero. The row now states what the RTL does.

Own checks on the shipped top
-----------------------------

The project's own checks ran on the ECO top with the partition, as
``make signoff`` runs them, on the layouts and parasitics of the three
sign-off runs (flat timing named ``flat_timing_7``):

============================== ==========================================================
Check                          Result
============================== ==========================================================
flat timing, SS and FF         met in all three modes: setup +21.0 ps (func), hold +11.3
                               ps (func), +11.8 ps (shift, capture) at FF
netlist latency                28 cycles on every word, ``LATENCY`` reads 28
IR drop, both levels added     1.24% VDD, 1.03% VSS (limit 3.0%)
SLVT share                     5.27% of the ECO top's cells (limit 32%)
scan shift                     every chain of both routed netlists and the ECO top,
                               the spare flops and the patch's flops included
unknowns after reset           none, base and patched RTL
equivalence                    placed and routed partition, routed base top and routed
                               ECO top against their RTL, each with its negative case
spare cells                    both levels and the ECO top, with the negative case
ECO against its base           39 nets on M1 to M3, no cell, pin or held layer changed
partition abstract             equal to the release 1.2 listing
clock tree                     fails: nine top gated groups 17.1 to 21.2 ps early, top
                               register skew 41.5 ps (``runs/clock_trees_2.rst``)
============================== ==========================================================

Because ``make clock-tree`` fails, ``make signoff`` stops there, and no
release run from a clean clone was made.

What was not checked
--------------------

Sign-off's DRC deck drew 36 of each level's 100 windows, as in earlier
releases, and the router's own check read the whole layout. The SRAM views
are abstract and typical-only, so macro timing and power are estimates.
Survivors 10 and 105 have no test, because only a partition-level bench
could reach them.
