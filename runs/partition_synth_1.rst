First partition synthesis
=========================

The first synthesis of ``cluster_partition`` was run on the complete RTL with
the functional constraints, RVT, LVT and SLVT cells at the slow corner,
registers kept as written and scan flops left to the layout. Its cell count
sets ``CLUSTERS``, which the statement of work leaves at 2 or 3 after trial
synthesis, whichever comes nearest the planned 26,000 cells.

=============== ======== ========= ============= ==================== =========
``CLUSTERS``    Cells    Registers Area (um²)    Slack by estimate    Macros
=============== ======== ========= ============= ==================== =========
3 (default)     17,681   2,619     4,478.0       +1 ps                4
2 (trial)       12,140   1,836     3,673.7       +4 ps                4
=============== ======== ========= ============= ==================== =========

The area includes the four SRAMs (1,966.3 um²). ``CLUSTERS`` stays at 3, the
RTL default, because it comes nearer the estimate. After placement the block
holds 19,276 standard cells without taps (2,163 taps and end caps), which is
still 26% under the 26,000 of the statement of work. The difference lies in
the per-cell estimate of the plan, not in missing function.

Flavours in the netlist: 63.8% RVT, 19.6% LVT, 16.6% SLVT. All 2,619 flops
are DFFHQN, so every one has an SDFH twin.

The default build was made with ``make partition-synth``. The trial ran the
synthesis script by hand outside the build tree, with ``CLUSTERS=2`` as a
parameter override. The slack is an estimate of the layout made by
synthesis (wires, clock tree and port buffers). Its log line and the
trial's command are among the log excerpts in the tools folder.

What was not checked: the trial with ``CLUSTERS`` at 2 was synthesized only,
and neither build was proved equivalent to the RTL.
