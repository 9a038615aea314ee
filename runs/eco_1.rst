LATENCY ECO on the routed 1.0 top
=================================

Release 1.1 adds the ``LATENCY`` register (0x0006, reads 28) to the top of
release 1.0 without rebuilding it. The patched RTL, bench, model and netlist
latency bench stand as patches in ``eco/``. ``make eco-synth`` synthesizes
the patched copy with the 1.0 top's script and settings, and
``flow/engine/eco.tcl`` (``make eco-layout``) patches the routed 1.0
database. This record covers the runs from the first stage to the layout
that ``engine_latency_signoff_1`` signed off, at commits 0295229 to 5ffaafe.
Release 1.2 applied the patches to the sources and removed ``eco/`` with
the ECO's scripts and make targets. The files named here stand as they were
at commit 7c4ba8e.

Base layouts
------------

The 1.0 tag was checked out in a fresh clone with an empty build folder,
and ``make partition engine-gds`` at eight threads rebuilt both levels.
Both final DEFs have the sha256 that ``eco/base_1_0.sha256`` holds, which
are those of the working build that ``release_2`` had found byte-identical
to its own::

    3a387bee0fc8ed981653431121380a4506e5579e9ece62512bf4a935c427b2c5  build/cluster_partition/final/final.def
    144c10977645335878064bc20d8b7af54f1446c061767d74b51ef55303e55b66  build/engine/final/final.def

``make base-unchanged`` compares them on every ``make signoff``. Its
negative case puts the ECO top's DEF in place of the 1.0 top's and fails
(``build/engine_latency/final/final.def: FAILED``).

Cone
----

``make eco-cone`` proves the synthesized 1.0 top against the synthesized
patched RTL. The check found them different, with every register paired by
name (2,850 on each side), and listed exactly three points, as
``eco/cone.txt`` expects::

    u_register_file.core_rdata[2]$_DFFE_PP_:data
    u_register_file.core_rdata[3]$_DFFE_PP_:data
    u_register_file.core_rdata[4]$_DFFE_PP_:data

The negative case compares the 1.0 netlist with itself, finds it equal and
fails. The patched synthesis had restructured the read multiplexer (6,771
cells against 6,707), so the patch adds the difference term instead of
copying that cone (plan at 7c4ba8e, Release 1.1 ECO).

Stage runs
----------

The first run stopped before any edit: the filler runs beside the target
were sorted by x before y, so no run was found to be wide enough. With the
sort mended the stage placed all eight cells, but sign-off's structure and
crossings checks could not read the netlist, because each new net had taken
its cell's name::

    ERROR: Cannot add cell `\eco_latency_bit2' because a signal with the same name was already created

The new nets are now named after their cell with ``_out``. That run is the
signed-off layout. It took 8 s, the router's own check found no violation,
and the stage's log reads::

    eco: 8 cells added, 28 fillers removed, 2 fillers added
    eco: 19 existing nets rerouted by the patch: _00715_ ... _00730_ _07275_ _07286_ _07295_

A comparison of the 1.0 and 1.1 DEFs found no component moved or changed,
28 fillers gone, 10 instances new (the 8 cells and 2 fillers), and wiring
changed on the 19 nets above and the 8 new ones only.

The first partial sign-off of the layout (``--only`` the logic and layout
groups and goals) failed two items and decided the goals. The frozen table
listed ``FILLER_*`` under ``except``, which matched no change, since
sign-off leaves filler cells out of its comparison. The goal on
``nets_rerouted`` was 19, and sign-off counted 27, because it counts the new
nets too. The ``except`` entry was dropped, and the goals were set from the
cone: ``cells_added`` 8, ``cells_removed`` 0, ``cells_moved`` 0 and
``nets_rerouted`` 27.

=============================== ============= =============
Figure                          1.0           1.1
=============================== ============= =============
sign-off setup, SS (ps)         +61.1         +61.1
sign-off hold, FF (ps)          +9.6          +9.6
router's func setup, SS (ps)    +58.3         +58.3
router's shift setup, SS (ps)   +248.5        +225.2
placed cells                    13,679        13,687
cell area (um²)                 1,913.2       1,914.0
wire length (um)                147,488       147,543
power, TT workload (mW)         125.53        125.53
=============================== ============= =============

Own checks on the 1.1 top
-------------------------

``make eco-checks`` ran the 1.0 checks with the ECO top's layout, sign-off
run and sources, in folders of their own.

=============================== =============================================
Check                           Result
=============================== =============================================
flat timing, 2 modes x SS, FF   MET in all four; func SS +17.6 / +21.9 ps,
                                func FF +259.7 / +5.3 ps, shift SS
                                +235.3 / +21.9 ps, shift FF +603.1 / +7.9 ps
                                (setup / hold)
netlist latency and register    PASS, 28 cycles measured, and the register
read, both levels' netlists     read 28 before and after a write of all ones
IR sum of both levels           PASS, 2.231% VDD and 1.811% VSS
bump feed points                PASS (configuration equals the layout's)
SLVT share, final layout        PASS, 3.63%
scan shift, final netlists      PASS, 11 chains, 0 data errors
four-state unknowns             PASS
bench in the four-state         PASS, 12 runs
simulator
clock insertion, both levels    PASS at SS, TT and FF
port-group slack                PASS, four sessions
=============================== =============================================

Against ``flat_timing_3`` only two figures moved. The shift mode's worst
setup path now runs from ``request_addr[4]`` through ``eco_latency_bit3``
into ``core_rdata[3]``, under the register crossing's 941 ps maximum delay,
at +235.3 ps against +261.9 ps before. The OR adds 33 ps to it. The
register port's input hold moved from +12.5 ps (``reg_wdata[17]``) to
+12.4 ps (``reg_wdata[4]``), and the mean ``reg_clk`` insertion at SS from
78.0 to 78.1 ps, because the address flops drive one more load each. Every
clock-tree figure at TT and FF, and every other port group, is unchanged.
Hold through the patch is +72.7 ps at FF in the router's timing.

The scan shift of 1.0 runs on the placement netlists, and this one on the
final netlists of both levels, because the patch changed only the final
one.

Bench
-----

The patched bench reads ``LATENCY`` after reset and in mid-traffic
(workload), after a write of all ones (arith), during a 100-edge core reset
(core_reset) and at the first ``reg_clk`` edge after four core resets
(core_reset_register) and after a register-port reset (register_reset).
Each read is compared with the latency that the same run measures. Run on
the unpatched 1.0 RTL it fails in those five runs, as it must::

    ERROR edge 15570: LATENCY read after reset gives 0, the run measures 28 edges
    ERROR edge 16029: LATENCY read in mid-traffic gives 0, the run measures 28 edges
    ERROR edge 20630: LATENCY read during a core reset gives 0, the run measures 28 edges
    ERROR edge 26752: LATENCY read in the first reg_clk cycle after a register-port reset gives 0, the run measures 28 edges

The same bench was then run on the 1.0 netlists by sign-off's gatesim
check, with a copy of ``signoff/engine_latency.toml`` under
``build/eco/negative/`` whose ``files.synth``, ``def`` and ``gds`` name the
1.0 top's (``signoff run build/eco/negative/bench_on_1_0.toml --only
gatesim``). It failed 10 of 24 items: the same five runs on the synthesized
and on the final 1.0 netlist, from every start::

    FAIL  gatesim      14 of 24 items passed, 103 s
            fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL (2 errors), after: ERROR edge 15570: LATENCY read after reset gives 0, the run measures 28 edges

The 1.0 bench's arith run read 0x0006 as an unused address. The patched
bench takes 0x0007 for that test instead. ``make latency-register-negative``
runs the patched netlist bench on the 1.0 netlists, which read
``LATENCY register 0``, and fails.

Not checked
-----------

Sign-off's deck ran on 118 of the top's 588 windows, and no window list
shows whether one covered the patch. The router's own check found no
violation over the whole top. The read during a core reset returns a
constant, so only the acknowledge's timing shows that it waited, which the
bench checks. The netlist bench reads ``LATENCY`` only after its traffic has
stopped. The ECO's cone and layout stages are not in CI, which has no
routed top.
