Release 1.1
===========

Commit 7c4ba8e was cloned into an empty folder directly under the work
area, with ``build`` linked to a new empty folder, so that no stage was
taken from an earlier build and the sign-off lock could be compared. The
release run was ``make signoff SIGNOFF_ARGS=--release``: it builds both
levels of release 1.0 from RTL to GDS, signs each off with ``--release``
(the release bars, under which nothing may be open and the record is
compared), runs the project's own checks over both levels, compares the
1.0 DEFs with their checksums and the ECO's cone with ``eco/cone.txt``,
applies the ECO, signs off the ECO top with ``--release``, runs the own
checks on it, and ends with ``make handoff`` and its read-back. It ended
with exit 0 after 3,185 s (53 minutes) at eight threads, signoff 1.6d::

    SIGNOFF PASS cluster_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS engine_latency: 31 passed; not applicable: antenna, rebuilt, faults

The record checks passed at each level (17, 18 and 18 figures against
``runs/signoff.csv``), and so did the lock at each. The 1.0 configurations
list no frozen table; none of the three lists a rebuilt view or a fault,
the kit has no antenna rules, and the partition has no level below it,
which is why those checks had nothing to judge. The ECO top's frozen check
passed 6 of 6 items against the routed 1.0 DEF, and its goals 7 of 7.

Two earlier release attempts of release 1.1 are not the record. The first
ran in a clone outside the work area, where sign-off found no lock to
compare and marked that check not applicable; it was stopped. The second,
of commit 8e1c276 in a clone under the work area, ended with exit 0 after
6,104 s and gave the three verdict lines above, but its build folder was
lost with the machine before its outputs were compared. This run repeats
it at 7c4ba8e, which adds only a prerequisite to ``make eco-layout``.

Base layouts and cone
---------------------

``make base-unchanged`` checked both 1.0 DEFs built in this run against
``eco/base_1_0.sha256``::

    build/cluster_partition/final/final.def: OK
    build/engine/final/final.def: OK

``make eco-cone`` proved the synthesized 1.0 top against the synthesized
patched RTL, found 3 points different, and the list equalled
``eco/cone.txt``. The ECO stage logged the same edit as in ``eco_1``::

    eco: 8 cells added, 28 fillers removed, 2 fillers added

and the ECO top's DEF has the sha256 ``c291a9b1aaa0...`` of the layout that
``engine_latency_signoff_1`` signed off.

Own checks
----------

=============================== ======================== ========================
Check                           1.0 top                  1.1 top (ECO)
=============================== ======================== ========================
flat timing, func SS            MET, +17.6 / +21.9 ps    MET, +17.6 / +21.9 ps
flat timing, func FF            MET, +259.7 / +5.3 ps    MET, +259.7 / +5.3 ps
flat timing, shift SS           MET, +261.9 / +21.9 ps   MET, +235.3 / +21.9 ps
flat timing, shift FF           MET, +616.9 / +7.9 ps    MET, +603.1 / +7.9 ps
netlist latency                 PASS, 28 cycles          PASS, 28 cycles, and
                                (bound 34)               ``LATENCY`` read 28
                                                         twice
IR sum of both levels           PASS, 2.231% VDD,        PASS, 2.231% VDD,
                                1.811% VSS               1.811% VSS
bump feed points                PASS                     PASS
SLVT share, final layouts       PASS, 14.09% and 3.63%   PASS, 3.63%
scan shift                      PASS, placement          PASS, final netlists,
                                netlists, 2 and 11       11 chains, 0 data
                                chains, 0 data errors    errors
four-state unknowns             PASS                     PASS
bench in the four-state         not run on 1.0 here      PASS, 12 runs
simulator
partition floorplan             PASS, 29 of 29 rules     (partition unchanged)
clock insertion, both levels    PASS, SS, TT and FF      PASS, SS, TT and FF
port-group slack                PASS, four sessions      PASS, four sessions
hand-off read-back              (not shipped in 1.1)     PASS at both levels
=============================== ======================== ========================

Slacks are setup / hold, each the worst over both levels. The 1.1 column
equals ``eco_1`` in every figure, and the 1.0 column equals ``release_2``.
The shift mode's worst setup path runs through ``eco_latency_bit3`` into
``core_rdata[3]`` under the register crossing's 941 ps maximum delay, and
the register port's input hold is +12.4 ps, as ``eco_1`` found. Between
the two tops' port-group reports only the register port's input group
(setup +5,115.8 to +5,115.7 ps, hold +12.5 to +12.4 ps) and two copies in
the partition's ``cfg_*`` group (0.1 and 0.2 ps) moved, and between their
clock-insertion reports only the mean ``reg_clk`` insertion at SS (78.0 to
78.1 ps).

Hand-off
--------

``make handoff`` wrote 22 views and a manifest whose first lines read::

    # release 1.1
    # commit 7c4ba8ef207be45e63237ab2be81acdd6912a06c
    # tree clean

The read-back of each level in one timing session passed. The top's views
(the ECO top) gave setup +49.9 ps and hold +34.8 ps in func at SS, hold
+9.9 ps in func at FF and setup +231.4 ps in shift at SS, the func figures
equal to those of ``handoff_1`` on the 1.0 top. The partition's gave setup
+17.5 ps at SS and hold +7.9 ps at FF, as in ``handoff_1``.

Against the README
------------------

Every figure that the README's status table takes from ``signoff_3``,
``flat_timing_3``, ``eco_1`` and ``engine_latency_signoff_1`` came out the
same in this run: setup +17.6 and +61.1 ps, hold +7.9 and +9.6 ps, flat
+17.6 / +5.3 ps, shift setup +235.3 ps on the 1.1 top, port groups
(samples +137.8 / +18.5, coefficients +103.7 / +17.2, ``coef_tready``
+171.4 / +111.1, probe word +172.2 / +54.2, and on the 1.1 top the
register port +5,115.7 / +5,219.2 setup and +12.4 / +61.4 hold), latency 28, SLVT 14.09% and 3.63%,
IR 2.231% and 1.811%, and power 125.53 mW.

Not checked
-----------

The run was not repeated. The sign-off deck ran on 118 of the top's 588
windows, as sign-off draws them, and nothing shows that one covered the
ECO's patch. The 1.0 bench in the four-state simulator is run by ``make
ci`` and not by ``make signoff``. The hand-off views were timed with the
router's timer only (``handoff_1``).

After this run, commit 977d206 changed only the CI script, so that CI
installs pytest into a virtual environment of its own. CI (``make ci``, 27
steps) passed in a fresh clone of that commit with an empty ``HOME`` in
427 s.

The commit 7c4ba8e is tagged ``v1.1``.
