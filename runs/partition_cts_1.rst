Partition clock tree
====================

The clock tree of ``clk`` was built on the placed partition with its wires
estimated on M5 and a skew bound of 25 ps. The four SRAMs were taken off the
clock net before the tree was built and hung on the register tree after it,
because the tree builder otherwise gives them a branch of their own. Setup
was then repaired at the slow corner and hold at the fast corner, with both
corners loaded in one session and a hold margin of 5 ps.

Tree
----

The tree has 294 buffers in six to seven levels. The tree builder reports
an insertion delay of 284.8 to 291.8 ps, a skew of 7.0 ps, a largest slew of
36.5 ps at a register and 5,279 um of clock wire. It warns that ``clk``
reaches a clock gate 130.0 ps before its last register (the log excerpts in
the tools folder).

The clock gates sit a level above the registers they drive, so reports of
skew that count the gates' clock pins (``report_clock_skew`` gives 174 ps)
overstate it. Between registers the timer finds 50 ps over all paths and
edges, derates included.

SRAM clock pins
---------------

Each SRAM clock pin loads 25 fF, about fifty register clock pins. Three ways
of joining them to the tree were tried. Latencies are at the slow corner,
early and late derates included, against 256 to 320 ps at the registers.

============================================= ==================== ============= ===================
SRAM clock joined to                          SRAM latency (ps)    Setup (ps)    Hold buffers added
============================================= ==================== ============= ===================
nearest leaf net (a gated branch)             up to 351            +21.4         566
copy of the nearest leaf buffer, free tree    up to 371            +18.6         727
BUFx12f fed one level above that leaf         222 to 262 (delay    +18.4         386
                                              line), 274 to 312
                                              (weight store)
============================================= ==================== ============= ===================

The first attempt picked the nearest leaf by distance alone and landed
behind the fading multiplier's clock gate, so the search was limited to
buffers that reach the clock port without passing a gate. A copy of a
leaf-sized buffer drives the two 25 fF pins of a register file slowly, and
the SRAMs came 50 ps after the registers. The third way is kept: the weight
store is clocked with its registers, and the delay line up to 45 ps early,
which favours hold at its inputs. The SRAM paths have over 460 ps of setup
slack.

Result
------

========================= ==================
Figure                    After repair
========================= ==================
worst setup slack (slow)  +18.4 ps
total negative slack      0
worst hold slack (fast)   +6.0 ps
design area               5,003 um² (57%)
========================= ==================

The block was also timed in shift mode on this database: hold +6.0 ps at the
fast corner, so no separate hold repair for the scan chains was needed.

What was not checked
--------------------

Wires are estimated, and the SRAMs' timing rests on their typical-only
views, so their latencies and hold are estimates.
