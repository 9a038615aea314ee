Release 1.5
===========

Commit 8e6d2ac was cloned into an empty folder directly under the work
area, beside the lock, with ``build`` linked to a new empty folder, so that
no stage was taken from an earlier build. The release run was ``make
signoff SIGNOFF_ARGS=--release`` at eight threads: it builds both levels
from RTL to GDS, checks the partition's abstract against the listing of the
1.2 abstract, builds the base top and the ECO top, signs the three layouts
off with the release bars (nothing may be open, and the record is
compared), runs the project's own checks on the ECO top and both levels,
and ends with ``make handoff`` and its read-back. Every step ran to the end
and printed its verdict. It ended ``RELEASE PASS`` with exit 0 after 5,564 s
(93 minutes), with all 49 steps passed. Own checks of the working build
shared the machine for its first 40 minutes.

The sign-off verdicts::

    SIGNOFF PASS cluster_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS engine_eco: 31 passed; not applicable: antenna, rebuilt, faults

The lock, the goals and the record passed for each layout, and the ECO
top's frozen check against the routed base::

    PASS  record       17 of 17 items passed
    PASS  record       18 of 18 items passed
    PASS  frozen       19 of 19 items passed
    PASS  goals        9 of 9 items passed
    PASS  record       18 of 18 items passed

The final DEFs of the partition and the base top have the checksums of the
working build that ``partition_signoff_8`` and ``engine_signoff_8`` signed
off (``000d49e06047abc7`` and ``8647e20c85bc5911``, the first 16 digits of
their sha256), and the ECO top's that of ``engine_eco_signoff_2``
(``0b45ce159f937a8b``). ``make handoff`` wrote a ``MANIFEST`` whose first
lines name release 1.5 and commit 8e6d2ac with a clean tree, and the
read-back passed at both levels.

The flat timing of the ECO top with the partition (``flat_timing_8``) met
every mode: setup +20.1 ps at SS (``func``), hold +11.2 ps (``func``) and
+11.8 ps (``shift``, ``capture``) at FF. ``make clock-tree`` passed at SS,
TT and FF with the bars of the plan's section Top clock structure.

The verdict of each step (``build/release/verdicts.txt``)::

    partition                    PASS  3 min
    abstract-unchanged           PASS  1 s
    abstract-unchanged-negative  PASS  1 s
    partition-signoff            PASS  SIGNOFF PASS, 14 min
    engine                       PASS  7 min
    engine-signoff               PASS  SIGNOFF PASS, 17 min
    eco-source                   PASS  0 s
    eco-synth                    PASS  2 s
    eco-taps                     PASS  9 s
    eco-layout                   PASS  12 s
    eco-gds                      PASS  45 s
    eco-picture                  PASS  3 s
    eco-signoff                  PASS  SIGNOFF PASS, 18 min
    flat-timing                  PASS  16 min
    latency-netlist              PASS  7 s
    ir-sum                       PASS  0 s
    bump-sources                 PASS  2 s
    clock-tree                   PASS  31 s
    port-slack                   PASS  11 min
    power-classes                PASS  3 s
    slvt-final                   PASS  3 s
    scan-partition               PASS  3 s
    scan-engine                  PASS  5 s
    scan-final                   PASS  10 s
    xcheck                       PASS  1 s
    bench-sim                    PASS  21 s
    bench-sim-partition          PASS  2 s
    floorplan-partition          PASS  1 s
    floorplan-engine             PASS  1 s
    equiv-partition-final        PASS  24 s
    equiv-engine-final           PASS  9 s
    equiv-copies-negative        PASS  2 s
    spare-cells                  PASS  10 s
    spare-negative               PASS  2 s
    spare-layers-negative        PASS  4 s
    net-names                    PASS  5 s
    net-names-negative           PASS  3 s
    eco-taps-negative            PASS  7 s
    eco-scan                     PASS  8 s
    eco-xcheck                   PASS  1 s
    eco-bench-sim                PASS  22 s
    equiv-eco                    PASS  9 s
    equiv-eco-negative           PASS  36 s
    eco-diff                     PASS  6 s
    eco-diff-negative            PASS  8 s
    spare-eco                    PASS  6 s
    net-names-eco                PASS  1 s
    slvt-eco                     PASS  1 s
    handoff                      PASS  102 s
    summary: 49 steps, 49 PASS, 0 OPEN, 0 FAIL
    RELEASE PASS

What stays open
---------------

``tb/pending`` is empty, so nothing was open at the release. The weaknesses
that the README lists stand: the top's register skew of 25.3 ps lies 0.6 ps
under its bar, the trunk's routes are left to the router, the delay line is
chosen at SS alone, and the ECO patch meets its goal of 40 rerouted nets
with none to spare.
