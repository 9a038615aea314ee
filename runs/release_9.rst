Release 1.6.1
=============

Commit 9f02296 was cloned into an empty folder directly under the work
area, beside the lock, with ``build`` linked to a new empty folder, so that
no stage was taken from an earlier build. The release run was ``make
signoff SIGNOFF_ARGS=--release`` at eight threads. It ended ``RELEASE
OPEN`` with exit 0 after 5,761 s (96 minutes): 32 of 33 steps passed, and
the one open step is the row of ``tb/pending``. Own checks of the working
build and a CI run shared the machine for about an hour of it.

The sign-off verdicts::

    SIGNOFF PASS cluster_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The goals and the record passed for both layouts::

    PASS  goals        2 of 2 items passed
    PASS  record       17 of 17 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       18 of 18 items passed

The final DEFs of the partition and the top have the checksums of the
working build that ``partition_signoff_11`` and ``engine_signoff_15``
signed off (``fbfb8d4b8ad03bda`` and ``44ab6c338b5c8d87``, the first 16
digits of their sha256), so every figure of the README's 1.6.1 column,
which comes from that build, holds for the release. ``make handoff`` wrote
a ``MANIFEST`` whose first lines name release 1.6.1 and commit 9f02296 with
a clean tree, and the read-back passed at both levels.

The flat timing met every mode: setup +19.4 ps at SS and hold +11.8 ps at
FF in ``func``, and hold +12.4 ps at FF in ``shift`` and ``capture``.
``make clock-tree`` passed at SS, TT and FF, with ``scan_en`` at its last
scan flop 1,555.7 ps after the port at SS and the largest gated-group
offset -9.9 ps.

The verdict of each step (``build/release/verdicts.txt``)::

    partition                      PASS  9 min
    abstract-unchanged             PASS  1 s
    abstract-unchanged-negative    PASS  1 s
    partition-signoff              PASS  SIGNOFF PASS, 17 min
    engine                         PASS  9 min
    engine-signoff                 PASS  SIGNOFF PASS, 19 min
    flat-timing                    PASS  21 min
    latency-netlist                PASS  7 s
    ir-sum                         PASS  1 s
    bump-sources                   PASS  3 s
    clock-tree                     PASS  30 s
    port-slack                     PASS  16 min
    power-classes                  PASS  4 s
    slvt-final                     PASS  4 s
    scan-partition                 PASS  3 s
    scan-engine                    PASS  6 s
    scan-final                     PASS  12 s
    xcheck                         PASS  2 s
    bench-sim                      PASS  24 s
    bench-sim-partition            PASS  2 s
    floorplan-partition            PASS  1 s
    starting-utilization           OPEN  listed as starting-utilization/partition, exit 2 after 1 s, log build/release/starting-utilization.log
    starting-utilization-negative  PASS  1 s
    floorplan-engine               PASS  2 s
    equiv-partition-final          PASS  29 s
    equiv-engine-final             PASS  9 s
    equiv-copies-negative          PASS  2 s
    spare-cells                    PASS  9 s
    spare-negative                 PASS  2 s
    spare-layers-negative          PASS  5 s
    net-names                      PASS  6 s
    net-names-negative             PASS  3 s
    handoff                        PASS  112 s
    summary: 33 steps, 32 PASS, 1 OPEN, 0 FAIL
    open: starting-utilization
    RELEASE OPEN

The one open step fails as listed: the partition's starting utilization
is 56.1% at the floorplan stage against the specification's 56%, as in
release 1.6, because the partition was not changed.
