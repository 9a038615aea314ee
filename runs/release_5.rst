Release 1.3
===========

Commit e639762 was cloned into an empty folder directly under the work
area, beside the lock of release 1.3, with ``build`` linked to a new empty
folder, so that no stage was taken from an earlier build. The release run
was ``make signoff SIGNOFF_ARGS=--release``: it builds both levels from RTL
to GDS, checks the partition's abstract against the listing of the 1.2
abstract, signs each level off with the release bars (nothing may be open,
and the record is compared), runs the project's own checks over both
levels and ends with ``make handoff`` and its read-back. It ended with
exit 0 after 3,472 s (58 minutes) at eight threads. For its first nine
minutes a CI run in another clone shared the machine::

    SIGNOFF PASS cluster_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock, the goals and the record passed at both levels::

    PASS  goals        2 of 2 items passed
    PASS  record       17 of 17 items passed
    figures: ... power_mw=14.61 period_ns=0.941 setup_slack_ns=0.01875 hold_slack_ns=0.006638 ...
    PASS  goals        4 of 4 items passed
    PASS  record       18 of 18 items passed
    figures: ... power_mw=68.502 period_ns=0.941 setup_slack_ns=0.067774 hold_slack_ns=0.003769 ...

The goals include both power goals (16.0 and 72.0 mW) and the top's die
area of 49,457 um² against 50,000. ``tb/pending`` is empty. Neither
configuration lists a frozen table, a rebuilt view or a fault, the kit has
no antenna rules, and the partition has no level below it, which is why
those checks had nothing to judge. The rtl check notes that 942 of the
partition's 8,611 compare points rest on 20,000 random cycles rather than a
proof, as it did for release 1.0 (940 of 8,605). The commit that carries
this record is tagged ``v1.3``. It differs from e639762 only in documents,
records, the tools' log excerpts, the run that ``make port-table`` names
by default and the measurement ``make bus-layers-partition``, none of which
a build stage reads.

Layouts
-------

The abstract check passed on the rebuilt partition, and its negative case
failed as it must::

    PASS  build/cluster_partition/abstract/cluster_partition.lef matches scripts/partition_abstract.txt: 667 pins, 12 obstruction rects
    FAIL  build/abstract-check/pin_moved.lef differs from scripts/partition_abstract.txt in 2 lines

The layouts built here have the final DEF sha256 ``12aca39a08f1...``
(partition) and ``df266c899d88...`` (top). The DEF files of the build that
``partition_signoff_5`` and ``engine_signoff_5`` signed off were not kept,
so the two builds were compared by the record check alone, which found all
17 and 18 recorded figures equal.

Own checks
----------

=============================== ==================================================
Check                           Result
=============================== ==================================================
flat timing, func SS            MET, +18.7 setup / +20.3 hold (ps)
flat timing, func FF            MET, +241.3 / +3.8
flat timing, shift SS           MET, +165.8 / +20.3
flat timing, shift FF           MET, +568.6 / +6.6
netlist latency                 28 cycles, 104 words, ``LATENCY`` read 28
IR sum                          1.236% VDD, 1.029% VSS, limit 3.0%
bump feed points                equal to the configuration's
SLVT share                      16.23% partition, 3.69% top
scan shift                      11 chains, 0 data errors
unknowns after reset            pass
four-state bench                12 runs pass
floorplan                       partition 31 rules, top 38 rules pass
equivalence, routed partition   equivalent
equivalence, routed top         equivalent
clock insertion and port slack  pass, recorded in ``flat_timing_5``
power by class                  14.610 mW partition, 68.502 mW engine
hand-off read-back              pass at both levels, manifest "release 1.3"
=============================== ==================================================

The hand-off read-back timed the partition at +18.8 ps of setup (SS) and
+6.6 ps of hold (FF), and the top at +33.4 ps and +3.8 ps. The top's setup
is read worse than sign-off's +67.8 ps because the read-back takes the
early clock arrival at an output's reference pin (``handoff_1``).

Every figure of the README's status table came out as written.
