Register-port reset of release 1.6.1
====================================

The register port's request flop was cleared only by the synchronized port
reset, which takes effect at the third ``reg_clk`` edge after ``reg_rst_n``
falls, 20 to 30 ns later. Nothing else kept the flop's request from the core.
A core that left reset in that time (3.2 ns after ``rst_n`` rises at the
minimum hold) performed whatever request the flop held from power-up or from
a scan test, and a request raised at the first two edges of a port reset was
started and performed with no ``reg_ack``.

Fix
---

The request now reaches the register file's synchronizer through one gate on
the raw ``reg_rst_n`` (``rtl/spine_register_port.sv``). A request raised at an
edge with ``reg_rst_n`` low is cleared by the port reset before the
four-edge minimum ends, so it never reaches the core. The pin does not reach
the load enable of the address and data, so a reset edge near a clock edge
cannot split them. In test mode the gate is held open, because there the pin
is an input of ``reg_clk`` in capture and the port reset acts at every edge.
One power-up order remains, and the interface and integration notes state it:
``reg_rst_n`` must be low no later than ``rst_n`` rises.

Synthesis built the gate as one OA21 in front of
``u_register_file.u_request_sync.meta``. Sign-off's crossing check passed with
the synchroniser entry on ``u_register_port.request_raised`` (2 crossings) and
the reset entry on ``reg_rst_n`` (3 crossings). The functional constraints
bound the new path with the asynchronous resets' 800 ps.

Tests
-----

======================================== ============================================ ======================
Test                                     On the port of 528f1b0                       On the mended port
======================================== ============================================ ======================
locked bench ``register_reset`` (four-   fails: DELAY[1] reads 49 after a register-   passes
state simulator, ``make bench-sim``)     port reset, 48 before it (and DELAY[6])
``make xcheck``, power-up order          fails: the core's synchronized request       passes, 20 reads at
                                         unknown at 24 of 1,638 ``clk`` edges after   reset values
                                         the core left reset
``make xcheck``, leftover write          fails: DELAY[0] reads 000003ff               passes
``make xcheck-negative``                 the port's gate removed from a copy of the   as before
                                         RTL must fail both runs above
======================================== ============================================ ======================

In this simulator an ``if`` with an unknown condition takes its else branch,
so an unknown request at power-up changes no register, and the power-up run's
reads alone pass on the old port. The run therefore also counts the edges at
which the core's synchronized request is unknown, and the leftover run starts
from a known raised write of 0x3ff to DELAY[0] in the port (forced at time 0,
with the core's synchronizer cleared). The old-port runs used scratch copies
of the RTL in which ``engine.sv`` leaves out the port's new ``test_mode``
connection, and a copy of the bench with the flop's old name.

All twelve runs of the locked bench pass in the four-state simulator with the
crossing assertions bound, and sign-off's bench and gate-level runs pass.

Layouts
-------

The partition is unchanged, and its layout was rebuilt to the same final DEF
(sha256 prefix fbfb8d4b8ad03bda). ``partition_signoff_11`` passed with the
figures of ``partition_signoff_10``. The top was built three times.

* Build 1 (flow of 528f1b0): ``engine_signoff_13`` passed at +24.2 / +11.0
  ps, but ``make clock-tree`` failed at SS: ``scan_en reaches its latest scan
  flop 2022.1 ps after it changes, above 2000.0 ps``. Placement had buffered
  ``scan_en`` for slew alone, in a run of 25 buffers through the spine's
  flops, with the copies' pins at its end (1,390.5 ps to
  ``u_partition1/scan_en``, then 631.6 ps inside the copy). A buffer for the
  copies' pins alone was removed again by timing-driven placement, so the
  port buffer now drives two fixed buffers, one for the copies and one for
  the spine (7000e54).
* Build 2: ``engine_signoff_14`` passed at +26.0 / +10.5 ps, and ``scan_en``
  reached its last flop at 1,555.7 ps. ``make clock-tree`` failed at SS on
  five gated groups of the coefficient broadcast, 10.0 to 11.3 ps before the
  top's ungated mean (window 10 ps). The global-route calibration had left
  them within 4.5 ps. All five hang on ``clk_tap_west_north_0``, which drives
  their gates alone.
* Build 3 (8078443): a clock trim stage after routing extracts the routed
  top and resizes a leaf, or a tap that feeds gates alone, whose groups lie
  more than 7 ps off the ungated mean, choosing among sizes no wider than the
  cell, and reroutes the nets on it. It resized the tap (BUFx12f to BUFx6f,
  its groups from -9.8 to +3.6 ps on average) and one leaf ahead buffer
  (BUFx6f to BUFx4, -9.2 to -1.2 ps). The incremental route ended with no
  violation. ``engine_signoff_15`` passed, and on its parasitics the five
  groups lie at -0.1 to +2.9 ps.

==================================== ================= ================= ================= =================
Top                                  1.6 (build 9)     Build 1           Build 2           Build 3
==================================== ================= ================= ================= =================
sign-off run                         engine_signoff_12 engine_signoff_13 engine_signoff_14 engine_signoff_15
setup at SS, hold at FF (ps)         +17.0 / +12.3     +24.2 / +11.0     +26.0 / +10.5     +25.2 / +10.6
power at TT (mW)                     76.10             76.03             76.07             76.07
cell area (um²)                      1,905.7           1,884.8           1,888.9           1,888.8
wire length (um)                     148,512           146,469           145,580           145,580
``scan_en`` to its last flop at SS   under 2,000       2,022.1           1,555.7           1,555.7
gated groups outside 10 ps at SS     none              none              5                 none
==================================== ================= ================= ================= =================

The mutant draw of the changed RTL caught 27 of 30 and 19 of 20 (control).
Its survivors 5, 7 and 9 make the changes of the 1.6 draw's 6, 8 and 10 (an
interpolator's ``interval`` reset to 8, ``coef_valid`` reset to 1, slot 0's
stage gate taking its slot match alone), and control 93 is the same, so the
arguments of ``runs/signoff_7.rst`` hold for them.

Own checks of build 3
---------------------

On the layouts of ``partition_signoff_11`` and ``engine_signoff_15``:

* ``make flat-timing`` (``flat_timing_11``) passes. In ``func`` the flat
  setup at SS is +19.4 ps (a partition endpoint, the top's own endpoints
  +32.4 ps) and hold at FF +11.8 ps, and hold at FF is +12.4 ps in
  ``shift`` and ``capture``.
* ``make clock-tree`` passes at SS, TT and FF. At SS the top's register
  skew is 13.1 ps and each copy's 17.5 ps, the largest gated-group offset
  -9.9 ps, and ``scan_en`` reaches its last scan flop 1,555.7 ps after the
  port.
* ``make port-slack`` passes in every mode. ``make ir-sum``: 1.381% on VDD
  and 1.150% on VSS with both levels added. ``make slvt-final``: 18.42% of
  the partition's cells and 7.94% of the top's. ``make power-classes``: the
  top's own 10.88 mW, 1.17 mW of it clock tree, in the engine's 76.07 mW.
* ``make latency-netlist`` (28), ``make bump-sources``, ``make
  equiv-engine-final``, ``make equiv-partition-final``, ``make
  equiv-copies-negative``, the scan checks of both levels, ``make
  spare-cells`` with its negative cases, ``make net-names`` with its
  negative case, both floorplan checks, ``make abstract-unchanged`` with its
  negative case, ``make xcheck``, ``make bench-sim``, ``make
  bench-sim-partition`` and ``make starting-utilization-negative`` pass.
  ``make handoff`` writes and reads back the views.

Figures for the integration notes
---------------------------------

The integration notes take their 1.6.1 figures from the reports of these
runs, in the build of commit 8078443 whose final DEFs the release run
rebuilt (top 44ab6c338b5c8d87, partition fbfb8d4b8ad03bda). The lines
below are copied from those reports.

Drop and currents (sign-off reports of ``partition_signoff_11`` and
``engine_signoff_15``)::

    partition drop/VDD  0.35643 % (at most 1), 2.49 mV at u_weight_store.g_memory[0].u_regfile.u_macro
    partition drop/VSS  0.35486 % (at most 1), 2.48 mV at u_weight_store.g_memory[0].u_regfile.u_macro
    engine drop/VDD     1.0246 % (at most 2), 7.17 mV at u_partition3 (198.061, 47.877)
    engine drop/VSS     0.795 % (at most 2), 5.56 mV at u_partition0 (48.087, 148.869)
    engine macro_power_mw 71.89085048375024
    engine VDD Maximum current : 1.92e-03 A
    engine VSS Maximum current : 1.45e-03 A
    port_skew/func/SS/clk  0.0048129 ns (at most 0.04), mean 0.4212; 0 of 630 port registers over

Clock tree at SS (``make clock-tree``, flat with both levels' sign-off
parasitics; the partition alone on the last line)::

    clock    group                     sinks      min     mean      max     skew     slew
    clk      all                       13366    409.1    419.5    430.4     21.3     44.6
    clk      top registers              2775    415.2    421.2    428.3     13.1     44.1
    clk      u_partition3 registers     2643    410.8    418.1    428.3     17.5     36.4
    clk      partition SRAMs              16    409.1    410.9    413.9      4.8     32.8
    clk      top tables                    3    410.9    411.8    413.6      2.8     44.6
    reg_clk  top registers                78     64.8     65.7     66.4      1.6     26.9
    clk      registers (partition)      2643    274.7    282.0    292.2     17.5     36.4

Port slack in ``func`` (``make port-slack``), setup at SS and hold at FF::

    smp_*       in   25    32.4 / 26.0   smp_valid -> u_register_file.dropped[14]
    coef_*      in   66    34.9 / 11.8   coef_tlast -> u_coef_stream.ready
    coef_*      out   1    83.0 / 83.9   u_core_reset.assert_stage[1] -> coef_tready
    probe_*     out 513    95.0 / 49.7   rst_n -> probe_valid
    reg_*       in   50  4994.8 / 15.2   reg_req -> u_register_port.request_addr[10]
    reg_*       out  33  5272.8 / 62.3   u_register_port.ack_pulse -> reg_ack
    scan_in*    in   11    33.4 / 16.1   scan_in[0] -> u_partition0/u_combiner.g_slot[1].low[84]/SI
    scan_out*   out  11    96.1 / 48.9   u_partition0/g_slot[0].u_interpolator.target[27] -> scan_out[1]
    shift: scan_in* 5132.9 / 17.2, scan_out* 5159.6 / 47.8

Scan shift simulation of the final netlists::

    CHAIN 0 LENGTH 1324 INVERTING 0 ERRORS 0
    CHAIN 1 LENGTH 1319 INVERTING 1 ERRORS 0
    CHAIN 8 LENGTH 1389 INVERTING 1 ERRORS 0
    CHAIN 9 LENGTH 1384 INVERTING 0 ERRORS 0
    CHAIN 10 LENGTH 76 INVERTING 0 ERRORS 0
    SCAN PASS

Hand-off read-back (``make handoff``, manifest of commit 7abf581 with a
clean tree; the read-back's inputs had not changed since the build, so its
reports were kept)::

    engine func_slow: setup WNS 26.3 ps, hold WNS 23.9 ps
    engine func_fast: setup WNS 147.7 ps, hold WNS 10.6 ps
    cluster_partition func_slow: setup WNS 19.4 ps, hold WNS 27.5 ps
    cluster_partition func_fast: setup WNS 168.3 ps, hold WNS 13.6 ps
    handoff_readback: PASS

Spare groups, from the placement logs of both levels::

    spare: 12 groups, 240 cells        (cluster_partition)
    spare: 10 groups, 200 cells        (engine)

What was not checked
--------------------

No gate-level simulation runs the new bench case or the power-up order
beyond sign-off's own gate-level runs. A request that the core's synchronizer
has already taken when ``reg_rst_n`` falls is still performed, which the
interface leaves free. With ``test_mode`` high the gate is open, so a request
held when ``reg_rst_n`` falls can still be taken before the first ``reg_clk``
edge with ``reg_rst_n`` low, if ``clk`` is pulsed first. The clock trim
judges the groups on the router's own extraction, which read the five
groups of build 2 at -9.5 to -10.0 ps where sign-off's parasitics read
-10.0 to -11.3 ps, so it is held to 7 ps and ``make clock-tree`` on
sign-off's parasitics remains the judge.
