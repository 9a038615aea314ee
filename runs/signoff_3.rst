Sign-off against the outline goals
==================================

The locked limits of both levels gained the outline as a goal on
``die_area_um2``: at most 9,250 um² for ``cluster_partition`` and 55,000 um²
for ``engine``. The frozen design was run whole through sign-off at commit
f3b7d50, partition first, with ``--record`` at both levels
(``make partition-signoff SIGNOFF_ARGS=--record``, then the same for
``engine-signoff``). No layout stage was redone, since no input of the
layout had changed. Both runs pass::

    SIGNOFF PASS cluster_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The goals check passed at both levels (1 of 1 items in the partition, 3 of
3 at the top). Every recorded figure came out equal to the one already in
``runs/signoff.csv``, so the file is unchanged.

========================== ======================= ====================
Figure                     ``partition_signoff_3`` ``engine_signoff_3``
========================== ======================= ====================
die area (um²)             9,244.2 (≤ 9,250)       54,589 (≤ 55,000)
setup, func, SS (ps)       +17.6                   +61.1
hold, FF (ps)              +7.9                    +9.6
port skew, SS (ps)         10.3                    10.8
clock slew (ps)            24.9                    24.9
placed cells               20,328                  13,679
power, TT (mW)             27.1                    125.5
IR drop, VDD               0.55%                   1.68%
mutants caught             96.7%                   86.7%
line and branch coverage   100% / 100%             100% / 100%
========================== ======================= ====================

Sign-off took 11 minutes for the partition and 18 for the top at eight
threads. Nothing was waived, and signoff/pending stays empty.
