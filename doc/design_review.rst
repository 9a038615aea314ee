Design review
=============

The plan was reviewed against the statement of work before design work began,
and again later from the plan alone. Each row gives the failing case, its
severity, the fix now in the design, and the test or run that covers it.
Bench runs are named by their plusargs (``test=NAME``) and run on the RTL in
CI and on both netlists in sign-off.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Three 16.72 x 84 um cluster tables do not fit the west half of a 56 um
       spine that is 184 um tall, and would block the west partitions' pins.
     - high
     - A two-column table block in the middle of a 76 um spine, with a west
       logic band along the west pair and an east band along the east pair.
     - The top's trial placement and its picture; the CI floorplan check of
       the top (macro orientation and clearance).
   * - 2
     - A core reset in the cycle before an edge leaves ``coef_tready`` high at
       that edge, so the host counts a beat that the engine drops and every
       later point is shifted.
     - high
     - ``coef_tready`` and ``probe_valid`` are forced low by the raw reset next
       to their flops. After a reset or a framing error, beats are discarded
       through the next ``coef_tlast``, and a point is committed only when
       ``coef_tlast`` is on its last beat.
     - ``test=core_reset`` (a reset at each beat position of a point) and
       ``test=framing``.
   * - 3
     - The core raises the acknowledge, a core reset clears it one cycle
       later, and the short pulse reaches ``reg_clk`` about one time in ten.
     - medium
     - The core reset clears the acknowledge only while the synchronized
       request is low, and the read-data holding register has no reset.
     - ``test=core_reset_register`` (a core reset at each phase of a read
       and a write).
   * - 4
     - At full rate a set switch applied at the frame boundary gives probes 0
       to 14 the old set and probe 15 the new one.
     - medium
     - The set is latched at the probe 0 read and held for the frame.
     - ``test=weight_set`` (the write landing in each cycle of a frame, every
       word checked whole against one set).
   * - 5
     - A weight write to the word that is being read in the same cycle has no
       defined result in the macro.
     - medium
     - The write waits one cycle, so the read returns the old word.
     - ``test=weight_write`` (a write swept over the frame so that it meets
       its read).
   * - 6
     - The kit's macro models merge writes, drive X when idle, and the
       register file's model has the wrong ports, so a delay-1 netlist run
       reads X.
     - medium
     - The project's own models with the LEF's pins, overwrite and mask, named
       as the macros' models for sign-off.
     - Every bench run, on RTL and on both netlists (sign-off ``gatesim``).
   * - 7
     - 0.09 um² a cell leaves too little for logic once scan flops and adders
       are counted, so an 88 um outline is 62% full.
     - medium
     - The outline is derived from the first synthesis: a 94 um square core at
       55.6% with scan flops, taps and feedthrough buffers in.
     - Runs ``partition_synth_1`` and ``partition_place_1``; the CI floorplan
       check (utilization).
   * - 8
     - Two 42 um macros stacked flush with the outer edge take its rows, so the
       257 feedthrough output buffers cannot stand by their pins.
     - medium
     - The delay-line column stands 15 um inside the outer edge, and the pins
       are on M4 and M6.
     - Run ``partition_place_1``; the CI floorplan check (distance from the
       outer edge, pin edges and layers).
   * - 9
     - With ``CLUSTERS`` at 2 the outline falls below the 84 um stack.
     - medium
     - ``CLUSTERS`` stays at 3, and the 94 um core holds the stack with its
       halos.
     - Run ``partition_synth_1`` (the choice of ``CLUSTERS``) and the CI
       floorplan check.
   * - 10
     - Reading "register tree" as ``reg_clk`` makes every table access an
       unsynchronized crossing.
     - medium
     - The tables are clocked by ``clk`` and hang on the spine's flop branch
       of the tree.
     - The early sign-off run of the top in CI, in which every table path is
       timed within ``clk``.
   * - 11
     - An output budget counted from the clock pin would leave
       ``coef_tready`` and ``probe_data`` 250 to 350 ps short.
     - not a fault
     - Port budgets count from the mean clock arrival (``at_mean_arrival``), so
       the common insertion cancels.
     - The sign-off ``sdc`` check in the early runs of both levels in CI.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A write to ``INTERVAL`` inside an interval reinterprets the
       accumulator with the new number of fractional bits, so the coefficient
       jumps.
     - high
     - ``u`` is taken only at priming and at each interval boundary, sent with
       the update operation, and the partition keeps it for the interval.
     - ``test=interval``.
   * - S2
     - An asynchronously asserted synchronizer output reaches the data inputs
       of synchronous-reset flops between edges, so some flops take a
       configuration write that others have dropped.
     - high
     - Two plain flops follow the asynchronous synchronizer, so every
       synchronous reset is asserted and released on an edge. The raw reset
       only forces ``coef_tready`` and ``probe_valid`` low.
     - ``test=core_reset``; the reset paths are timed as ``clk`` paths in the
       early sign-off runs in CI.
   * - S3
     - ``coef_tready`` and the probe word have 443 and 533 ps from the clock
       pin, less than two levels of clock tree, a flop and the repeaters need.
     - medium
     - The budgets count from the mean clock arrival, so the insertion
       cancels (finding 11). The probe word leaves through an output register
       in the east strip at edge 28, and ``coef_tready`` is driven from a
       single flop.
     - The top's trial placement (port paths); the whole sign-off run of the
       top once it exists.
   * - S4
     - After a framing error with an early ``coef_tlast``, discarding through
       the next ``coef_tlast`` also drops the correctly framed point that
       follows. After power-up the first point is dropped.
     - medium
     - An early ``coef_tlast`` itself ends the point, and the next beat starts
       a new one. After a core reset the host sends one flush beat with
       ``coef_tlast``.
     - ``test=framing``.
   * - S5
     - The sample at which the first point applies is not defined, and a
       prefetch just after reset finds the ring empty.
     - medium
     - Priming takes two points once the ring holds them, without flagging an
       underrun. Words before priming are zero, and ``P0`` applies at the
       first sample after priming.
     - ``test=interval`` and ``test=underrun``.

Release 1.2 floorplan review
----------------------------

The top's new floorplan (plan, sections Top outline, Top units and Top pins)
was reviewed from the statement of work, the plan, the bus plan and the kit's
views, by a reviewer who had no part in it. The band widths had been set by
the trial layouts of ``engine_floorplan_1``, so the review came after those
trials and before the layout of ``engine_signoff_4`` was accepted. No finding
changed the layout. The review also worked the die size, the channel limit
and pin window, the pin edges, the scan pins under the bands, every port
budget, the broadcasts, the partial-sum returns, the word assembly, the
configuration bus, the table supplies and the latency, and found that they
hold.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The plan's band areas seemed to leave out the lane and broadcast
       registers that the new fences move into the bands. Counted in, the
       east band beside table 2 is at 68 to 74%, over the plan's 55%.
     - medium
     - The areas were taken from a routed trial that already had the fences.
       The routed top measures 64% beside table 2 and 47% north of the mouth,
       with no overflow or router violation there, so the band was not
       widened. The plan states both figures.
     - Band densities of the routed top in ``engine_floorplan_1``; the global
       route overflow and router violations of ``engine_signoff_4``.
   * - R2
     - With table 0 flipped, table 2's address and enable pins, 36 to 40 um
       across both columns from the stream logic, might still miss setup by
       33 to 63 ps.
     - medium
     - None needed. The routed top meets setup into every table's address
       pins, by 131.7 ps at table 0 and 191.1 ps at table 2, on the router's
       timer with extracted wires.
     - Sign-off's setup check of ``engine_signoff_4`` (+84.2 ps worst).
   * - R3
     - From the M7 pitch of 10.8 um, no VDD M7 strap would lie over the
       4.05 um east strip, which would then be fed through the channel and
       two 0.12 um M5 straps up to 91 um long.
     - not a fault
     - The grid stage closes the M7 pattern at the core's edge with one VDD
       and one VSS strap over the strip (x 247.952 and 248.592 um in the
       routed DEF). The plan's Top grid section says so. The strip's worst
       cell drops 1.79 mV (0.26%) on VDD.
     - Sign-off's ir check of ``engine_signoff_4``, read per cell.
   * - R4
     - No script holds the placed top to its floorplan.
     - low
     - ``make floorplan-engine`` checks the die area, channels, orientations,
       tables in the spine, pin edges and band widths, and runs in ``make
       signoff``.
     - ``make floorplan-engine`` and its negative case.
   * - R5
     - The Top pins table gave ``probe_data`` up to y 192.3 um, the place in
       the 1.1 die.
     - low
     - The table gives 7.82 to 189.65 um, read from the routed top.
     - ``make floorplan-engine`` (pin edges and layers).
   * - R6
     - The plan said that flipped table 0 has its address pins at its south
       end like the others, which have them at their north ends.
     - low
     - Reworded: each table has them at the end that faces the mouth.
     - None needed.
   * - R7
     - The bus plan's station places, flat slack and latency were those of
       release 1.1.
     - low
     - Measured again on the 1.2 top (``make bus-layers``, ``make
       flat-timing``, ``make latency-netlist``).
     - ``flat_timing_4``.

Release 1.3 clock-gating review
-------------------------------

The macro clock gates of release 1.3 were reviewed from the specification
and the changed plan (Memories, Clocks and modes, Scan and clock gating,
Clock trees, Power) by a reviewer who had no part in the change. The review
came before the change was committed. It read the RTL edits in the working
tree and the first trial layout of both levels, which had been built from
them, and ran the bench in both simulators with edge counters on the macro
clocks, short mutant probes and a timing session on the trial partition.
It found no fault in the function. The enables (every one a register or a
decode of registers, worst setup +202.6 ps at SS, hold at least +245 ps),
the skew against the macros' paths at SS and FF, each reset alone and the
first access after it, and a ``WEIGHT`` write that meets the read of its
word were worked through and found to hold, the last also with the
collision hold removed (``weight_write`` then fails) and with a read gate
held open (power only).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Sign-off's power covered the whole workload, of which the first
       14.6 us (64%) are register writes, priming and ring fill with the
       gated macros idle. The trial read 10.7 mW a partition and 51.4 mW for
       the engine, where the sustained output draws about 14 to 15 and 64
       to 72 mW.
     - high
     - Power is taken from the first probe word (14,651.8 ns) to the last
       (22,675.7 ns) in both sign-off configurations, which is stricter.
       The window was read from the workload run with a probe on
       ``probe_valid``.
     - The power check of ``partition_signoff_5`` and ``engine_signoff_5``
       against the goals.
   * - G2
     - The plan's power estimate counted nine clock pins in a partition,
       where there are six, and an eighth of a pin for each table, where the
       workload's interval of two gives 265 table edges in 24,339 cycles.
     - low
     - The plan's Power section takes the rates from the workload.
     - None needed. The measured table class (0.10 mW) matched the count.
   * - G3
     - With an ICGx4 alone driving each macro clock, the pins saw 83 to
       108 ps of slew at SS in the partition (24.9 ps in release 1.2). The
       macros' views ignore clock slew, and sign-off's 60 ps limit counts
       register pins only, so no check saw it.
     - medium
     - A BUFx12f behind each macro gate at both levels drives the pin.
       ``make clock-tree`` gives the largest slew of each group and fails
       when a macro group is above 60 ps.
     - ``make clock-tree`` in ``flat_timing_5`` and its negative case.
   * - G4
     - The top's mutants are caught at 26 of 30, exactly the bar, so one
       mutant on a new gate's enable that the proof cannot settle would
       fail the release.
     - medium
     - None in the design. Every gate mutant drawn was caught, and the four
       survivors are those of release 1.2 (``engine_signoff_2``). The
       testbench is locked, so no test was added. A second draw
       (``--seed 2``) measures the margin.
     - The mutant checks of ``engine_signoff_5`` and the second draw in
       ``flat_timing_5``.
   * - G5
     - In shift and test mode every gate is open, so the scan flops write
       into the macros, and the delay lines, weights and tables are lost
       after a scan test, as in release 1.2.
     - low
     - The interface specification (Test) tells the host to reset the core
       and write every weight and delay again after a scan test.
     - None. Scan shift through the gated macros is covered by ``make
       scan-partition`` and ``make scan-engine``.

Release 1.4 clock and test-mode review
--------------------------------------

The capture mode, the reset behaviour in test mode and the clock trees of
release 1.4 were reviewed from the specification and the changed plan
(sections Clocks and modes, Resets, Scan and clock gating, Timing
constraints and Clock trees, Gated branches) by a reviewer who had no part in
them, before any capture constraint or tree change was committed and before
the first trial layout. The reviewer timed the proposed capture constraints
on the signed-off release 1.3 netlists and parasitics. Every row was fixed in
the plan, the interface specification or the flow before the first trial.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - In capture ``reg_rst_n`` reaches the asynchronous clear of
       ``u_port_reset.release_stage`` through one buffer. Against its own
       clock at FF, removal fails by 21.2 ps on the release 1.3 layout; the
       core synchronizer passes at +73.1 ps.
     - high
     - The flow repairs hold in the capture mode as well as func and shift,
       which pads these removal checks (three buffers cured the 1.3 layout
       in a trial session). No exception is added.
     - Slack in capture at FF in the sign-off of both levels and in the
       flat timing.
   * - C2
     - A capture cycle that pulses both clocks lets ``clk`` registers behind
       the register port (``u_register_file.delay``, ``cfg_data``,
       ``u_request_sync``) take the value that the same ``reg_clk`` edge
       launches, at -156 ps of hold at FF, which pattern generation cannot
       predict. The capture file bounded the crossings as in func without
       saying why that holds.
     - high
     - The tester pulses ``clk`` or ``reg_clk`` in a capture cycle, never
       both (interface, Test; plan, Clocks and modes). The capture file and
       the crossing entries give that rule as their reason.
     - The interface specification's test rules, which bind pattern
       generation. No simulation of the tester is made.
   * - C3
     - ``scan_en`` is held in every mode, so nothing times its tree. The
       plan's figure (20 times the tree's delay) was wrong, and a change of
       ``scan_en`` at a clock edge reaches ``u_coef_broadcast.lane[231]``
       411 ps before that flop's clock at FF.
     - high
     - A window for the tester: ``scan_en`` changes with the clocks
       stopped, at least 1.0 ns after the last edge and 2.0 ns before the
       next. The tree's latest arrival is 1.62 ns at SS (flat, release 1.4
       layout) and the latest clock arrival 0.49 ns.
     - The measurement of the ``scan_en`` tree in the flat clock
       measurement (``make clock-tree``), and the interface's Test table.
   * - C4
     - For a macro the tight check is hold into it (18.9 to 24.4 ps at FF),
       while setup into it keeps 166.8 ps and hold out of it 159 ps. Moving
       a macro clock to the register mean from early (the delay-line SRAM
       at -13.2 ps) costs input hold, and 10 ps either side is the wrong
       target.
     - medium
     - Macro groups aim 10 ps before the ungated mean and are held between
       20 ps before it and 10 ps after it.
     - ``make clock-tree`` (macro groups against their aim) and the hold at
       the macro inputs in the timing reports of both levels.
   * - C5
     - The plan's count of the top's hold buffers did not add up (1,547 of
       2,012), missed the 391 before the tables' inputs, and gave the word
       path's figures loosely.
     - medium
     - The plan gives the traced count by sink, the tables' late clocks as a
       second cause, the word path's figures as measured (parting after the
       second level, 141 and 172 ps unshared, about 16 ps of derate, +35.1 ps
       left) and why buffers of the first estimate stay.
     - The hold-buffer count by sink in the run record of the release 1.4
       layouts.
   * - C6
     - A builder skew limit of 15 ps in the partition asks for 0.8 ps less
       than release 1.3 already had (15.8 ps), while the timer read 28.7 ps
       between registers, so it would not reach the 19.1 ps target.
     - medium
     - Limits of 8 ps in the partition and 15 ps at the top, from the ratio
       of the timer's figure to the builder's in releases 1.2 and 1.3. The
       timer's figure after extraction decides.
     - ``make clock-tree`` (skew among each level's registers at SS).
   * - C7
     - The interface specification did not say what a reset does in test
       mode; its rules of four edges hold only with ``test_mode`` low.
     - medium
     - Rows for both resets in test mode in the interface's Resets table.
     - The testbench's test-mode reset checks.
   * - C8
     - The tester rules that C1 to C3 rest on were written nowhere.
     - high
     - A Test section in the interface specification with the modes, the
       clocks and the timing of inputs, outputs, resets and ``scan_en``.
     - The capture and shift constraints, which time those budgets.
   * - C9
     - The partition's capture file keeps the func budget of ``rst_n`` (15
       to 270 ps), while the top drives it from a 4.5 ns tester input.
     - low
     - The plan says that the func budget is the stricter one and that the
       top times the real path through the partition's views.
     - The capture slack of the top, with the partition's views.
   * - C10
     - The power headroom was read against the partition's goal, while the
       engine's binds first: 4 x 16.0 + 10.06 = 74.06 mW over 72.0, so a
       partition may draw 15.49 mW.
     - low
     - The plan budgets the tree's growth against the engine's goal (about
       200 tree buffers a partition).
     - The power goals in the sign-off of both levels.

The split of the top's wide clock gates, added after the second top trial,
was reviewed the same way on the routed fourth trial, before the release
layout was built.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C11
     - The project's own equivalence check of the routed top gave no answer
       on the split top: 48 copied gates had no partner in the RTL. Sign-off's
       own equivalence and RTL checks passed.
     - high
     - Before the proof, the check of the routed top folds each copied gate
       onto its RTL gate, once a structural comparison has found that the
       copy reaches the same clock, enable and test enable nets through
       buffers alone. The checker's own option for cloned gates gave no
       answer and is not used.
     - ``make equiv-engine-final`` and ``equiv-engine-final-negative``, and
       ``make equiv-copies-negative``, in which one copy takes ``scan_en`` for
       its enable and the fold refuses it.
   * - C12
     - Balanced on the placement estimate, which is 79 ps early at the top,
       the gated groups came up to 13.6 ps off their aims after extraction
       (ten output-register copies, ``gen_table[1]`` at +12.1 ps), so
       ``make clock-tree`` failed.
     - medium
     - The top balances its gated groups again on the global routes, before
       the repairs there.
     - ``make clock-tree`` on the release layout.
   * - C13
     - Grouped by height alone, lane and broadcast-data copies served flops
       on both sides of a table column, up to 44 x 63 um, and drove subtrees
       two levels deep.
     - low
     - Flops are grouped first by band (west of, between and east of the
       table columns), then by height.
     - The split's log in the tree stage and ``make clock-tree``.
   * - C14
     - The split counted the gate's own output among its flops, so a gate of
       exactly 96 flops would be split.
     - low
     - Only the loads are counted. No gate of this design has 96 flops.
     - None beyond reading the script.
   * - C15
     - No check shifted a chain through the routed netlists, which alone
       hold the copies, and the records and review rows that the plan cited
       did not exist yet.
     - low
     - ``make scan-final`` shifts every chain of both routed netlists and
       joins ``make signoff``. The records and rows are written.
     - ``make scan-final``.

Release 1.5 spare-cell and ECO review
-------------------------------------

The spare cells and the saturation flag ECO of release 1.5 (plan, sections
Spare cells and Saturation flag ECO, and the ``SATURATED`` text of the
interface specification) were reviewed from the specification and the plan
by a reviewer who had no part in them, before any spare-cell or ECO script
was committed and before the first trial layout. The reviewer replayed the
release 1.4 placement with a cover of registers, evaluated the 1.4
netlists cell by cell from the kit's Liberty functions, and tried
``dont_touch`` and the equivalence check on small cases. One start of the
partition's placement stage with a draft of the spare script ran before
the review ended and stopped at the script's own error, before any spare
was placed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The router moves neighbours and clock trunks to make way, and
       neither a fixed wire type nor ``dont_touch`` holds them. The clock
       nets of the top run on M4 to M7, so a moved trunk breaks the held
       layers, and lowering the top routing layer on the routed database
       reroutes every net above it. The planned stage could only detect
       this and fail.
     - high
     - The changed nets are routed in a scratch session from the DEF in
       which every other net is special, with its shapes as special wires,
       so that the router cannot move it. Their wiring is then spliced into
       the patched DEF. No held net is rerouted.
     - ``make eco-diff`` (every net, layer by layer, against the base) and
       ``eco-diff-negative``; ``[frozen]`` with ``layers`` and
       ``clock_tree`` in ``engine_eco``.
   * - D2
     - Several copies of the taps (``is_status``, every write strobe,
       some ``limit_i`` and core-reset copies) and some spare flops' scan
       nets are routed on M4 and above. A touched net is routed again in
       full, so its held-layer wires would change.
     - medium
     - The stage takes a tap only from the copies whose base wiring lies on
       M1 to M3, and a spare flop only if its scan net does. The write
       strobe, which has no such copy, is built from ``access`` and
       ``request_write``.
     - The ECO stage, which lists each touched net's base layers and stops
       on one above M3; ``make eco-diff``.
   * - D3
     - The base netlist has no net for ``limit_q``: synthesis merged the
       all-zero test into each bit's multiplexer. The patch and its net
       count were too small.
     - medium
     - The patch builds ``limit_q`` from the net for bits 20 to 15 all one,
       the net for bits 18 to 15 all zero and the QN outputs of bits 19 and
       20. The net goal is derived from the mapped patch.
     - ``make eco-taps``, which fails when a function has no net;
       sign-off's ``frozen`` and its goal on ``nets_rerouted``.
   * - D4
     - A ``dont_touch`` spare cannot be disconnected or connected, and a
       ``dont_touch`` tie net cannot gain or lose a pin.
     - medium
     - The stage clears ``dont_touch`` on each spare that it uses and on
       the tie nets that it edits, and leaves it on every other spare.
     - The ECO stage; ``make spare-eco`` on the ECO top.
   * - D5
     - Registers move after the first placement (up to 68.8 um in the
       partition), so a cover taken there leaves registers beyond the
       distance in the routed layout.
     - medium
     - The groups are inserted after timing-driven placement and repair,
       and each spare flop is spliced into the chain at its nearest flop of
       the same domain.
     - ``make spare-cells``, which measures the distance on both routed
       layouts.
   * - D6
     - Spares in the partition change its tree and timing views, and so
       the top's tree, flat timing, port budgets and integration figures.
       Only the LEF is held.
     - medium
     - Release 1.5 rebuilds both levels in full. The partition's LEF stays
       that of release 1.2, and the sign-offs of both levels, flat timing,
       the port table and the integration figures are made again.
     - ``partition_signoff_7``, ``engine_signoff_7``, ``flat_timing_7``;
       ``make abstract-unchanged``.
   * - D7
     - The core acts on ``rst_n`` only at the third ``clk`` edge after it
       falls, while ``probe_valid`` is forced low at once. A limited word
       at edge 28 just after ``rst_n`` falls sets the flag without a
       ``probe_valid``, and a read served before the reset takes effect
       returns it.
     - medium
     - The interface sets the flag at the edge at which the output
       register takes the word, and states when the core acts on a core
       reset.
     - ``test=saturated_resets`` in the ECO's bench: a limited word taken
       at the first edge after ``rst_n`` falls sets the flag, a read at the
       second edge returns it, and it reads 0 after the reset.
   * - D8
     - As first written, the read path added the flag to the read data
       outside a read, so ``core_rdata[3]`` could change before the port
       took it.
     - low
     - The term is ``access && is_status && saturated_flag``.
     - ``make equiv-eco``.
   * - D9
     - The spares' power was given as leakage alone. The spare flops on the
       ungated tree take about 1.9 uW each in clock power at TT.
     - low
     - The plan gives the clock power (about 40 uW a partition and 30 uW
       at the top), within both goals' margins.
     - Sign-off power of both levels (``partition_signoff_7``,
       ``engine_signoff_7``).
   * - D10
     - With only registers random, the reset tap could be the
       synchronizer's output ahead of the test bypass, which would not
       reset the flag at the first edge in test mode.
     - low
     - Every tap's support holds ``test_mode`` and the reset pins, so the
       reset tap is ``u_core_reset.u_bypass`` or one of its buffers.
     - ``make equiv-eco``.
   * - D11
     - The plan's track figures for a 50 um ECO net were those of M3, M5
       and M7, and the net from ``word_limited`` to the flag is about
       88 um, not 50.
     - low
     - Figures corrected. 88 um on M2 and M3 is about 16 fF against the
       46 fF limit of an x1 cell.
     - The ECO top's sign-off (slew, capacitance).
   * - D12
     - "Every output is left open" contradicts the spare flops' scan
       connections, so a check as described would fail on every flop.
     - low
     - The plan and ``make spare-cells`` treat the flops apart: D on the
       tie, clock, scan enable, scan input and QN connected.
     - ``make spare-cells`` and ``spare-negative``.
   * - D13
     - "Set at an earlier edge" also holds for a flag that was set and
       then cleared, and a ``clk`` edge at the same instant as the
       ``reg_clk`` edge is a simulator's event order, not the device's.
     - low
     - The interface says "is set before that edge" and gives the third
       edge by the synchronizer, or the second for a ``clk`` edge in the
       300 ps window before the ``reg_clk`` edge (Register port timing).
     - ``test=saturated_onset`` and ``saturated_same_cycle`` in the ECO's
       bench, with reads one edge before, at and after the set edge.

Release 1.5 top clock structure review
--------------------------------------

The top clock structure of release 1.5 (plan, sections Top clock structure,
Gated branches, Insertion and skew over both levels and Hold margin at the
partition boundary, with Scan and clock gating, Clocks and modes and Timing
constraints) was reviewed after its scripts had been written and one layout
had been built with them and measured. The review read the trunk,
calibration, tree and global-route scripts against the plan, and took the
placement and routes of every clock cell and net from the final DEF. That
layout was timed again in read-only sessions: the top alone on the
partition's views at SS and FF, and flat with the partition's signed-off
netlist and parasitics at FF in ``func`` and ``shift``, once on the
extraction as written and once with the trunk's cells renamed apart from
their nets. No layout stage was run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Every net made by the trunk and calibration scripts has the name of
       the buffer that drives it (``clk_hub``, ``clk_tap_east_south_1``,
       ``clk_cluster_52``, ``clk_cluster_4_ahead_0``, 184 nets in all). In
       SPEF an internal node such as ``clk_hub:127`` then reads as a pin of
       the cell, and the open timer drops it with the warning STA-1652. A
       flat session on this layout's extraction gives 40,784 of these, and
       sign-off's own timing logs carry them too (``pin clk_strip_south:20
       not found``). Read so, the top's registers have a mean late arrival
       of 343.7 ps at SS against 436.1 ps with the names made distinct
       (436.0 ps on the flow's timer, which resolves them), the partitions'
       pins 89.7 against 165.1 ps, and the partition-pin buffers 10.8
       against 58.0 ps of slew. Sign-off's timing, skew and slew checks and
       ``make flat-timing`` would judge a tree 92 ps shorter than the one
       built.
     - high
     - Fixed. ``trunk_buffer``, ``delay_ahead`` and the gated leaf give
       each new net a name of its own (the cell ``clk_hub`` drives the net
       ``clk_hub_out``), and the table buffers' nets are named apart too.
       The measurement scripts were not made to fail on an unresolved SPEF
       node.
     - ``make net-names`` on both routed levels and the ECO top (no net may
       share a cell's name), seen to fail on the 184 nets of the reviewed
       layout, and ``net-names-negative``; ``make flat-timing``.
   * - E2
     - The plan's bars on the routed top (the copies' registers within
       10 ps of the top's ungated mean, the top's register skew at most
       25.9 ps, no register above 45 ps of slew) are checked nowhere.
       ``scripts/clock_tree.tcl`` fails on gated groups, macro slew and the
       scan enable, but on none of these. The delay line, about 34 ps a
       stage, is set on the placement estimate and kept, while the
       global-route estimate reads the partitions' registers at -15.6 to
       -14.1 ps, outside the window.
       Extraction reads -5.0 ps at SS, so this layout passes, but a
       placement on which the estimates part by a few ps more would pass
       the flow unnoticed.
     - medium
     - Fixed. ``make clock-tree`` now fails, at each corner, when a copy's
       register mean lies more than 10 ps from the top's ungated mean, when
       the top's register skew exceeds 25.9 ps or a copy's 19.1 ps, or when
       a top register sees more than 45 ps of slew. A failing case for
       each joins ``clock-tree-negative``. The delay line is still set on
       the placement estimate alone.
     - ``make clock-tree`` at SS, TT and FF; ``make clock-tree-negative``.
   * - E3
     - The trunk's cells are fixed before the builder runs for ``reg_clk``,
       but their routes are left to the global router with every other
       net, at minimum width and spacing. In this layout the strip's feed
       runs 98.7 um on M6 through the channel between ``u_partition2`` and
       ``u_partition3``, not on M7 over the east pair as the plan says, and
       the hub's net runs 101.9 um on M6 and 101.4 um on M7. About 1.2 mm
       of trunk above the taps can change layer whenever it is routed
       again, while the delay line that balances the partitions against
       the top was sized on the placement estimate and is never sized
       again (E2).
     - medium
     - Not done in this release. The trunk's routes are left to the global
       router, and the plan says so and corrects the strip feed's layer.
       The bars of E2, measured on every routed layout, hold the result.
     - ``make clock-tree``.
   * - E4
     - The slew limit of 45 ps is judged only during the size trials. After
       the last pass on the global routes, ``clk_cluster_79`` (BUFx8, 32
       flops, BUFx12f at 31.2 ps at the tree stage) gives 48.5 ps, and
       extraction reads 45.7 ps at the top's registers at SS. The trunk has
       no limit at all. The root's 114 um reaches the hub with 53.0 ps, the
       hub's 203 um reaches the partition-pin buffers with 58.0 ps, and tap
       ``clk_tap_east_south_1`` (BUFx16f, 15 loads, 65 um) gives 48.8 ps at
       its gates' clock pins, all at SS.
     - low
     - Partly. The registers' slew is a bar of ``make clock-tree`` (E2),
       40.3 ps at SS on the layout that was signed off. The trunk nets and
       gate clock pins have no limit of their own, which stays open.
     - ``make clock-tree`` with the slew bar of E2; sign-off's clock slew
       check.
   * - E5
     - The partitions' registers land within the window at every corner:
       -5.0 ps at SS, -2.6 ps at TT and -2.0 ps at FF (copies' means 399.5
       to 400.2 ps against 404.9 ps at SS, 219.4 to 220.0 against 221.7 ps
       at FF). The delay line of cells and the partition's tree scale alike
       (the paths below the root buffer fall to about 0.56 of their SS
       delay at FF on both sides), so the gap drifts only 3 ps, although
       the line is set at SS alone. The rule itself stops one stage past
       the crossing. Three stages read +1.3 ps on the estimate and four
       -32.2 ps, and the last stage's sizes can only bring that to -7.4 ps
       (BUFx12f), so the result always lies on the early side, by up to
       the last stage's range.
     - low
     - Fixed at SS. The last step compares every size of the last stage,
       with the line as it ends and one stage shorter, and keeps the
       smallest gap. The FF gap is not part of the choice. On the layout
       that was signed off three stages were kept (+1.3 ps on the
       estimate, +0.8 ps flat at SS).
     - ``make clock-tree`` at SS, TT and FF with the bar of E2.
   * - E6
     - The earliest register group, ``u_coef_broadcast.u_lane_gate.u_cell_4``
       (8 flops, ICGx4, BUFx4 leaf, 14.1 um from its tap), reads -7.9 ps at
       the tree stage, -8.4 ps on the global routes, -6.6 ps at SS and
       -2.4 ps at FF. A delay buffer goes ahead only for a group more than
       8 ps early in the third pass, so such a group keeps 2 ps of the
       window for the estimate's error, which reached 5.0 ps on
       ``u_coef_broadcast.u_data_gate.u_cell_1`` (2.0 ps rms over 79
       groups). The latest, ``u_probe_combine.gen_slot[12].u_slot_gate.u_cell``
       (32 flops over 17.3 um, ICGx3, BUFx12f leaf), reads +2.0, +5.9,
       +4.0 and +4.4 ps. Its gate stands 21.3 um from
       ``clk_tap_east_south_1`` and sees 48.7 ps of slew, its leaf is at
       the largest size, and the rule has no step for a late group. Both
       lie in the window, as do the tables (-8.9 to -7.0 ps at SS, aim
       -10 ps).
     - low
     - Partly. The delay buffer now goes ahead at 4 ps early and a leaf
       may take a BUFx16f. The tap load and distance limits were not
       added.
     - ``make clock-tree`` (gated groups at each corner).
   * - E7
     - The 20 spare flops of the top are clocked and scan-connected as the
       plan says: 18 on ungated ``clk`` clusters and 2 on the ``reg_clk``
       tree, whose 80 sinks the builder spreads over 1.8 ps. The
       clustering leaves runs that are too small or too wide. Only a band's
       last short run joins its neighbour, and the strip's taps stand 49 um
       apart, beyond the 40 um reach, so ``clk_cluster_13``, ``_69`` and
       ``_95`` drive two spare flops each and ``clk_cluster_100`` one
       register, with 12 buffers for 7 flops once the buffers ahead are
       counted. The span is bounded along one axis only, and
       ``clk_cluster_26`` (4 registers, 2 spares) spans 47 um, its spares
       18 and 21 um from the leaf. No cluster leaves the window
       (``clk_cluster_26`` +0.7 ps on the global routes). Gate copies of 2
       and 4 flops remain (``u_coef_broadcast.u_data_gate.u_cell_5`` and
       ``u_cell_3``).
     - low
     - Not done. The small and wide runs stay, and the groups' offsets
       are held by the bars of E2.
     - ``make spare-cells``; ``make clock-tree``.
   * - E8
     - A top register and a partition register now share only the root
       buffer. At FF the reconvergence credit on a path across the boundary
       is 2.4 ps, and the derates on the roughly 200 ps of each clock path
       that the two do not share cost about 20 ps. With the names of E1 made
       distinct, flat hold at FF across the boundary is +15.3 ps at worst
       (``scan_in[2]`` into ``u_partition1``, ``func``), +50.9 ps from a
       top register into a copy (``coef_data[105]`` to ``u_inputs.point[9]``
       of ``u_partition3``) and +54.3 ps out of one (``psum_data[4]`` to
       ``u_probe_combine.partial[148]``, ``shift``). The top alone reads
       +58.7 ps on that last path in ``shift``, because the 141.7 ps inside the
       partition's view is not derated. The worst flat hold is +11.2 ps in
       ``func`` and +11.8 ps in ``shift``, both inside the copies.
     - low
     - No fix is needed. Flat timing runs in the release run on the
       layouts that are signed off.
     - ``make flat-timing`` after E1.
   * - E9
     - Scan shift runs through the same tree. Every register gate keeps its
       test enable on each copy, so in ``shift`` the gates pass the clock.
       The flow's shift reports read hold +13.2 ps at FF on
       ``u_probe_output.probe_data[386]`` to ``probe_data[380]``, the same
       path and figure as ``func``, and setup +196.8 ps at SS. Chains hop
       between leaves of different taps (``u_probe_combine.word[329]`` to
       ``gen_slot[10].slot_value[0]``, +13.5 ps with 25.7 ps of
       reconvergence credit), and the scan enable reaches its latest flop
       1,722.6 ps after the port at SS (window 2,000 ps). Chains stay
       within one clock, so no lockup latch is needed.
     - low
     - No fix is needed.
     - Shift timing in sign-off; ``make scan-final``.
   * - E10
     - The gate farthest from its tap is
       ``u_coef_broadcast.u_lane_gate.u_cell_3``, 25.7 um from
       ``clk_tap_west_south_0``. It stands beside the west band's south
       half buffer, and the other tap is 24.3 um away. Its clock arrives at
       358.2 ps late at SS with 32.8 ps of slew, and its group reads +0.6 ps
       at SS and +2.3 ps at FF. Each gate is clocked at its tap, about
       100 ps before the registers, so its enable loses that against a
       register path. The worst enable setup is still +133.6 ps at SS
       (``u_probe_output.u_data_gate.u_cell`` from
       ``u_probe_combine.word_valid``), and the worst enable hold +91.0 ps
       at FF (``u_probe_combine.u_word_gate.u_cell_10``).
     - low
     - No fix is needed.
     - Setup and hold in sign-off.
   * - E11
     - ``clk`` has 191 buffers (102 BUFx12f, 4 BUFx16f, 19 BUFx8, 10 BUFx4,
       4 BUFx6f, 2 BUFx3, 50 BUFx2) and 79 gates, against the builder's 261
       buffers in release 1.5. Of these, 47 BUFx2 (27 delay buffers of
       ungated clusters and 20 ahead) serve only as delay, and 77 of the 103
       leaves are BUFx12f. The plan's 3.9 uW a tree buffer was measured on
       the builder's mix, and this tree's clock power has not been
       measured.
     - low
     - The sign-off power of the top is given in the plan and the run
       record against release 1.5. The tree's own share was not measured
       apart.
     - Sign-off power of ``engine``.
   * - E12
     - The plan does not match the layout in four places. The strip's feed
       runs on M6 in the channel, not on M7 over the east pair. A table's
       buffer is sized from BUFx6f to BUFx16f (``table_clock3409`` is a
       BUFx8), not a BUFx12f. Twenty groups sit three cells below their
       tap, not two. Gated branches still reasons that the placement
       estimate is 79 ps early, while it now reads the tree about 9 ps late
       (445.1 ps late at the tree stage, 436 ps on extraction).
     - low
     - The plan's section Top clock structure is corrected. The older
       text of Gated branches is marked as that of releases 1.3 and 1.4.
     - None (text).

Release 1.6 speed-grade review
------------------------------

The plan's section Speed grade of release 1.6 was reviewed from the
statement of work and the plan by a reviewer who had no part in it. The
section had been written after the release 1.5 layouts were timed again at
800 ps and after one trial build of both levels at 800 ps from the
uncommitted change set (build 1 of ``runs/grade_1.rst``), whose layouts the
review read. The review came before any RTL, constraint or flow change of
the grade was committed. It ran read-only timing sessions on the trial
layouts (each level alone and flat, on the flow's extraction, at SS) and on
release 1.5's signed-off layouts, and read a trial sign-off run of the
partition that was later cleared by the next run. It did not time the top
at FF or TT, the shift and capture modes, or run ``make clock-tree``, whose
script needs the router's pin properties.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The partition's starting utilization misses the specification's
       56% on attempt 1, and nothing fails on it. The CI floorplan check
       on ``cluster_partition/place/place.def`` reads 57.0% (cells
       3,071.9 um², macros 1,966.3 um², core 8,833.6 um²) against 55.9%
       for release 1.5 (cells 2,975.1 um²), and passes both, because
       ``scripts/floorplan_targets.toml`` allows 54 to 60%. Synthesis grew
       from 17,613 cells and 4,474.5 um² to 18,948 cells and 4,573.3 um²,
       so the restructured sums cost about 99 um². Returning to 56% needs
       about 91 um² of it back, nearly the whole growth, while the
       partition's sign-off keeps only +24.9 ps of setup at SS and 215
       endpoints within 50 ps, which leaves the placement repair little to
       size down. The recovery by high effort is unmeasured: the attempt-1
       netlist came from the synthesis script of the change set (its hash
       in ``synth/inputs.sha256`` is that script's), whose default is
       medium effort and one try, and ``SYNTH_EFFORT := effort
       high tries 4`` was added to ``tools/tools.mk`` after it was built.
     - high
     - Synthesis builds both levels at high effort and keeps the smallest of
       four seeds: 4,515.1 um² (eight seeds and the area goal gave no
       less), 56.1% at the floorplan stage and 56.5% placed. The
       specification measures starting utilization after the floorplan
       with scan flops in, which is the floorplan stage's own report, so
       ``make starting-utilization`` now holds that figure to 56% and
       fails. The miss is listed in ``tb/pending``. The CI floorplan check
       keeps the plan's layout rule of 54 to 60% on the placed partition.
     - ``make starting-utilization`` (fails at 56.1%) and
       ``make starting-utilization-negative``; builds 1 and 2 of
       ``runs/grade_1.rst``.
   * - F2
     - The fallback's carry-save pair does not hold the same values as the
       term registers. ``slot_real`` and ``slot_imag`` are 28 bits and the
       slot sum sign-extends each to 29 bits before adding
       (``29'($signed(slot_real[s]))``). A pair (S, C) of 28 bits sums to
       the term only modulo 2^28; sign-extended separately it gives the
       term plus or minus 2^28 (S = 0x7FFFFFF, C = 0x0000002 stands for
       -2^27 + 1 but adds to 2^27 + 1). The cycle behaviour itself holds:
       no register is added and the partial sums still leave 7 edges after
       the input register. The cost is register area and the next stage's
       time. Formed at 29 bits the pair takes 6 x 2 x 29 = 348 flops in
       place of 168, so 180 more scan flops (about 66 um² at 0.3645 um²
       for SDFHx1, about 0.7 points of utilization on top of F1's 57.0%).
       The slot sum then reduces six vectors and the rounding constant
       instead of three, one to two more full-adder levels (40 to 50 ps
       each on attempt 1's paths) against the +45.2 ps that sign-off gives
       the ``u_combiner.sum`` endpoints at SS, so the fallback can move the
       failure one stage on.
     - medium
     - Not needed while attempt 1 meets. If it is taken, the pair is formed
       at the slot sum's 29 bits from the sign-extended aligned terms (or
       carries an explicit sign correction), the extra flops are counted
       against F1's area, and the slot sum's adder is given the time its
       wider reduction needs before the change is made.
     - The engine and partition testbenches with terms at the 28-bit
       limits of both signs; equivalence of the changed combiner to the
       release 1.5 RTL at the partial-sum outputs; sign-off setup at SS of
       the ``u_combiner.sum`` endpoints.
   * - F3
     - The plan's hold bar (at least release 1.5's +11.2 ps at the partition
       and flat, +11.4 ps at the top) is missed at the partition. Attempt
       1's sign-off timing of the partition at FF in ``func`` reads
       +10.4 ps (``g_slot[1].u_fading.faded[13]`` to the scan input of
       ``g_slot[2].u_interpolator.coefficient[11]``), with two endpoints
       below 11.2 ps; the flow's own report reads +11.0 ps on the same
       pair. Release 1.5's worst was +11.2 ps on another scan input
       (``g_slot[2].u_fading.product[69]`` to ``g_slot[2].u_fading.low[19]``).
       Both are flop-to-scan-input hops, whose margin follows the chain's
       stitching order and the repair's 5 ps pad, not the faster adders
       that the plan names. The top reads +12.2 ps in the flow. Flat hold
       at FF of attempt 1 was not measured, because no FF extraction of
       the attempt-1 top exists.
     - medium
     - The bar stays as the statement of work gives it (no lower than
       release 1.5). The partition's hold repair now aims 15 ps past each
       check (12 ps before), since the scan-input hops lost 2 to 3 ps
       between the global routes and extraction (builds 2 and 3 of
       ``runs/grade_1.rst``).
     - Sign-off timing at FF in ``func``, ``shift`` and ``capture`` at both
       levels; ``make flat-timing`` at FF on attempt 1.
   * - F4
     - The stage-budget table is right as arithmetic (800 - 28 - 32 = 740,
       less 10 = 730, / 1.05 = 695, less about 100 = about 595, 135 ps or
       18% less than at 941 ps), but two of its inputs are not what the
       layouts show. Clock to output is put at 85 to 115 ps, while the
       launching SDFHx1 flops of attempt 1's worst partition paths give
       59.6 to 73.8 ps at SS. Local skew is put at 10 ps inside a group,
       but the worst paths run between gated groups: on
       ``g_slot[0].u_interpolator.coefficient[19]`` to
       ``g_slot[0].u_fading.low[52]`` (flow report, SS) the launch clock
       arrives at 276.7 ps and the capture clock at 232.9 ps, 34.4 ps of
       penalty after 9.4 ps of reconvergence credit (20.9 ps on the
       combiner's ``g_slot[2].low[44]`` to ``slot_imag[71]``), and the early derate
       on the unshared capture branch is left out of the table. The table
       has no top column, although the top's stage carries the register
       skew of 29.4 ps in a flat session on the flow's extraction (above
       the 25.9 ps bar). The
       partition's own port budgets at 800 ps are not given either (inputs
       270 ps, partial sums 175 ps, the probe feedthrough 800 - 270 - 55 =
       475 ps, against 616 ps at 941 ps).
     - low
     - The plan's table now takes the layouts' figures: 60 to 75 ps of clock
       to output, up to 35 ps between gated groups at the partition and
       the top's register skew at the top, with the early derate on the
       unshared capture branch, and the partition's port budgets at 800 ps
       beside it.
     - Sign-off setup reports at SS of both levels (launch and capture
       clock arrivals on the worst path of each unit).
   * - F5
     - The plan lists an RTL change for ``u_register_file`` from
       ``smp_valid`` (increment and full test from the counter's own
       register, the port's valid as the last gate before the enable), but
       the change set does not contain it: ``rtl/spine_register_file.sv``
       only gains the saturation flag, and the counter still counts on
       ``sample_dropped && dropped != 16'hffff`` with ``sample_dropped =
       smp_valid && !ready`` in ``rtl/spine_sample_input.sv``. The path
       meets anyway on the new netlist: flat at SS, ``smp_valid`` to
       ``u_register_file.dropped[15]`` has +65.3 ps through 9 cells
       (release 1.5: -56.6 ps at the top, 15 stages). The table address
       (+109.9 ps, 13 cells, against -67.9 ps through 11 buffers) and the
       table enables (+147.9 ps) also meet on the layout's buffering alone,
       so the per-table register copies are not needed.
     - low
     - The plan now records that these ports met on the new netlists without
       an RTL change and without table copies. The dropped counter's
       change was not made.
     - Sign-off setup at SS at the top; the flat session of ``make
       grade-probe`` on the attempt-1 runs.
   * - F6
     - The release 1.5 table cannot be made again by the target that the
       plan names. ``make grade-probe`` takes by default
       ``build/signoff-partition`` and ``build/signoff-engine`` and the
       partition view ``build/cluster_partition/abstract``, which after a
       1.6 build hold attempt 1's runs and its 800 ps view, and
       ``signoff-engine`` is the base top without the flag, not the ECO top
       ``engine_eco_signoff_2`` that the table was timed on. The logs in
       the probe's output do not name the netlists, parasitics or view that
       were read, so the figures (-120.9 ps, 676 and 112 endpoints) cannot
       be traced to their inputs.
     - low
     - The probe writes the files it read into ``units.rpt``, and the plan
       and ``runs/grade_1.rst`` give the release 1.5 runs as the make
       variables of the probe.
     - ``make grade-probe`` with those variables, giving the plan's table.
   * - F7
     - Attempt 1's restructuring removes the failing paths rather than
       moving them, and the boundary and port budgets hold at 800 ps. At
       the partition (sign-off run of attempt 1, SS, ``func``) the worst
       setup is +24.9 ps on the combiner's ``g_slot[2].low[44]`` to
       ``slot_imag[71]`` through 20 cells (release 1.5: -120.9 ps through
       30), +26.6 ps on ``u_fading`` and +34.6 ps on ``u_interpolator``.
       The top alone on the partition's 800 ps view and the flat design
       both read +18.5 ps, on ``u_probe_combine.partial[151]`` to
       ``sum_i[12]`` through 18 cells (release 1.5: -109.4 ps through 26),
       with no failing endpoint, so flat timing adds no unit. Flat at SS
       the ports read: ``coef_tdata`` +49.8 ps, ``coef_tvalid`` and
       ``coef_tlast`` +46.0 ps, ``coef_tready`` +93.8 ps (worst from
       ``rst_n``), core
       ``scan_out`` +56.9 ps and ``scan_in`` +55.7 ps at 400 ps, probe word
       and ``probe_valid`` +102.1 ps, register port above +5 ns. Across the boundary the
       partial-sum returns read +290.5 to +401.2 ps and the broadcasts
       +112.1 to +215.1 ps. The partition alone keeps +342.3 ps on its
       inputs (270 ps budget), +334.9 ps on ``psum_data`` (175 ps) and
       +229.9 ps on the probe feedthrough. These margins rest on the
       flow's extraction at the top: the attempt-1 top has not been signed
       off, and the flow's timer reads ``coef_tdata[7]`` at +29.9 ps and
       ``scan_out[1]`` at +17.7 ps.
     - low
     - No change to the approach. The plan replaces its proposal with these
       figures once the top is signed off, and keeps the carry-save split
       only as the fallback of F2.
     - Sign-off of both attempt-1 levels at SS and FF in every mode;
       ``make flat-timing`` and ``make grade-probe`` on those runs.
   * - F8
     - The plan keeps the top tree "as it is built" and says that ``make
       clock-tree`` holds its bars, but the copies' registers of attempt 1
       lie outside the 10 ps bar. A flat OpenSTA session on the attempt-1
       layouts (the flow's extraction of both levels, SS, midway between
       early and late arrival) reads the spine's 2,773 ``clk`` registers at
       406.4 to 422.8 ps (mean 411.5 ps, skew 16.4 ps, within the 25.9 ps
       bar) and each copy's 2,639 registers at means of 392.7 to 394.2 ps
       (skew 17.3 ps, within 19.1 ps), so the copies run 17.3 to 18.8 ps
       ahead of the spine. The delay line is set on the placement
       estimate from the partition view's latest sink and then kept, and
       the plan's figures for it (261.0 ps, 1.8 ps before the top's) are
       those of release 1.5's partition. At 800 ps these 18 ps come off every broadcast's
       setup (worst +112.1 ps, so it holds) and are added to the hold of
       every partial-sum return at the spine, which is not measured at FF.
       ``make clock-tree`` itself was not run, since
       ``scripts/clock_tree.tcl`` needs the router's pin properties, so the
       split between gated and ungated spine registers is not in these
       figures.
     - medium
     - ``make clock-tree`` is run on the signed-off 1.6 top at SS, TT and FF.
       A copy outside its window fails that check and is listed, and the
       delay line is then set again from the 800 ps partition view.
     - ``make clock-tree`` and ``make clock-tree-negative`` on the
       attempt-1 top; flat hold at FF of the partial-sum returns in ``make
       flat-timing``.
