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

These notes describe release 1.3. Unless a run is named, layout figures are
read from the routed top of release 1.3 (finish stage), the layout that
passed sign-off as ``engine_signoff_5``. The four partitions carry the
partition layout of release 1.3 (``partition_signoff_5``), placed and
routed anew for its gated macro clocks, with the outline, pins and
abstract obstructions of releases 1.0 to 1.2, which shared one partition
layout. Release 1.3 draws about half the power of release 1.2 (section
Current and drop) and keeps its function, outline, pins, latency and
budgets. The slow corner is SS at 0.63 V and
100 C, the typical corner TT at 0.70 V and 25 C, and the fast corner FF at
0.77 V and 0 C, as the kit's Liberty files give them.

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
samples              ``smp_valid``, ``smp_data[23:0]``            west   M4, M6   y 97.87 to 101.26    free
coefficient stream   ``coef_tvalid``, ``coef_tdata[63:0]``,       west   M4, M6   y 97.16 to 101.20    free
                     ``coef_tlast``, ``coef_tready``
probe word           ``probe_data[511:0]``, ``probe_valid``       east   M6       y 7.82 to 189.65     bit order, south to north
register port        ``reg_clk``, ``reg_rst_n``, ``reg_req``,     north  M5, M7   x 123.02 to 131.63   free
                     ``reg_write``, ``reg_addr[15:0]``,
                     ``reg_wdata[31:0]``, ``reg_ack``,
                     ``reg_rdata[31:0]``
test controls        ``scan_en``, ``test_mode``                   south  M5, M7   x 112.43 to 112.46
scan                 ``scan_in[10:0]``, ``scan_out[10:0]``        south  M5, M7   x 96.68 to 149.46    free
==================== ============================================ ====== ======== ==================== ==========================

Two groups have pins outside these ranges. ``reg_wdata[13:10]`` stand at
x 149.84 to 149.97 on the north edge. Like ``reg_wdata[15:14]``, they are
reserved bits that no register reads, and may be tied low.
``scan_out[9]`` leaves at x 247.40 on the south edge, below the east strip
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
(``partition_signoff_5``).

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
(``engine_signoff_5``). An array that is sparser or placed differently must
be analyzed again. ``scripts/bump_sources.py`` takes the bump pitch and the
pad size as options, and its output replaces the power sources in the
sign-off configuration.

Current and drop
~~~~~~~~~~~~~~~~

Power is that of the sustained workload (one sample every 16 cycles) at the
typical corner, taken over the part of the testbench's workload in which
probe words leave (14,647.6 to 21,478.8 ns at 800 ps), and the drop analysis holds
the supply at 0.70 V. The rail
current is the power over 0.70 V. The row of ``engine`` includes its four
partitions.

===================== ========== ============ ========== ================= ================= =========================
Level                 Power (mW) Rail current Drop limit VDD drop          VSS drop          Run
                                 (mA)
===================== ========== ============ ========== ================= ================= =========================
``cluster_partition`` 14.61      20.9         1.0%       0.317% (2.22 mV)  0.316% (2.21 mV)  ``partition_signoff_5``
``engine``            68.50      97.9         2.0%       0.918% (6.43 mV)  0.713% (4.99 mV)  ``engine_signoff_5``
both levels added                             3.0%       1.236%            1.029%            ``flat_timing_5``
===================== ========== ============ ========== ================= ================= =========================

The 3% limit of the specification is shared as 1.0% inside the partition and
2.0% for the top, because the drops of the two levels add. The top counts
each partition with the power of the partition's sign-off run, and
65.10 mW of the 68.50 mW is drawn in the partitions and the tables. Spread
over the 20 bumps of each rail, the current is about 5 mA a bump. The
largest current in one branch of the grid of ``engine`` is 1.72 mA on VDD
and 1.30 mA on VSS. These figures are from ``engine_signoff_5``, and the
sum of both levels from ``make ir-sum`` on the two sign-off runs, recorded
in ``flat_timing_5``. Release 1.2 drew 29.00 mW a partition and 134.33 mW
for the engine over the same window (27.1 and 125.4 mW over the whole
workload) and dropped 1.701% on VDD and 1.321% on VSS at the top
(``engine_signoff_4``).

For the chip's power budget, each ``engine`` draws 68.5 mW at TT on this
workload, of which each partition draws 14.6 mW and the top's own logic
and tables 10.1 mW. The figure includes 6.0 mW a level that the
specification assumes for the SRAMs (2 mW for each 256-word macro and
1 mW for each 128-word macro), because the kit's SRAM views are abstract
and typical-only. Those views charge each clock edge of a macro the same
energy whatever its enables, so the power of release 1.3 rests on which
edges reach the macros, and a memory whose power follows its enables
would change both releases' figures (section Estimates).

Gated macro clocks
~~~~~~~~~~~~~~~~~~

From release 1.3 every SRAM clock pin is gated in its wrapper by the kit's
clock gate (ICGx4, with a BUFx12f beside the macro's clock pin), enabled
by the macro's own access enable for that pin and cycle: the delay line's
``clk`` in each partition, the weight store's ``rclk`` and ``wclk``, and
the three tables' ``clk`` at the top, six gates in each partition and three
at the top. Each gate's test enable is ``test_mode`` or ``scan_en``, so
every macro clock runs in shift and in test mode. Integration sees no
new port and no new clock; the gated clocks are measured as groups of
their own below. A macro's read data is used only in the cycle that the
plan states, and nothing relies on what a macro's outputs do while its
clock is stopped.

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

Release 1.6.1 builds the top's tree to the designed structure of release 1.5
(plan, Top clock structure), whose insertion the chip's tree can rely on.
Its figures come from the clock-tree measurement of the 800 ps layouts
with the parasitics of ``engine_signoff_15`` and ``partition_signoff_11``
(``make clock-tree``). A change of the top's placement keeps the
structure, and the measurement holds every routed layout to the bars
below. Each entry gives the mean and, in brackets, the least and greatest
arrival, in ps.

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
copies' registers. A chip tree balanced for release 1.6 (410.9 ps at SS)
must deliver ``clk`` 9.4 ps earlier at SS, and one balanced for release 1.5
(401.5 ps) 18.8 ps earlier. Release 1.5's figures, from the
ECO top with the parasitics of ``engine_eco_signoff_2`` and
``partition_signoff_8``, were:

============================= ======= ======================== ======================== ========================
Sinks                         Count   Slow                     Typical                  Fast
============================= ======= ======================== ======================== ========================
``clk``, top registers        2,769   399.0 (391.7 to 417.0)   283.5 (277.6 to 295.6)   218.2 (212.4 to 226.7)
``clk``, top ungated          561     401.5                    284.6                    218.3
registers (designed
insertion)
``clk``, each copy's          2,641   400.8 to 402.3 (394.9    285.9 to 287.3 (281.7    220.0 to 221.5 (216.6
registers                             to 411.7)                to 293.4)                to 226.8)
``clk``, partition SRAMs      16      395.6 (389.1 to 405.1)   281.7 (278.2 to 285.3)   216.8 (215.0 to 220.3)
``clk``, cluster tables       3       391.2 (390.3 to 392.2)   275.0 (274.3 to 275.6)   209.2 (208.6 to 210.0)
``reg_clk``, top registers    80      65.5 (64.6 to 66.8)      45.9 (45.0 to 47.2)      35.3 (34.3 to 36.6)
============================= ======= ======================== ======================== ========================

A chip tree balanced for the first 1.5 layout (394.2 ps at SS) had to
deliver ``clk`` 7.3 ps earlier, and one balanced for release 1.4 (477.7
ps) 76.2 ps later. The rest of this section gives the
figures of release 1.4 for comparison.

Insertion delay is the arrival of the rising edge at each sink's clock pin,
counted from the clock port and taken midway between the early and late
arrivals. The figures are those of the clock-tree measurement of
``flat_timing_6``, which links both levels' final netlists with the
parasitics of ``partition_signoff_6`` and ``engine_signoff_6``. Each entry
gives the mean and, in brackets, the least and greatest arrival, in ps.

============================= ======= ======================== ======================== ========================
Sinks                         Count   Slow                     Typical                  Fast
============================= ======= ======================== ======================== ========================
``clk``, top registers        2,751   477.7 (459.0 to 488.4)   340.2 (329.0 to 347.7)   261.3 (252.7 to 267.0)
``clk``, partition registers  10,476  455.0 (443.8 to 464.9)   323.5 (314.6 to 332.8)   248.5 (239.3 to 257.4)
``clk``, partition SRAMs,     16      444.6 (439.0 to 449.9)   315.4 (311.7 to 320.0)   242.0 (237.3 to 247.9)
gated
``clk``, cluster tables,      3       477.1 (472.8 to 480.9)   339.5 (337.0 to 341.2)   260.5 (258.7 to 261.9)
gated
``clk``, all sinks            13,246  459.7 (439.0 to 488.4)   326.9 (311.7 to 347.7)   251.2 (237.3 to 267.0)
``reg_clk``, top registers    78      66.8 (65.9 to 68.4)      46.8 (45.8 to 48.5)      36.0 (34.9 to 37.7)
============================= ======= ======================== ======================== ========================

The partition registers' mean is the mean of the four copies' means, which
lie between 450.4 and 458.0 ps at the slow corner. Measured alone from its
``clk`` pin, the partition reaches its registers at 253.4 ps (slow),
176.0 ps (typical) and 132.6 ps (fast), so the tree of ``engine`` reaches
the partitions' pins about 202, 148 and 116 ps after the ``clk`` port. The
gated SRAM clocks of the partitions arrive about 10 ps before the
partitions' registers, and the gated tables with the top's registers; the
largest slew at a gated macro clock pin is 31.1 ps at the slow corner.

The port budgets below count from the mean clock arrival at the registers
of ``engine``. The chip's clock tree must therefore deliver ``clk`` to the
neighbours' registers about 478 ps (slow), 340 ps (typical) and 261 ps
(fast) after it reaches the ``clk`` pin of ``engine``, and ``reg_clk`` 67,
47 and 36 ps after its pin. The port registers spread 18.7 ps around that
mean at the slow corner (``engine_signoff_6``), within the 47 ps that
sign-off allows. Release 1.3 asked for 404, 284 and 216 ps on ``clk``
(``flat_timing_5``): a chip that balanced its tree to release 1.3 must
deliver ``clk`` about 74 ps (slow), 56 ps (typical) and 45 ps (fast) later
for release 1.4.

Spare cells and metal-only changes
----------------------------------

From release 1.5 both levels carry groups of 20 spare cells: two scan flops,
three inverters, a buffer and 14 gates (NAND2, NOR2, AND3, OR3, AO21, OA21,
AO22, XOR2), with a tie-low and a tie-high cell. The partition holds 11
groups and the top 8, placed so that every register lies within 30 um
(partition) or 50 um (top) of a spare (*Bekasi-CE implementation plan*,
Spare cells). Every gate input is tied low and every gate output open. The
spare flops are clocked from the ungated tree and sit in the scan chains,
so they count in the chain lengths, the scan patterns and the clock skew.
They hold 0 after one clock edge in functional mode.

A later fix can reconnect these cells in M1 to M3 alone. Release 1.5 itself
ships such a change: the top that it delivers is the routed base top with
23 spares reconnected for ``STATUS.SATURATED``, and the hand-off views are
those of that top. Every cell, filler and pin, the clock tree and all wires
and vias on M4 and above are those of the base top. The spares' ties and
scan links at the top lie on M2 and M3. In the partition 10 of its 44 spare
nets run above M3, so a fix there could not use those cells without new
wiring on M4 or above.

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
in its clock domain, so its release can also come at any time. At power-up,
``reg_rst_n`` must be low no later than ``rst_n`` rises, because the
register port's flops hold their power-up state until ``reg_rst_n`` is first
low, and the core would take a request among them once it leaves reset. The minimum
of four rising edges holds for ``reg_rst_n`` as for ``rst_n``, so each clock
must run while its reset is held low.

While ``rst_n`` is low, ``coef_tready`` and ``probe_valid`` are held low,
samples are ignored, and a register request waits until the core leaves
reset. The paths from ``rst_n`` to these two outputs are bounded so that a
receiver held to the port budgets sees both low at any edge that comes one
core period or more after ``rst_n`` falls. After every core reset the host
must send one flush beat with ``coef_tlast`` high before the first
coefficient point, because the stream discards beats up to and including the
first ``coef_tlast``. The flush beat is not counted as a framing error.

When ``reg_rst_n`` falls, ``reg_ack`` falls through one gate on an untimed
path, so it can change at any point of the ``reg_clk`` cycle. The transfer
in progress is abandoned, and the core keeps running with its
configuration. From the same moment a second gate keeps the port's request
from the core, so a request raised while ``reg_rst_n`` is low is never
performed. With ``test_mode`` high that gate is open, and the port's reset
takes effect at the first ``reg_clk`` edge with ``reg_rst_n`` low.
The outcome of each reset alone, and of a register access that meets a core
reset, is given in *Bekasi-CE interface*, Resets.

Test
----

The block has full scan with 11 chains, each from ``scan_in[k]`` to
``scan_out[k]``, and no chain crosses a clock domain. The lengths are those
of the scan shift simulation on the placed netlists of the current build,
which passed on all chains. An inverting chain delivers the complement of
what was shifted in, because the kit's scan flop has only an inverted
output.

======== ============================================ =========== ====== =========
Chain    Flops                                        Clock       Length Inverting
======== ============================================ =========== ====== =========
2p       chain 0 of ``u_partition<p>``, p = 0 to 3    ``clk``     1,310  no
2p + 1   chain 1 of ``u_partition<p>``, p = 0 to 3    ``clk``     1,309  yes
8        spine                                        ``clk``     1,375  yes
9        spine, ending in the east strip              ``clk``     1,374  no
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
chain takes 1,375 cycles, or 13.75 us.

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
testbench workload                    28      ``engine_signoff_5``
simulation of both levels' final      28      ``flat_timing_5``
netlists, 104 words at delays 0 and
1,023
``LATENCY`` read in the same          28      ``flat_timing_5``
simulation
===================================== ======= ================================

From release 1.1 the engine reports the figure itself. The ``LATENCY``
register (address 0x0006) reads 28 in bits 7:0, so the chamber software can
read it from each copy and subtract it during calibration. A release 1.0
engine reads 0 at that address, and the software then takes the constant 28
given here. The ID register (address 0x0000) reads 0x4243_0003 for this
build, with the number of clusters per partition in its low bits, and reads
the same in all eight copies.

Port budgets
------------

Integration must meet these budgets at the ports of ``engine``. An input
budget is the time after the clock edge, as it arrives at the port
registers of ``engine``, by which the data must be stable at the pin. An
output budget is the time that the outside may take from the pin, counted
back from the next such edge. All minimum delays are 0, so inputs must hold
until the edge reaches the port registers, and the outside must capture
outputs with no hold requirement beyond that edge.

======================================================= ===== =========== ============================= ===========
Ports                                                   Dir   Clock       Budget                        Load
======================================================= ===== =========== ============================= ===========
``smp_valid``, ``smp_data``                             in    ``clk``     330 ps
``coef_tvalid``, ``coef_tdata``, ``coef_tlast``         in    ``clk``     470 ps
``coef_tready``                                         out   ``clk``     470 ps                        6 fF
``probe_valid``, ``probe_data``                         out   ``clk``     380 ps                        4 fF
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in    ``reg_clk`` 4.5 ns
``reg_ack``, ``reg_rdata``                              out   ``reg_clk`` 4.5 ns                        8 fF
``scan_in[9:0]``, ``test_mode``                         in    ``clk``     470 ps (func), 4.5 ns (shift)
``scan_out[9:0]``                                       out   ``clk``     470 ps (func), 4.5 ns (shift) 4 fF
``scan_in[10]``                                         in    ``reg_clk`` 4.5 ns
``scan_out[10]``                                        out   ``reg_clk`` 4.5 ns                        4 fF
======================================================= ===== =========== ============================= ===========

All inputs, ``clk``, ``rst_n``, ``reg_clk`` and ``reg_rst_n`` included, are
assumed to be driven by a BUFx4 of the kit. The sample budget suits an
abutting front end and the probe budget an abutting combiner, while the
coefficient stream and its ready get 470 ps each way because the host DMA
sits across the die. In the functional mode the scan ports carry half of the
core period, which keeps each chain's first and last flop near its pin.

Slack at the ports
~~~~~~~~~~~~~~~~~~

The table gives the worst slack of each port group with these budgets, over
both levels linked flat with their sign-off parasitics (``flat_timing_5``,
``make port-slack``). Setup is at the slow corner and hold at the fast
corner, in ps. The flat run counts each budget from the mean clock arrival
over the registers of both levels (388.5 ps at the slow corner and
209.7 ps at the fast one), where sign-off counts from the top's port
registers alone, so a group's figure can differ from sign-off's by the gap
between the two means.

============================ ===== ===== ======== ====== ==============================================
Ports                        Dir   Count Setup    Hold   Worst setup path
============================ ===== ===== ======== ====== ==============================================
``smp_*``                    in    25    104.9    29.5   ``smp_valid`` to the ``dropped[14]`` register
``coef_*``                   in    66    110.5    20.4   ``coef_tlast`` to the ready register
``coef_tready``              out   1     125.9    129.1  the reset stage to ``coef_tready``
``probe_*``                  out   513   156.2    56.0   ``rst_n`` to ``probe_valid``
``reg_*``                    in    50    5,094.1  10.5   ``reg_req`` to the ``request_addr[1]`` register
``reg_*``                    out   33    5,272.5  61.8   the acknowledge register to ``reg_ack``
``scan_in*``                 in    11    111.5    17.8   ``scan_in[9]`` into the combiner's slot register
``scan_out*``                out   11    68.2     58.4   ``u_partition0`` chain end to ``scan_out[0]``
============================ ===== ===== ======== ====== ==============================================

The figures are for the functional mode. In the shift mode the scan inputs
meet setup by 5,142.9 ps and hold by 19.0 ps, and the scan outputs by
5,095.0 ps and 123.3 ps. The least setup slack is on the path from the end
of chain 0 in ``u_partition0`` to ``scan_out[0]``, which in the functional
mode carries half of the core period. The path from ``rst_n`` to
``probe_valid`` is bounded so that the outside sees the valid low one core
period after ``rst_n`` falls (see Resets), and meets it by 156.2 ps. In
release 1.2 the groups read, in the same order, 117.6/35.7, 113.3/24.4,
123.8/122.3, 84.2/51.1, 5,094.6/11.3, 5,268.3/62.2, 124.7/10.1 and
108.2/57.7 ps (``flat_timing_4``).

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
draw about 548 mW at the typical corner on the workload (about 1.07 W with
release 1.2 over the same window), and need 160 bumps of each rail at the
assumed array. These totals are eight times the figures of
``engine_signoff_5`` and carry the same estimates. With the release 1.1
top, eight copies took 436,716 um².

Hand-off views
--------------

``make handoff`` builds the views of both levels from their final layouts
into ``build/handoff/``, with one folder for ``engine`` and one for
``cluster_partition``, 22 views in all. Release 1.3 ships the top that the
flow builds (``build/engine``) with the partition that the flow builds in
``build/cluster_partition``, whose abstract keeps the pins and
obstructions of the 1.2 abstract (``make abstract-unchanged``). The
hand-off takes the partition's GDS, netlist, abstract and Liberty views
from there. The SPEF and SDC of both levels are written by the hand-off
itself. The manifest's first line names release 1.3. Integration places ``engine`` by its LEF, times it by its Liberty views and
streams its GDS, which already holds the partitions. The partition's folder
holds the same set of views for ``cluster_partition``, which a simulation or
flat timing of ``engine`` needs with the top's netlist and SPEF.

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
SDC         ``engine_func.sdc``,         the functional and shift constraints, resolved
            ``engine_shift.sdc``         on the final layout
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
sign-off does. On the views of release 1.3 the read-back of the top met
setup by 33.4 ps at the slow corner and hold by 3.8 ps at the fast corner,
and that of the partition 18.8 ps and 6.6 ps (``release_5``). On the
views of release 1.1 the top's read-back had met 49.9 ps and 9.9 ps
(``release_3``).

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
