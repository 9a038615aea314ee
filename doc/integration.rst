Bekasi-CE integration notes
===========================

Bekasi-CE is the fading and probe-combining engine of one base-station port.
It takes one complex 12-bit sample every 16 cycles of a 1.25 GHz core clock
and returns a 512-bit word of 16 complex probe samples for each one. It is
delivered as one hard block, the top level ``engine``, which holds the spine
logic, three cluster-table SRAMs and four copies (``u_partition0`` to
``u_partition3``) of the hardened partition ``cluster_partition``. The ASIC
carries eight copies of ``engine``. The ports and registers are defined in
*Bekasi-CE interface*, and the structure in *Bekasi-CE implementation plan*.

These notes describe release 1.6.1. Unless a run is named, layout figures
are read from the routed top that passed sign-off as ``engine_signoff_15``
(final DEF with the sha256 prefix 44ab6c338b5c8d87). Its four copies carry
the partition layout of ``partition_signoff_11`` (fbfb8d4b8ad03bda). The
slow corner is SS at 0.63 V and 100 C, the typical corner TT at 0.70 V and
25 C, and the fast corner FF at 0.77 V and 0 C, as the kit's Liberty files
give them.

Outline and pins
----------------

The die of ``engine`` is 250.236 by 197.640 um (49,456.6 um², against the
goal of 50,000 um²), and the core is the whole die. All 716 signal pins lie
on the die edge.

==================== ============================================ ====== ======== ==================== ==========================
Group                Ports                                        Edge   Layers   Place on edge (um)   Order
==================== ============================================ ====== ======== ==================== ==========================
core clock           ``clk``                                      south  M7       x 106.32
core reset           ``rst_n``                                    south  M7       x 139.73
samples              ``smp_valid``, ``smp_data[23:0]``            west   M4, M6   y 98.51 to 100.81    free
coefficient stream   ``coef_tvalid``, ``coef_tdata[63:0]``,       west   M4, M6   y 96.64 to 101.20    free
                     ``coef_tlast``, ``coef_tready``
probe word           ``probe_data[511:0]``, ``probe_valid``       east   M6       y 7.82 to 189.65     bit order, south to north
register port        ``reg_clk``, ``reg_rst_n``, ``reg_req``,     north  M5, M7   x 123.02 to 131.58   free
                     ``reg_write``, ``reg_addr[15:0]``,
                     ``reg_wdata[31:0]``, ``reg_ack``,
                     ``reg_rdata[31:0]``
test controls        ``scan_en``, ``test_mode``                   south  M5, M7   x 112.43 to 112.46
scan                 ``scan_in[10:0]``, ``scan_out[10:0]``        south  M5, M7   x 96.68 to 149.46    free
==================== ============================================ ====== ======== ==================== ==========================

Two groups have pins outside these ranges. The reserved bits of the write
data, ``reg_wdata[15:10]`` and ``reg_wdata[31:26]``, stand at x 149.63 to
149.97 on the north edge. No register reads them, and they may be tied low.
``scan_out[9]`` leaves at x 247.38 on the south edge, below the east strip
where chain 9 ends.

The scan pins of each partition's chains stand under the band that faces
it: ``scan_in[3:0]`` and ``scan_out[3:0]`` (the west pair) at x 96.68 to
96.88 um, and ``scan_in[7:4]`` and ``scan_out[7:4]`` (the east pair) at
x 149.26 to 149.46 um. The spine's chains enter and leave between them, at
x 104.32 to 139.66 um.

The probe word leaves in line with the feedthroughs of the east pair. Bits
256 to 511 run south to north from y 7.824 to 87.952 um, level with the
``probe_out`` pins of ``u_partition3``, and bits 0 to 255 from y 109.200 to
189.328 um, level with those of ``u_partition2``. ``probe_valid`` follows
at y 189.648 um. The pins are 0.314 um apart on average, on the M6 tracks.

In the groups marked free, the pin placer chose the order that shortens the
wires inside, so the bits are not in sequence. The clock-tree stage also
moves every pin that lies within two tracks of a supply strap of its layer
along its edge. Of the 512 ``probe_data`` pins, 442 stand level with their
``probe_out`` pin and 70 lie 0.06 to 0.38 um from it. The moves depend on
the placement, so pin positions must be taken from the abstract LEF of the
delivered build, not from this table.

Partitions
~~~~~~~~~~

The four copies of the partition are placed inside ``engine`` and need
nothing from integration. The partition is 96.174 by 96.120 um
(``partition_signoff_11``).

================ ================= ============
Instance         Origin (um)       Orientation
================ ================= ============
``u_partition0`` 0, 101.376        MY
``u_partition1`` 0, 0              MY
``u_partition2`` 149.974, 101.376  R0
``u_partition3`` 149.974, 0        R0
================ ================= ============

The north and south copies of each pair stand 5.256 um apart. In R0 the
partition's interface pins lie on M4 along the middle of its west edge
(y 32.41 to 61.69 um), and its feedthrough pins on M6, 257 on each of the
west and east edges from y 7.824 to 88.272 um. Its supply pins are M6
straps of 0.288 um at a 5.4 um pitch, and its abstract blocks M1 to M6 over
the whole outline. *Bekasi-CE bus plan* describes the buses that join the
copies to the spine.

Routing layers
--------------

===================== ============= ====================
Level                 Signal layers Supply layers
===================== ============= ====================
``engine``            M1 to M7      M1, M2, M5 to M9
``cluster_partition`` M1 to M6      M1, M2, M5, M6
===================== ============= ====================

The top routes its signals on M2 to M7 with pin access on M1, and crosses
the partitions on M7 alone. M8 and M9 carry no signal wire. They hold a
supply mesh over the whole die that takes 60% of each layer, and M7 holds
straps between the top's wires. Integration can therefore route nothing
across ``engine``. Chip wires run around the outline, and the only
connection from above is that of the supply to the M9 straps.

Power
-----

``engine`` has one supply pair, VDD and VSS, in a single domain. Its supply
pins are the M9 straps, which run the full height of the die.

===== =========== ========== ========== =========== =====================================
Layer Direction   Width (um) Pitch (um) Offset (um) Use
===== =========== ========== ========== =========== =====================================
M7    vertical    0.544      10.8       2.7         joins the partitions' M6 pins to M8
M8    horizontal  1.5        5.0        1.25        mesh
M9    vertical    1.5        5.0        1.25        mesh and supply pins
===== =========== ========== ========== =========== =====================================

The pitch is that of one rail. On M8 and M9 the VDD and VSS straps stand
1.0 um apart, so their centres alternate every 2.5 um. On M9 the VSS straps
are centred at x = 1.25 + 5k um (50 straps) and the VDD straps at
x = 3.75 + 5k um (50 straps). The values are those of the grid script of
``engine``, and the pins of the final layout agree with them.

Assumed bump array
~~~~~~~~~~~~~~~~~~

The top's drop was signed off with its supply fed under an assumed bump
array, whose feed points ``scripts/bump_sources.py`` writes into the
sign-off configuration of ``engine``. Each rail's bumps stand on a square
grid of 50 um centred on the die, the VDD grid 12.5 um south-west of the
centre and the VSS grid 12.5 um north-east of it, so the two grids are half
a pitch apart.
Each bump has a 16 um square pad that joins the M9 straps of its rail under
it, and the analysis holds the supply ideal at three points along each of
those straps.

===== ===== ========================== ========================== ============== ===========
Rail  Bumps Centres x (um)             Centres y (um)             Straps per pad Feed points
===== ===== ========================== ========================== ============== ===========
VDD   20    12.62 to 212.62, step 50   36.32 to 186.32, step 50   3              180
VSS   20    37.62 to 237.62, step 50   11.32 to 161.32, step 50   3              180
===== ===== ========================== ========================== ============== ===========

A real package stays within the signed-off drop when it gives each rail
bumps no more than 50 um apart in both directions over the whole outline,
each with a pad of at least 16 um on the M9 straps. The analysis holds the
pads at the ideal supply, so the drop in the package, the bumps and the
chip's distribution above M9 must be counted outside the specification's
3%. At a 5 um pitch a 16 um pad covers at least three straps of its rail
wherever it lands, but the drop was analyzed only at the phase of the array
given above. The worst node lies near the centre of a partition, of
``u_partition3`` on VDD and of ``u_partition0`` on VSS
(``engine_signoff_15``). An array that is sparser or placed differently must
be analyzed again. ``scripts/bump_sources.py`` takes the bump pitch and the
pad size as options, and its output replaces the power sources in the
sign-off configuration.

Current and drop
~~~~~~~~~~~~~~~~

Power is that of the sustained workload (one sample every 16 cycles) at the
typical corner, taken over the part of the testbench's workload in which
probe words leave (14,647.6 to 21,478.8 ns at 800 ps), and the drop
analysis holds the supply at 0.70 V. The rail current is the power over
0.70 V. The row of ``engine`` includes its four partitions.

===================== ========== ============ ========== ================= ================= =========================
Level                 Power (mW) Rail current Drop limit VDD drop          VSS drop          Run
                                 (mA)
===================== ========== ============ ========== ================= ================= =========================
``cluster_partition`` 16.30      23.3         1.0%       0.356% (2.49 mV)  0.355% (2.48 mV)  ``partition_signoff_11``
``engine``            76.07      108.7        2.0%       1.025% (7.17 mV)  0.795% (5.56 mV)  ``engine_signoff_15``
both levels added                             3.0%       1.381%            1.150%            ``flat_timing_11``
===================== ========== ============ ========== ================= ================= =========================

The 3% limit of the specification is shared as 1.0% inside the partition and
2.0% for the top, because the drops of the two levels add. The top counts
each partition with the power of the partition's sign-off run, and
71.89 mW of the 76.07 mW is drawn in the partitions and the tables. Spread
over the 20 bumps of each rail, the current is about 5.4 mA a bump. The
largest current in one branch of the grid of ``engine`` is 1.92 mA on VDD
and 1.45 mA on VSS. These figures are from ``engine_signoff_15``, and the
sum of both levels from ``make ir-sum`` on the two sign-off runs, recorded
in ``flat_timing_11``.

For the chip's power budget, each ``engine`` draws 76.1 mW at TT on this
workload, of which each partition draws 16.3 mW and the top's own logic
and tables 10.9 mW. The figure includes 6.0 mW a level that the
specification assumes for the SRAMs (2 mW for each 256-word macro and
1 mW for each 128-word macro), because the kit's SRAM views are abstract
and typical-only. Those views charge each clock edge of a macro the same
energy whatever its enables, so the power rests on which edges reach the
macros, and a memory whose power follows its enables would change these
figures (section Estimates).

Gated macro clocks
~~~~~~~~~~~~~~~~~~

Every SRAM clock pin is gated in its wrapper by the kit's clock gate,
enabled by the macro's own access enable for that pin and cycle: the delay
line's ``clk`` in each partition, the weight store's ``rclk`` and ``wclk``,
and the three tables' ``clk`` at the top, six gates in each partition and
three at the top. Each gate drives a buffer beside the macro's clock pin,
and their sizes differ from macro to macro (ICGx1 to ICGx4 and BUFx8 to
BUFx16f in the final netlists). Each gate's test enable is ``test_mode`` or
``scan_en``, so every macro clock runs in shift and in test mode.
Integration sees no new port and no new clock, and the gated clocks are
measured as groups of their own below. A macro's read data is used only in
the cycle that the plan states, and nothing relies on what a macro's
outputs do while its clock is stopped.

Clocks
------

=========== ================ ====== ======== =================== =================
Clock       Port             Mode   Period   Setup uncertainty   Hold uncertainty
=========== ================ ====== ======== =================== =================
``clk``     south, M7        func   800 ps   28 ps               8 ps
``clk``     south, M7        shift  10 ns    28 ps               8 ps
``clk``     south, M7        capt.  10 ns    28 ps               8 ps
``reg_clk`` north, M5        all    10 ns    28 ps               8 ps
=========== ================ ====== ======== =================== =================

``clk`` runs at 1.25 GHz and ``reg_clk`` at 100 MHz, and the two are
asynchronous. All paths between them pass the register port's
synchronizers or its held data, and are bounded to one core period with no
hold check, so integration need not relate their phases. Timing takes 5% of
on-chip variation on cells and nets, early and late, and 10% on the SRAMs'
own delays. Setup is signed off at the slow corner and hold at the slow and
fast corners. The chip must keep the jitter of each clock at its pin within
these uncertainties.

Insertion delay
~~~~~~~~~~~~~~~

The top's clock tree is built to a designed structure (*Bekasi-CE
implementation plan*, Top clock structure), whose insertion the chip's tree
can rely on. Insertion delay is the arrival of the rising edge at each
sink's clock pin, counted from the clock port and taken midway between the
early and late arrivals. The figures come from the clock-tree measurement
of both levels' final netlists, linked flat with the parasitics of
``engine_signoff_15`` and ``partition_signoff_11`` (``make clock-tree``). A
change of the top's placement keeps the structure, and the measurement
holds every routed layout to the bars below. Each entry gives the mean and,
in brackets, the least and greatest arrival, in ps.

============================= ======= ======================== ======================== ========================
Sinks                         Count   Slow                     Typical                  Fast
============================= ======= ======================== ======================== ========================
``clk``, top registers        2,775   421.2 (415.2 to 428.3)   299.9 (293.7 to 305.1)   230.9 (224.2 to 235.7)
``clk``, top ungated          567     420.3                    299.1                    230.0
registers (designed
insertion)
``clk``, each copy's          2,643   418.1 to 420.2 (410.8    297.7 to 299.6 (291.1    229.4 to 231.2 (223.3
registers                             to 430.4)                to 305.3)                to 235.4)
``clk``, partition SRAMs      16      410.9 (409.1 to 413.9)   291.7 (289.5 to 294.4)   224.4 (221.9 to 227.1)
``clk``, cluster tables       3       411.8 (410.9 to 413.6)   290.5 (289.7 to 291.9)   221.5 (220.8 to 222.7)
``reg_clk``, top registers    78      65.7 (64.8 to 66.4)      46.0 (45.2 to 46.6)      35.2 (34.4 to 35.9)
============================= ======= ======================== ======================== ========================

The designed insertion is the mean of the top's ungated registers, within
10 ps at each corner, which is the window of every gated group and of the
copies' registers. Measured alone from its ``clk`` pin, the partition
reaches its registers at 282.0 ps (slow), 195.4 ps (typical) and 146.7 ps
(fast), so the tree of ``engine`` reaches the copies' ``clk`` pins about
137, 103 and 84 ps after the ``clk`` port. The gated SRAM clocks of the
partitions arrive about 8 ps before the copies' registers, and the gated
tables about 9 ps before the top's registers. The largest slew at a gated
macro clock pin is 44.6 ps at the slow corner, at a cluster table.

The port budgets below count from the mean clock arrival at the registers
of ``engine``. The chip's clock tree must therefore deliver ``clk`` to the
neighbours' registers about 421 ps (slow), 300 ps (typical) and 231 ps
(fast) after it reaches the ``clk`` pin of ``engine``, and ``reg_clk`` 66,
46 and 35 ps after its pin. The port registers lie within 4.8 ps of that
mean at the slow corner (``engine_signoff_15``), against the 40 ps that
sign-off allows. A chip tree balanced for the designed insertion of
release 1.6 (410.9 ps at SS) must deliver ``clk`` 9.4 ps earlier at SS, and
one balanced for that of release 1.5 (401.5 ps) 18.8 ps earlier.

Spare cells and metal-only changes
----------------------------------

Both levels carry groups of 20 spare cells: two scan flops, three
inverters, a buffer and 12 gates (NAND2, NOR2, AND3, OR3, AO21, OA21, AO22,
XOR2), with a tie-low and a tie-high cell. The partition holds 12 groups
and the top 10, placed so that every register lies within 30 um
(partition) or 50 um (top) of a spare (*Bekasi-CE implementation plan*,
Spare cells). Every gate input is tied low and every gate output open. The
spare flops are clocked from the ungated tree and sit in the scan chains,
so they count in the chain lengths, the scan patterns and the clock skew.
They hold 0 after one clock edge in functional mode.

A later fix can reconnect these cells in M1 to M3 alone. No spare is in use
in release 1.6.1, and every spare net of both levels, ties and scan links
alike, lies on M1 to M3 (``make spare-cells``, ``release_9``).

Resets
------

============= ====== =========== =============== ==========================================
Reset         Port   Clock       Held low for    First edge that takes a transfer
============= ====== =========== =============== ==========================================
``rst_n``     south  ``clk``     4 rising edges  the fifth ``clk`` edge after it rises
``reg_rst_n`` north  ``reg_clk`` 4 rising edges  the fifth ``reg_clk`` edge after it rises
============= ====== =========== =============== ==========================================

Both resets are active low and can be asserted at any time, with no timing
relation to a clock. Each is released through a synchronizer of four flops
in its clock domain, so its release can also come at any time. At power-up
the two resets must keep the order that *Bekasi-CE interface* gives in
Resets, so that the core takes no request that the register port held from
power-up. The minimum of four rising edges holds for ``reg_rst_n`` as for
``rst_n``, so each clock must run while its reset is held low.

While ``rst_n`` is low, ``coef_tready`` and ``probe_valid`` are held low.
The paths from ``rst_n`` to these two outputs are bounded so that a
receiver held to the port budgets sees both low at any edge that comes one
core period or more after ``rst_n`` falls. After every core reset the host
must send one flush beat with ``coef_tlast`` high before the first
coefficient point, because the stream discards beats up to and including the
first ``coef_tlast``. *Bekasi-CE interface* gives, in Resets, what becomes
of samples and register transfers from the moment ``rst_n`` falls, and in
Coefficient stream and tables, the one case in which the flush beat counts
as a framing error.

When ``reg_rst_n`` falls, ``reg_ack`` falls through one gate on an untimed
path, so it can change at any point of the ``reg_clk`` cycle. The transfer
in progress is abandoned, and the core keeps running with its
configuration. From the same moment a second gate keeps the port's request
from the core, so a request raised while ``reg_rst_n`` is low is never
performed. With ``test_mode`` high that gate is open, and the port's reset
takes effect at the first ``reg_clk`` edge with ``reg_rst_n`` low. The
outcome of a register-port reset is given in *Bekasi-CE interface*, Resets,
too.

Test
----

The block has full scan with 11 chains, each from ``scan_in[k]`` to
``scan_out[k]``, and no chain crosses a clock domain. The lengths are those
of the scan shift simulation on the final netlists of
``partition_signoff_11`` and ``engine_signoff_15``, which passed on all
chains. An inverting chain delivers the complement of what was shifted in,
because the kit's scan flop has only an inverted output.

======== ============================================ =========== ====== =========
Chain    Flops                                        Clock       Length Inverting
======== ============================================ =========== ====== =========
2p       chain 0 of ``u_partition<p>``, p = 0 to 3    ``clk``     1,324  no
2p + 1   chain 1 of ``u_partition<p>``, p = 0 to 3    ``clk``     1,319  yes
8        spine                                        ``clk``     1,389  yes
9        spine, ending in the east strip              ``clk``     1,384  no
10       register port                                ``reg_clk`` 76     no
======== ============================================ =========== ====== =========

The two flops with asynchronous clear in each reset synchronizer are the
only flops off the chains.

======= =========== ============= ======================== ================= =================
Mode    ``scan_en`` ``test_mode`` ``rst_n``, ``reg_rst_n`` ``clk``           ``reg_clk``
======= =========== ============= ======================== ================= =================
func    0           0             in use                   800 ps            10 ns
shift   1           1             1                        10 ns (100 MHz)   10 ns (100 MHz)
capture 0           1             tester inputs            10 ns, one clock  10 ns, one clock
                                                           a capture cycle   a capture cycle
======= =========== ============= ======================== ================= =================

``scan_en`` and ``test_mode`` are static within each mode. In test mode the
reset synchronizers are bypassed from the ports, and both resets must be
held high while the chains shift. The bypass may glitch when ``test_mode``
changes, so both resets should be applied after each change of
``test_mode`` before functional operation. Both clocks must run to shift,
since chain 10 shifts on ``reg_clk``. At 100 MHz a full load of the longest
chain takes 1,389 cycles, or 13.89 us.

All three modes are constrained and signed off at SS and FF, each with its
own constraint file for both levels (``constraints/*_capture.sdc`` for
capture), and the hand-off carries the SDC of each. Capture is timed at the
tester's 10 ns, not at speed. In capture the tester drives both resets as
inputs of their own clocks, pulses ``clk`` or ``reg_clk`` in a capture cycle
but never both, and changes ``scan_en`` only in the window given in
*Bekasi-CE interface*, Test, which also gives what each reset does with
``test_mode`` high.

Latency
-------

``probe_valid`` rises 28 ``clk`` edges after the edge that accepts a
sample, for each sample and any programmed delay (*Bekasi-CE interface*,
Samples and frames). The specification allows at most 34. At 800 ps the
latency is 22.4 ns.

===================================== ======= ================================
Measurement                           Cycles  Run
===================================== ======= ================================
testbench workload                    28      ``engine_signoff_15``
simulation of both levels' final      28      ``flat_timing_11``
netlists, 104 words at delays 0 and
1,023
``LATENCY`` read in the same          28      ``flat_timing_11``
simulation
===================================== ======= ================================

The engine reports the figure itself. The ``LATENCY`` register (address
0x0006) reads 28 in bits 7:0, so the chamber software can read it from each
copy and subtract it during calibration. The ID register (address 0x0000)
reads 0x4243_0003 for this build, with the number of clusters per partition
in its low bits, and reads the same in all eight copies.

Port budgets
------------

Integration must meet these budgets at the ports of ``engine``. An input
budget is the time after the clock edge, as it arrives at the port
registers of ``engine``, by which the data must be stable at the pin. An
output budget is the time that the outside may take from the pin, counted
back from the next such edge. All minimum delays are 0, so inputs must hold
until the edge reaches the port registers, and the outside must capture
outputs with no hold requirement beyond that edge.

======================================================= ===== =========== ======================================= ===========
Ports                                                   Dir   Clock       Budget                                  Load
======================================================= ===== =========== ======================================= ===========
``smp_valid``, ``smp_data``                             in    ``clk``     330 ps
``coef_tvalid``, ``coef_tdata``, ``coef_tlast``         in    ``clk``     470 ps
``coef_tready``                                         out   ``clk``     470 ps                                  6 fF
``probe_valid``, ``probe_data``                         out   ``clk``     380 ps                                  4 fF
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in    ``reg_clk`` 4.5 ns
``reg_ack``, ``reg_rdata``                              out   ``reg_clk`` 4.5 ns                                  8 fF
``scan_in[9:0]``, ``scan_en``, ``test_mode``            in    ``clk``     400 ps (func), 4.5 ns (shift, capture)
``scan_out[9:0]``                                       out   ``clk``     400 ps (func), 4.5 ns (shift, capture)  4 fF
``scan_in[10]``                                         in    ``reg_clk`` 4.5 ns
``scan_out[10]``                                        out   ``reg_clk`` 4.5 ns                                  4 fF
``rst_n``                                               in    ``clk``     4.5 ns (capture)
``reg_rst_n``                                           in    ``reg_clk`` 4.5 ns (capture)
======================================================= ===== =========== ======================================= ===========

All inputs, ``clk``, ``rst_n``, ``reg_clk`` and ``reg_rst_n`` included, are
assumed to be driven by a BUFx4 of the kit. The sample budget suits an
abutting front end and the probe budget an abutting combiner, while the
coefficient stream and its ready get 470 ps each way because the host DMA
sits across the die. In the functional mode the scan ports carry half of the
core period, which keeps each chain's first and last flop near its pin.
``scan_en`` and ``test_mode`` are held by case analysis in every mode, so
their budgets bound no timed path. Outside capture the resets have no
budget of their own, and their paths are bounded as given in Resets.

Slack at the ports
~~~~~~~~~~~~~~~~~~

The table gives the worst slack of each port group with these budgets, over
both levels linked flat with their sign-off parasitics (``flat_timing_11``,
``make port-slack``). Setup is at the slow corner and hold at the fast
corner, in ps. The flat run counts each budget from the mean clock arrival
over the registers of both levels (419.5 ps at the slow corner and
230.4 ps at the fast one), where sign-off counts from the mean over the
top's registers alone (421.2 ps and 230.9 ps), so a group's figure can
differ from sign-off's by the gap between the two means.

============================ ===== ===== ======== ====== ==================================================
Ports                        Dir   Count Setup    Hold   Worst setup path
============================ ===== ===== ======== ====== ==================================================
``smp_*``                    in    25    32.4     26.0   ``smp_valid`` to the ``dropped[14]`` register
``coef_*``                   in    66    34.9     11.8   ``coef_tlast`` to the ready register
``coef_tready``              out   1     83.0     83.9   the reset stage to ``coef_tready``
``probe_*``                  out   513   95.0     49.7   ``rst_n`` to ``probe_valid``
``reg_*``                    in    50    4,994.8  15.2   ``reg_req`` to the ``request_addr[10]`` register
``reg_*``                    out   33    5,272.8  62.3   the acknowledge register to ``reg_ack``
``scan_in*``                 in    11    33.4     16.1   ``scan_in[0]`` into chain 0 of ``u_partition0``
``scan_out*``                out   11    96.1     48.9   ``u_partition0`` chain end to ``scan_out[1]``
============================ ===== ===== ======== ====== ==================================================

The figures are for the functional mode. In the shift mode the scan inputs
meet setup by 5,132.9 ps and hold by 17.2 ps, and the scan outputs by
5,159.6 ps and 47.8 ps. The least setup slack is that of the sample inputs.
The scan inputs follow at 33.4 ps, on the path from ``scan_in[0]`` to the
first flop of chain 0 in ``u_partition0``, which has no register at the top
and in the functional mode carries half of the core period. The path from
``rst_n`` to ``probe_valid`` is bounded so that the outside sees the valid
low one core period after ``rst_n`` falls (see Resets), and meets it by
95.0 ps.

Each copy of the partition meets the partition's budgets at its pins
inside ``engine``. They are tabulated in *Bekasi-CE partition port
budgets*, and integration has nothing to meet there.

Eight engines on the ASIC
-------------------------

Each of the eight copies serves one base-station port and is complete in
itself, with its partitions, cluster tables, configuration, scan chains and
reset synchronizers. No port of one copy is meant to be joined to another
copy. The copies share one layout, one netlist and one set of views,
because the block has no parameter that differs between instances. Outside
the block they meet at the host DMA, which sits across the die and feeds
their coefficient streams, and at the chamber controller, whose software
loads each copy's configuration and weights through its register port.

Each copy needs:

- a sample input from the front end that abuts its west edge,
- a coefficient stream from the host DMA, which sits across the die,
- a probe-word output to the combiner that abuts its east edge,
- a register port from the chamber controller, with an address decode at
  the chip level that tells the copies apart, since their ID registers read
  alike,
- ``clk``, ``reg_clk`` and both resets as given above,
- its 11 scan chains with ``scan_en`` and ``test_mode``, and
- bumps of both rails over its outline, as dense as the assumed array.

The latency of 28 cycles holds for all copies, so the chamber software
subtracts one figure for all eight. Eight copies take 395,653 um² of die,
draw about 609 mW at the typical corner on the workload, and need 160 bumps
of each rail at the assumed array. These totals are eight times the figures
of ``engine_signoff_15`` and carry the same estimates.

Hand-off views
--------------

``make handoff`` builds the views of both levels from their final layouts
into ``build/handoff/``, with one folder for ``engine`` and one for
``cluster_partition``, 24 views in all. Release 1.6.1 ships the top that the
flow builds (``build/engine``) with the partition that the flow builds in
``build/cluster_partition``, whose abstract keeps the pins and obstructions
of the release 1.2 abstract (``make abstract-unchanged``). The hand-off
takes the partition's GDS, netlist, abstract and Liberty views from there.
The SPEF and SDC of both levels are written by the hand-off itself. The
manifest's first line names release 1.6.1. Integration places ``engine`` by
its LEF, times it by its Liberty views and streams its GDS, which already
holds the partitions. The partition's folder holds the same set of views
for ``cluster_partition``, which a simulation or flat timing of ``engine``
needs with the top's netlist and SPEF.

=========== ============================ ==================================================
View        Files                        Contents
=========== ============================ ==================================================
GDS         ``engine.gds``               the top merged with the partition's layout and
                                         the kit's cells, with the SRAMs as empty cells
                                         because the kit has no layout for them
LEF         ``engine.lef``               abstract with the outline, the 716 signal pins,
                                         the VDD and VSS straps on M9, and M1 to M9
                                         blocked over the whole outline
Liberty     ``engine_slow.lib``,         timing model of the whole block, partitions
            ``engine_typical.lib``,      included, at the slow, typical and fast corners
            ``engine_fast.lib``
netlist     ``engine.v``                 final netlist of the top, with the four
                                         partitions as instances of
                                         ``cluster_partition`` (``cluster_partition.v``)
SPEF        ``engine_slow.spef``,        parasitics of the top at each corner
            ``engine_typical.spef``,
            ``engine_fast.spef``
SDC         ``engine_func.sdc``,         the functional, shift and capture constraints,
            ``engine_shift.sdc``,        resolved on the final layout
            ``engine_capture.sdc``
manifest    ``MANIFEST``                 the commit and the sha256 of each view
=========== ============================ ==================================================

The kit has one set of extraction rules, and sign-off times every corner
with it. The three SPEF files therefore carry the same nominal extraction,
equal to that of the sign-off runs.

In the hand-off SDC each port budget is written against the clock pin of the
port register nearest the mean arrival, which the script finds on the final
layout, in place of the mean that the project's constraints compute.
``make handoff`` reads all views back and times the top with them. Its
timer takes the early clock arrival at an output's reference pin for setup,
where sign-off takes the mean, so it reads the output groups worse than
sign-off does. On the views of release 1.6.1 the read-back of the top met
setup by 26.3 ps at the slow corner and hold by 10.6 ps at the fast corner,
and that of the partition 19.4 ps and 13.6 ps (``make handoff`` on the
layouts of ``engine_signoff_15`` and ``partition_signoff_11``).

Estimates
---------

The kit's SRAM views are typical-only, and the top's supply is fed under an
assumed bump array. The following figures rest on one or both, and are
estimates:

- power and rail current, with each 256-word SRAM taken at 2 mW and each
  128-word SRAM at 1 mW,
- the drop of both levels, and the top's drop also through the assumed
  bumps,
- the bump requirements of a real package,
- the insertion delay of the partition SRAMs and the cluster tables, and
  the timing of paths that start or end at an SRAM, which carry a 10%
  derate in place of slow and fast views,
- the slow and fast parasitics of the hand-off, which carry the nominal
  extraction,
- the totals for eight copies.

No path through the ports of ``engine`` starts or ends at an SRAM, so the
port budgets do not rest on these views (*Bekasi-CE bus plan*, Flat slack).
