Release 1.6
===========

Commit c81f1af was cloned into an empty folder directly under the work
area, beside the lock, with ``build`` linked to a new empty folder, so that
no stage was taken from an earlier build. The release run was ``make
signoff SIGNOFF_ARGS=--release`` at eight threads: it builds both levels
from RTL to GDS, checks the partition's abstract against the listing of the
1.2 abstract, signs both layouts off with the release bars (nothing may be
open, and the record is compared), runs the project's own checks and ends
with ``make handoff`` and its read-back. Every step ran to the end and
printed its verdict. It ended ``RELEASE OPEN`` with exit 0 after 5,916 s
(99 minutes): 32 of 33 steps passed, and the one open step is the row of
``tb/pending``. Own checks of the working build shared the machine for
its first 40 minutes.

The sign-off verdicts::

    SIGNOFF PASS cluster_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The goals and the record passed for both layouts::

    PASS  goals        2 of 2 items passed
    PASS  record       17 of 17 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       18 of 18 items passed

The final DEFs of the partition and the top have the checksums of the
working build that ``partition_signoff_10`` and ``engine_signoff_12``
signed off (``fbfb8d4b8ad03bda`` and ``4a7d0772578741a1``, the first 16
digits of their sha256), so every figure of the README's 1.6 column, which
comes from that build, holds for the release. ``make handoff`` wrote a
``MANIFEST`` whose first lines name release 1.6 and commit c81f1af with a
clean tree, and the read-back passed at both levels.

The flat timing (``flat_timing_10`` on the same layouts) met every mode:
setup +17.0 ps at SS and hold +12.3 ps at FF in ``func``, and hold +12.3
ps at FF in ``shift`` and ``capture``. ``make clock-tree`` passed at SS,
TT and FF.

The verdict of each step (``build/release/verdicts.txt``)::

    partition                      PASS  7 min
    abstract-unchanged             PASS  1 s
    abstract-unchanged-negative    PASS  1 s
    partition-signoff              PASS  SIGNOFF PASS, 16 min
    engine                         PASS  12 min
    engine-signoff                 PASS  SIGNOFF PASS, 24 min
    flat-timing                    PASS  22 min
    latency-netlist                PASS  7 s
    ir-sum                         PASS  0 s
    bump-sources                   PASS  2 s
    clock-tree                     PASS  29 s
    port-slack                     PASS  14 min
    power-classes                  PASS  3 s
    slvt-final                     PASS  4 s
    scan-partition                 PASS  4 s
    scan-engine                    PASS  7 s
    scan-final                     PASS  12 s
    xcheck                         PASS  1 s
    bench-sim                      PASS  22 s
    bench-sim-partition            PASS  2 s
    floorplan-partition            PASS  1 s
    starting-utilization           OPEN  listed as starting-utilization/partition, exit 2 after 1 s, log build/release/starting-utilization.log
    starting-utilization-negative  PASS  0 s
    floorplan-engine               PASS  1 s
    equiv-partition-final          PASS  26 s
    equiv-engine-final             PASS  8 s
    equiv-copies-negative          PASS  2 s
    spare-cells                    PASS  10 s
    spare-negative                 PASS  2 s
    spare-layers-negative          PASS  5 s
    net-names                      PASS  5 s
    net-names-negative             PASS  3 s
    handoff                        PASS  115 s
    summary: 33 steps, 32 PASS, 1 OPEN, 0 FAIL
    open: starting-utilization
    RELEASE OPEN

What stays open
---------------

``make starting-utilization`` reads 56.1% at the partition's floorplan
stage against the specification's 56%, which is the row of ``tb/pending``.
The weaknesses that the README lists stand: the trunk's routes are left to
the router and its slew has no limit of its own, the clock's balance rests
on one capacitance scale measured on these layouts, and the delay line is
chosen at SS alone.

The commits after c81f1af change documents and records only, and the tag
``v1.6`` stands on the one that carries this record.
