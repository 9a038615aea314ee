Top rebuilt on the M8 and M9 mesh
=================================

The top's drop missed its 2% share in the first sign-off, with the worst
nodes at the partitions' centres. M8 and M9 carry no signals at the top, so
both now hold 1.5 um straps of each rail at a 5 um pitch, in place of
1.6 um straps at 25 um. M7 keeps its 0.544 um straps at 10.8 um, since it
is the only signal layer over the partitions. The top was rebuilt from
synthesis at commit 518f788, with the reset bypass as two kit cells.

The first try spaced the straps 0.9 um apart, and detailed routing left 187
spacing markers between VDD and VSS on M8 and M9. One of them runs the
width of the die on M8, from (0.0000, 2.0500) to (272.4840, 2.9500) um.

The kit asks 1.0 um between wires wider than 1.0 um over a run of 1.8 um,
so the straps narrowed to 1.5 um at a 1.0 um spacing. That layout routes
clean.

=========================== ============ ============
Figure                      Route 1      Route 2
=========================== ============ ============
M8 and M9 straps            1.6 at 25 um 1.5 at 5 um
setup after placement       +74.6 ps     +59.0 ps
setup after the tree        +30.5 ps     +37.3 ps
setup at global route       +63.7 ps     +50.0 ps
setup after routing         +71.1 ps     +58.3 ps
hold after routing (FF)     +9.8 ps      +10.5 ps
global route overflow       0            0
router violations           0            0
=========================== ============ ============

The global route's tightest window is at the table block, from (118.6,
55.9) to (120.8, 58.1) um, at 91% of what detailed routing can fill, and
0.0% of the die is above 100%. The log excerpts in the tools folder hold the
router's lines for this run.

The drop is read in ``engine_signoff_2``.
