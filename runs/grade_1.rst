Speed grade of release 1.6, 800 ps
==================================

Release 1.6 runs ``clk`` at 800 ps in ``func``. The constraints of both
levels take the new period, the crossings' and resets' bound of one period
and the core scan ports' half period (400 ps). Port budgets stay in absolute
time. The plan's section Speed grade of release 1.6 gives the stage budget
and the restructuring chosen. This record covers the read-only timing of
release 1.5 at 800 ps and the three builds that followed.

Release 1.5 at 800 ps
---------------------

``make grade-probe GRADE_PERIOD=800`` timed the signed-off layouts of
``partition_signoff_8`` and ``engine_eco_signoff_2`` on their own netlists
and parasitics, with the period and the bounds that derive from it set to
800 ps::

    # level partition, mode func, SS, period 800 ps; worst setup -120.9 ps, 676 failing endpoints
    u_combiner     -120.9   179   30  u_combiner.g_slot[2].low[66]$_DFF_P_/CLK
    u_fading       -105.3   233   25  u_delay_line.bypass[0]$_DFFE_PP_/CLK
    u_interpolator  -78.5   264   23  g_slot[2].u_interpolator.accumulator[0]$_DFF_P_/CLK
    # level top, mode func, SS, period 800 ps; worst setup -109.4 ps, 112 failing endpoints
    u_probe_combine -109.4   71   26  u_probe_combine.partial[168]$_DFF_P_/CLK
    u_table          -67.9    7   16  u_coef_stream.beat_valid$_SDFF_PP0_/CLK
    u_register_file  -56.6    8   15  smp_valid
    u_coef_stream    -26.1   24    4  coef_tdata[37]
    (port)           -13.1    2    5  u_partition0/clk
    # level flat, mode func, SS, period 800 ps; worst setup -120.9 ps, 2819 failing endpoints

The columns are the unit, its worst slack, its failing endpoints and the
cells on its worst path. The worst partition path is a ripple of full-adder
and majority cells through the combiner's term sum, which synthesis had
built narrow because 941 ps left it the time.

Build 1: the constraints at 800 ps
----------------------------------

Both levels were synthesized again against the 800 ps constraints, with
the RTL unchanged but for the saturation flag of release 1.5, which is now
part of it. Synthesis planned the partition's products to 685 to 705 ps
(820 to 840 ps at 941 ps) and met the clock by its estimate at 18,948
cells and 4,573.3 um² (17,613 and 4,474.5 at 941 ps). The top missed it by
20 ps on the path from the core reset synchronizer to ``coef_tready``,
which placement then met.

=============================== ============== ============== ==============
Stage (flow's timer)            Partition      Top            Notes
=============================== ============== ============== ==============
synthesis, estimate             +1             -20            
placement, setup / hold         +17.3 / +19.2  +52.4 / +30.8  ideal clocks
global route, setup / hold      n/a            +8.3 / +12.0   2 tracks over
routed, setup SS / hold FF      +18.4 / +11.0  +17.7 / +12.2  
=============================== ============== ============== ==============

Every unit of the probe met at both levels without an RTL change. A trial
sign-off of the partition passed its slack and corner checks, then stopped
at power, whose window (14,651 to 22,676 ns) lay beyond the end of the
faster run (21,698 ns)::

    ERROR power        0 of 1 items passed, 552 s
            error run: power.to_ns must be a time within the run's 21698 ns, or the name of a FIGURE that the run prints

Two figures fell short of their bars. The partition's starting
utilization (floorplan stage) rose from 55.6% to 56.7%, over the
specification's 56%, and its hold at FF read +11.0 ps against release
1.5's +11.2 ps.

Build 2: area
-------------

Synthesis at high effort kept the smallest of four seeds: 18,415 cells and
4,515.1 um² (4,528.5 at high or max effort with one seed, 4,515.1 with
eight seeds, 4,519.5 with the area goal). The floorplan stage then read
56.1%. The hold repair's margin went from 12 to 13 ps, but the routed
partition read +10.5 ps at FF on a scan link (``u_fading.product[58]`` to
``u_fading.low[45]``, 21 ps of skew), against +12.7 ps on the global
routes.

Build 3: hold
-------------

The margin went to 15 ps. The routed partition read +16.6 ps of setup at
SS and +13.6 ps of hold at FF on the flow's timer. The top built on it
failed by 29.3 ps at SS in ``func``, on the core scan ports only::

    u_partition0/clk (cluster_partition)            166.0
    u_partition0/scan_out[1] (cluster_partition)    513.5   679.5
    ... four buffers ...                                    774.7 v scan_out[1] (out)
    output external delay                          -400.0   745.5
    slack (VIOLATED)                                        -29.3

The partition had placed chain 1's last flop far from its pin, which its
own ``func`` budget of 175 ps for ``scan_out`` allowed, and build 1's
partition had not. The top's budget is 400 ps at its port, and its wire
from a copy's pin to the port takes up to 95 ps.

Build 4: the chain ends
-----------------------

The partition's ``scan_out`` budget in ``func`` (and capture, which copies
it) is now 505 ps, the top's 400 ps and its 95 ps of wire. Synthesis gave
the same netlist. The routed partition reads +11.6 ps of setup at SS and
+12.1 ps of hold at FF on the flow's timer, and the top +17.4 ps of setup
and +8.0 ps of hold at FF in ``func`` (+157.7 and +11.6 ps in shift and
capture). The top's worst hold is a port path, ``coef_tdata[42]`` to
``u_coef_stream.beat_data[42]``, whose register's clock arrives 33.7 ps
after the mean arrival that the port's zero minimum delay counts from. It
read +13.1 ps or more on the global routes, where the repair aims at
14 ps.

Power window
------------

``make power-window`` runs the workload with a probe on ``probe_valid`` at
both periods::

    WINDOW first_ns 14651.8 last_ns 22675.7    (941 ps, release 1.5's window)
    WINDOW first_ns 14647.6 last_ns 21478.8    (800 ps)

The register writes before the first word run on the 10 ns register clock,
so the window starts at the same time, and ends earlier. Sign-off now takes
power from 14,647 to 21,479 ns at both levels.

Sign-off
--------

Build 4 was signed off with ``--record`` from commit 6d4f1dd, the
partition first (``partition_signoff_9``, 16 min 41 s) and then the top
(``engine_signoff_9``)::

    SIGNOFF PASS cluster_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first run of the top, started while the partition's run was still going,
failed two checks: ``levels``, since no partition run had yet judged its
GDS, and ``sdc``, because the sign-off configuration still gave the core
scan ports 470 ps in ``func`` against the constraints' 400 ps::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 7 more: [0, 0.4] ns against the mean clock arrival at SS (min at most 0, max at least 0.47)

The configuration now gives them half of 800 ps, and the partition's
``scan_out`` its 505 ps.

The mutants were caught at 96.7% in the partition (control 90%) and 90% at
the top (control 95%). The partition's survivors 7 (a clock gate's test
enable stuck at 0), 90 and 92 (the fading multiplier's ``second_valid``
stuck at 1) are new draws; the top's 6, 8, 10 and 93 are those of release 1.5.
``partition_signoff_10`` drew the same three survivors.

Mutant 7 holds the SE pin of ``u_inputs.u_config_gate.u_cell`` at 0,
which shows only in scan shift, and the locked bench runs no shift. The
scan check of the partition now carries that fault as a negative case
(``tests/cases/scan_gate_test_enable_cut.sed``). Exactly one SE pin of the
placed netlist changes, and the shift simulation fails on it::

    scan_shift_sim: chain 1 shifts -1 flops (inverting x) with 1388 errors, the stitching has 1319 (inverting 1)
    scan_shift_sim: FAIL

Mutants 90 and 92 hold ``second_valid`` of slot 2's fading multiplier at 1,
or reset it to 1. ``faded`` then loads at every edge instead of one edge
after ``product``, and ``product`` changes only on the edge after the first
stage loads,
so ``faded`` ends up with the value that the design would hold. The only
exception is a reset exactly one edge after ``smp_valid``: ``product``
loads and the design's ``faded`` does not. That reset also clears the
weight store's read state, so the interrupted frame raises no
``psum_valid``, and every later frame loads ``faded`` one edge before the
combiner takes it. ``psum_valid`` and ``psum_data`` while ``psum_valid``
is high are therefore the same, and only ``psum_data`` while
``psum_valid`` is low differs, which the interface specification leaves
undefined and the design also changes freely. A side-by-side simulation
of the RTL and both mutants (random samples, coefficients and
configuration, 400 resets of 1 to 6 cycles, about 18,000 valid partial
sums a run, two-state and four-state) found no difference in
``psum_valid`` or in ``psum_data`` with ``psum_valid`` high, and 2,912
cycles of differing ``psum_data`` with ``psum_valid`` low when the reset
came one edge after a sample. No bench could tell them apart without a
rule on ``psum_data`` while ``psum_valid`` is low, which the design does
not meet either. The simulation was a scratch bench and is not part of the
repository.

Before and after
----------------

================================== ====================== ======================
Figure                             1.5 at 941 ps          1.6 at 800 ps
================================== ====================== ======================
worst setup, partition (sign-off)  +20.1 ps               +15.7 ps
worst hold at FF, partition        +11.2 ps               +11.8 ps
worst setup, top (sign-off)        +31.6 ps               +26.9 ps
worst hold at FF, top              +11.4 ps               +11.9 ps
1.5 layouts timed at 800 ps        partition -120.9 ps,   n/a
                                   top -109.4 ps
cells on the worst combiner path   30                     20 (build 1)
cells after synthesis, partition   17,613, 4,474.5 um²    18,415, 4,515.1 um²
cells after synthesis, top         6,776, 25,141.9 um²    6,738, 25,429.9 um²
starting utilization, partition    55.6%                  56.1%
placed utilization, partition      55.9%                  56.5%
SLVT share, partition / top        15.3% / 4.8%           18.1% / 5.2%
power at TT, partition             14.72 mW               16.28 mW
power at TT, engine                68.98 mW               75.92 mW
hold buffers at the top            441                    527
================================== ====================== ======================

Power rises by 10.6% a partition and 10.1% for the engine, against 17.6%
for the clock, so the energy of a probe word falls. The flat timing, the
clock tree's bars, the port slacks, the IR drop and the netlist latency of
build 4 are in the next section.

Own checks
----------

On the signed-off layouts of build 4:

* ``make flat-timing`` passes. At SS in ``func`` the flat setup is
  +15.7 ps, and hold at FF +11.8 ps in ``func`` and +12.9 ps in ``shift``
  and ``capture`` (release 1.5: +20.1, +11.2 and +11.8 ps).
* ``make ir-sum`` passes: 1.38% on VDD and 1.15% on VSS with both levels
  added (release 1.5: 1.24% and 1.03%).
* ``make power-classes``: the top's own 10.79 mW hold 1.13 mW of clock
  tree, now that the designed tree's ``clk_`` cells count as such, and the
  four partitions 65.14 mW.
* ``make slvt-final``: SLVT is 18.1% of the partition's cells and 5.2% of
  the top's (limit 32%).
* ``make spare-cells``, ``make abstract-unchanged``, ``make
  floorplan-partition``, ``make floorplan-engine``, ``make net-names``,
  the scan checks of both levels and ``make bench-sim-partition`` pass.
* ``make starting-utilization`` fails at 56.1%, as listed.
* ``make clock-tree`` fails at SS. On the sign-off parasitics the top's
  registers spread over 29.9 ps (bar 25.9 ps) and each partition's over
  22.2 ps (bar 19.1 ps). 26 gated groups lie outside their 10 ps window:
  18 at the top 10.1 to 15.3 ps early (the coefficient broadcast's lanes,
  the probe output's data gates and the configuration gates), and in
  each copy ``g_slot[2].u_fading.u_faded_gate`` at +12.2 ps and
  ``u_delay_line.g_tap[2].u_gate`` at +11.3 ps. At TT and FF only
  ``u_coef_broadcast.u_lane_gate.u_cell_15`` is outside (-12.6 and
  -11.6 ps). The copies' registers lie within 3 ps of the top's ungated
  mean at every corner. The three misses are listed in ``tb/pending``.
  The measurement script stops at its first failure, so the figures come
  from a copy of it that reports every bar and fails none, run outside
  the repository.

``make latency-netlist`` (28 edges on both netlists, ``LATENCY`` reads
28), ``make bump-sources`` and ``make equiv-engine-final`` pass. ``make
port-slack`` passes ``func`` at SS and FF (core scan ports +58.2 ps in and
+86.1 ps out at SS), then fails in ``shift`` at SS::

    port_slack: FAIL, no timed path through any copy's scan_out* (out)

A session with the same inputs that reports through
``u_partition0/scan_out[1]`` finds no path in ``shift``, unconstrained
ones included. In this partition both chains end on flops behind the
fading multiplier's clock gate (``scan_out[0]`` is driven from
``g_slot[2].u_fading.product[47]``), where release 1.5's chain 0 ended on
``u_delay_line.index[2]``. The partition alone, under its own ``shift``
constraints and the sign-off netlist, starts no path at that flop either,
unconstrained ones included, which points at its clock being stopped at
the gate by the case analysis of ``shift``. The shift simulation of the
chains passes, so the function holds; the cause in the timing graph was
not proven before this record, and the miss is listed in ``tb/pending``.
If it holds, the shift timing of the links behind that gate is not
checked at either level. Not run on build 4: the bus plan, the hand-off views and
the release run.
