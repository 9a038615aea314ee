Release 1.2
===========

Commit 1b2e5fe was cloned into an empty folder directly under the work
area, beside the lock, with ``build`` linked to a new empty folder, so that
no stage was taken from an earlier build. The release run was ``make signoff
SIGNOFF_ARGS=--release``: it builds both levels from RTL to GDS, checks the
partition's final DEF against its checksum, signs each level off with the
release bars (nothing may be open, and the record is compared), runs the
project's own checks over both levels and ends with ``make handoff`` and
its read-back. It ended with exit 0 after 2,029 s (34 minutes) at eight
threads, signoff 1.6d::

    SIGNOFF PASS cluster_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record checks passed at both levels (17 and 18 figures against
``runs/signoff.csv``), as did the lock and the goals, the top's die area of
49,457 um² against 50,000 among them. ``tb/pending`` is empty. Neither
configuration lists a frozen table, a rebuilt view or a fault, the kit has
no antenna rules, and the partition has no level below it, which is why
those checks had nothing to judge. The commit is tagged ``v1.2``.

Layouts
-------

``make partition-unchanged`` found the partition's final DEF equal to the
checksum of releases 1.0 and 1.1::

    build/cluster_partition/final/final.def: OK

The top's final DEF has the sha256 ``dbd217e15e26...`` of the layout that
``engine_signoff_4`` signed off. The top's GDS files of the two builds
differ as files, and a comparison of the two layouts in KLayout found them
identical.

Own checks
----------

=============================== ==================================================
Check                           Result
=============================== ==================================================
flat timing, func SS            MET, +17.6 setup / +21.9 hold (ps)
flat timing, func FF            MET, +260.9 / +7.9
flat timing, shift SS           MET, +168.4 / +21.9
flat timing, shift FF           MET, +571.0 / +7.9
netlist latency                 28 cycles, every word, ``LATENCY`` read 28
IR sum                          2.255% VDD, 1.873% VSS, limit 3.0%
bump feed points                equal to the configuration's
SLVT share                      14.09% partition, 5.11% top
scan shift                      11 chains, 0 data errors
unknowns after reset            pass
four-state bench                12 runs pass
floorplan                       partition 31 rules, top 38 rules pass
equivalence of the routed top   equivalent
clock insertion, port slack     equal to ``flat_timing_4``
hand-off read-back              pass at both levels, manifest "release 1.2"
=============================== ==================================================

Every figure of the README's status table came out as written.

What was not checked
--------------------

Sign-off's DRC deck ran on 36 of the partition's 100 windows and 104 of
the top's 520, drawn at random. The release run was made once.
