Release 1.0
===========

Commit 7c7928d was cloned into an empty folder, with ``build`` linked to a
new empty folder, so that no stage was taken from an earlier build. The
release run was ``make signoff SIGNOFF_ARGS=--release``: it builds both
levels from RTL to GDS, runs each level's whole sign-off with ``--release``
(the release bars, under which nothing may be open and the record is
compared), then the project's own checks and ``make handoff``. It ended
with exit 0 after 57 minutes at eight threads, while a CI run of the same
commit shared the machine for its first nine minutes::

    SIGNOFF PASS cluster_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both record checks passed (17 and 18 figures within 2% of
``runs/signoff.csv``). The configuration lists no frozen table, rebuilt
view or fault, the kit has no antenna rules, and the partition has no level
below it, which is why those checks had nothing to judge.

Own checks
----------

=============================== =============================================
Check                           Result
=============================== =============================================
flat timing, 2 modes x SS, FF   MET in all four; func SS +17.6 / +21.9 ps,
                                func FF +259.7 / +5.3 ps, shift SS
                                +261.9 / +21.9 ps, shift FF +616.9 / +7.9 ps
                                (setup / hold)
netlist latency                 PASS, 28 cycles (bound 34)
IR sum of both levels           PASS
bump feed points                PASS (configuration equals the layout's)
SLVT share, final layouts       PASS, 14.09% and 3.63% (limit 32%)
scan shift, both levels         PASS
four-state unknowns             PASS
partition floorplan             PASS, 29 of 29 rules
clock insertion, both levels    PASS, SS, TT and FF
port-group slack                PASS, four sessions
hand-off read-back              PASS at both levels
=============================== =============================================

Against the working build
-------------------------

Both final DEFs and the partition's timing views came out byte-identical to
those of the working build that ``runs/signoff_3.rst`` signed off. The
clock-tree and port-slack reports are equal to those of ``flat_timing_3``,
so the figures in the README, the plan, the integration notes and the
partition's port budgets stand as written. Of the hand-off views, the
Liberty, LEF, netlist and SDC files have the same sha256 as in the working
build. The SPEF files differ only in their date line, and the GDS files only
in the time stamps of their library and structure records, which a
record-by-record comparison of both GDS files showed.

The run was not repeated, and it timed the hand-off views with the router's
timer only (``runs/handoff_1.rst``). CI (``make ci``, 22 steps) passed in a
fresh clone of the same commit with an empty ``HOME`` in 559 s.

The commit is tagged ``v1.0``.
