Top floorplan of release 1.2
============================

Release 1.2 lays the top out anew in an outline of at most 50,000 um², with
the RTL of release 1.1 (``LATENCY`` in the register file) and the partition
of release 1.0. The partition's views were rebuilt first and its final DEF
equals that of 1.0. Each trial below ran the top from its floorplan through
placement and, from trial 5 on, through the clock tree and global route, at
eight threads. Slacks are those of the flow's own reports at the slow corner
with 5% OCV and 28 ps of setup uncertainty (ideal clocks at placement,
propagated after the tree), and hold is at the fast corner after the tree.

Outline
-------

Height is set by the partitions and the channel, width by the partitions,
the spine and the east strip. The channel went from 8.1 to 5.4 um and the
spine from 76.086 to 53.800 um (west band 14.04 to 8.1, table block 40.014 to
35.44, east band 22.032 to 10.26). The plan's section Top outline derives
each width.

Trials
------

The first trial used the 1.1 floorplan script with the new widths (west band
7.02 um, a column gap of 2.7 um). Pin placement stopped, because the window
in the channel held 81 places for the 92 west-edge pins at two tracks apart.
The west-edge pins now stand one track apart on M4 and M6. The router's lines
for the trials are among the log excerpts in the tools folder.

The second trial placed with the 1.1 bands and missed setup by 82.4 ps. The
coefficient broadcast belonged to no band, and in 1.1 it had stood in the
6.574 um gap between the table columns. With no rows there, its lane and
broadcast registers crowded into the mouth of the west channel and into the
channel itself, and the select of the broadcast's multiplexers reached them
through a chain of repair buffers on 15 to 24 fF::

    u_coef_broadcast.state[2]  -> ... OA332x1 (151.6 ps slew) -> u_coef_broadcast.coef_data[61]/D
    slack -82.4 ps

The third trial fenced the lane registers of tables 0 and 1 and the
broadcast registers of lanes 0 and 1 into the west band, the rest into the
east band. It missed by 150.6 ps. The broadcast register of lane 0 stood at
y 22 to 56 um, while ``u_partition0``'s coefficient pins are at y 156 um,
because two of its three lanes come from the south tables. The scan input of
``u_partition0``'s first chain crossed 134 um from the south pins under the
table block, over table 1, with no row on the way for a repeater (25.5 fF on
one BUFx2, -150.6 ps).

The fourth trial split the west band at the mouth (table 0's lanes and lane
0 north, the rest south), gave the broadcast sequencer a region in the mouth
between the columns, and moved each partition's scan pins under the band
that faces it. It missed by 89.8 ps on ``gen_table[0]`` ``addr_in[4]``. The
macro's address and control pins lie at the top of its pin edge, so table 0
took its address 90 um from the stream logic at the mouth.

The fifth trial flipped table 0 north to south (MX) and met setup at
placement by 85.6 ps. The global route overflowed by 19 tracks, all in the
gcells on the west edge of tables 0 and 1 beside their write-data pins
(capacity 5 to 6, usage 6 to 7). Table 2's write data, the lanes that
change sides and the configuration of the west pair cross over the tables
there on M6. Over a table M6 carries no pin access, so its reserve in the
global route was cut from 25% to 10%, which left one overflowing edge.

The sixth trial closed the column gap to the two keep-outs (2.0 um), since
its 0.7 um of rows had drawn 72 um² of buffers between the columns. Two
edges overflowed, now vertical, in the west band beside ``u_partition1``'s
corner at the mouth, where the south half of the band was 63% full. The
seventh trial moved the stream logic into the north half and missed by
681.7 ps at placement, because the stream's address logic was stretched
between the two halves. It was not kept. The eighth trial widened the west
band to 8.1 um instead, which left one overflowing edge at
``u_partition1``'s corner and the south half 53% full.

Detailed routing of the eighth trial left 38 spacing faults on M6 between
``probe_data`` pins and supply straps that end one track short of the east
edge. In the ninth trial the clock-tree stage, which moves pins off the
straps, kept them two tracks clear, and the route had no violation.

=========================== ======= ======= ======= ======= ======= ======= ======= =======
Figure                      Trial 2 Trial 3 Trial 4 Trial 5 M6 10%  Trial 6 Trial 8 Trial 9
=========================== ======= ======= ======= ======= ======= ======= ======= =======
setup at placement (ps)     -82.4   -150.6  -89.8   +85.6   +85.6   +69.8   +53.2   +53.2
setup at global route (ps)  n/a     n/a     n/a     +49.0   +54.5   +64.4   +22.8   +40.3
hold at global route (ps)   n/a     n/a     n/a     +9.1    +9.7    +10.3   +10.0   +10.0
global route overflow       n/a     n/a     n/a     19      1       2       1       2
router violations           n/a     n/a     n/a     n/a     n/a     n/a     38      0
=========================== ======= ======= ======= ======= ======= ======= ======= =======

The ninth trial was routed, filled and timed on extracted wires by the
router's own timer: +62.9 ps setup and +10.0 ps hold in the functional mode,
+130.0 ps setup in shift. Its die is 250.236 by 197.640 um (49,456.6 um²)
and its placed cells cover 31% of the rows. The spine's regions are filled
as follows (cell area over row area, routed top):

==================== ========== ============ ========
Region               Rows (um²) Cells (um²)  Filled
==================== ========== ============ ========
west band, north     612.1      154.5        25%
west band, south     612.3      323.5        53%
mouth                574.2      46.0         8%
register block       1,652.3    226.8        14%
east band            1,737.9    942.2        54%
east strip           611.3      296.9        49%
west channel         285.6      29.5         10%
==================== ========== ============ ========

What was not checked
--------------------

These figures come from the flow's own timer. The two overflowing edges of
the last global route were left to the detailed router, which closed them.
Sign-off's run of this layout is recorded in ``engine_signoff_4``.
