Sign-off of release 1.2
=======================

The limits of release 1.2 lower the top's outline goal to 50,000 um². The
partition was rebuilt from its unchanged RTL and flow, and its final DEF
equals that of 1.0 (``make partition-unchanged``). The top was laid out anew
on the floorplan of ``engine_floorplan_1`` (commit d5f36b1) and run whole
through sign-off, partition first.

First run
---------

The first whole run of the top failed three checks::

    ERROR ir     1 of 2 items passed
            error drop/VSS: power.sources: ['M9', 251.25, 6.67] lies on no wire of VSS
    FAIL  goals  fail pending/die_area_um2: nothing fails under the pending row engine:goals:die_area_um2: remove the row
    FAIL  record fail die_area_um2: 49457, recorded as 54589

The feed points under the assumed bump array were still those of the 1.1 die,
and one of them lay beyond the new east edge. ``scripts/bump_sources.py``
wrote them again from the routed DEF: the smaller die has 180 points on each
rail, where 1.1 had 180 on VDD and 240 on VSS. The outline goal now passes,
so its pending row was removed, and the figures were recorded. An ``ir``
run alone with the new points passed (1.701% on VDD, 1.321% on VSS).

Recorded runs
-------------

Both levels were then run whole with ``--record``
(``make partition-signoff SIGNOFF_ARGS=--record``, then the same for
``engine-signoff``), in 6 and 9 minutes at eight threads::

    SIGNOFF PASS cluster_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

These are ``partition_signoff_4`` and ``engine_signoff_4``. The partition's
figures moved only where the bench changed (24,339 bench cycles, 27.08 mW).

================================ ============================== ==================== =======================
Figure                           ``engine_latency_signoff_1``   ``engine_signoff_4`` ``partition_signoff_4``
                                 (release 1.1)                  (release 1.2)
================================ ============================== ==================== =======================
die (um)                         272.484 x 200.340              250.236 x 197.640    96.174 x 96.120
die area (um²)                   54,589 (≤ 55,000)              49,457 (≤ 50,000)    9,244.2 (≤ 9,250)
spine width (um)                 76.086                         53.800               n/a
placed cells                     13,687                         13,554               20,328
cell area (um²)                  1,914.0                        1,904.9              2,994.7
wire length (um)                 147,543                        149,274              134,340
setup, func, SS (ps)             +61.1                          +84.2                +17.6
hold, FF (ps)                    +9.6                           +9.8                 +7.9
flat setup / hold, both levels   +17.6 / +5.3                   +17.6 / +7.9         n/a
                                 (``flat_timing_2``)            (``flat_timing_4``)
setup, shift, SS (ps)            +235.3                         +137.4               +5,717
port skew, SS (ps)               10.8                           13.9                 10.3
clock slew (ps)                  24.9                           31.2                 24.9
power, TT (mW)                   125.5                          125.4                27.1
IR drop, VDD / VSS               1.676% / 1.259%                1.701% / 1.321%      0.554% / 0.552%
router violations                0                              0                    0
mutants caught                   86.7%                          86.7%                96.7%
================================ ============================== ==================== =======================

The 1.1 top is the ECO top that release 1.1 shipped. Its clock tree was
frozen against 1.0, so its port skew and clock slew are those of
``engine_signoff_3``. The top's worst shift path is not a scan path but the register port's
qualified crossing, from ``u_register_port.request_addr[6]`` through the
register file's address decoder to ``u_register_file.delay[7][3]``, which
the 941 ps ``set_max_delay`` of the crossing bounds in every mode. It has
+137.4 ps, against +235.3 ps in 1.1. The same four mutants of the top
survive as in 1.1, with the arguments of ``engine_signoff_2``.

What was not checked
--------------------

Sign-off's DRC deck ran on 104 of the top's 520 windows, which it draws at
random, and 123,858 markers fall in 16 rules that stock blocks also break,
which it does not judge. The router's own check read the whole top with no
violation. The tables' and the partition's SRAM views are typical-only, so
the paths that touch them and their power are estimates. The top's drop is
static, under the assumed bump array and not a package.
