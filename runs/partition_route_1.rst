Partition routing
=================

The partition was routed globally on M2 to M6 with a capacity adjustment of
0.25, repaired on the global routes, and then routed in detail. Global
routing closed without overflow at the first attempt. Detailed routing did
not close until the router was kept from entering the register files' pins
from inside the macro.

Detailed route
--------------

The first detailed route ran for 9.5 minutes and stopped with seven
violations, all at two pins on the west edge of
``u_weight_store.g_memory[1].u_regfile.u_macro``. One of them is a
short between VSS and ``net949`` on M4, in the box from (49.0800, 23.1840)
to (49.1160, 23.2080) um, and the router ended with a warning that 7
violations were left after 26 rounds. The log excerpts in the tools folder
hold both lines.

The register file's pins lie 0.144 um apart on M4 at its west edge, and its
supply bars run on M4 from 0.048 um inside that edge every 0.384 um. The
router reached the failing pins (``wdata_in[8]`` and ``rdata_out[2]``) with a
V4 at x = 49.068 um, inside the macro, whose M4 landing touches a bar. Both
pins also lie under an M6 strap pair, so a V4 outside the macro needs an M5
stub out from under the strap, and long M5 wires of other nets held the
tracks next to the pin edge. The other register file, placed 37.5 um higher
and so in another phase of the 5.4 um strap pitch, routed clean.

============================================= ==================== =====================
Attempt                                       This placement       Second placement
============================================= ==================== =====================
first route                                   7                    not tried
second detailed route on the result           7                    not tried
failing nets' wires removed and rerouted      11                   not tried
another router seed                           3                    not tried
M5 capacity cut by 80% in 2 um at pin edges   0                    6
M5 barred 0.12 um inside each pin edge        0                    0
============================================= ==================== =====================

The capacity cut acts on the global route only, while the bar on M5 is an
obstruction for both routers. The second placement came from a clock tree
built while the SRAMs' Liberty was missing, so that repair had buffered their pins
differently. It served as a second test case of the same netlist, on which
wider or deeper cuts (on M5 alone, or on M3 and M5) still left 3 violations.
The bar is kept: it leaves the router only the entries from outside the
macro, and the detailed route then takes 14 s. It is removed from the
database once the route has ended.

Global route
------------

The final congestion report has no overflow on any layer, with 24.4% of the
derated capacity in use (237,073 of 970,618, or 24.42%). Its tightest area,
from (52.4, 16.0) to (54.7, 18.2) um, is at 96% of what detailed routing can
fill, and 0.0% of the die is above 100%.

========================= ================= ==================
Figure                    Before repair     After repair
========================= ================= ==================
worst setup slack (slow)  -4.2 ps           +9.6 ps
total negative slack      -7.8 ps           0
worst hold slack (fast)   +3.5 ps           +8.0 ps
hold buffers added                          394
design area                                 5,024 um² (57%)
========================= ================= ==================

After extraction
----------------

Timing of the routed and filled block, one mode and one corner a session,
with the extracted SPEF (``make partition-timing``):

===== ======= ================ ================
Mode  Corner  Worst setup (ps) Worst hold (ps)
===== ======= ================ ================
func  slow    +13.4            +22.0
func  fast    +408.3           +8.1
shift slow    +5,681.5         +22.0
shift fast    +5,837.9         +8.1
===== ======= ================ ================

Total negative slack is 0 in every case, and no slew, capacitance or fanout
limit is broken. Setup came out 4 ps better than on the global routes. The
SLVT share of the final netlist is 14.1% of 20,328 cells (58.8% RVT, 27.1%
LVT).

What was not checked
--------------------

The SRAM timing rests on typical-only views with 10% derates, so paths
through them are estimates.
