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
