Top floorplan and placement
===========================

The top level was floorplanned and placed against an abstract of the
partition, before the partition's own views exist. The abstract was written
from the partition's clock-tree database (outline 96.174 x 96.120 um, pins
and supply straps as built). Its timing view is an estimate with registers
at every pin and no clock insertion: 50 ps setup and 10 ps hold at the
inputs, 90 ps from clock to the outputs and 80 ps through the feedthrough.
All slacks below therefore rest on that estimate, with ideal clocks and
estimated wires at the slow corner, 5% OCV and 28 ps setup uncertainty. The
first two runs in the table used a drawn stand-in of 94.176 x 93.960 um
with the same pin names, before the partition's database was at hand.

Outline
-------

The die follows from the abstract: two partitions, the spine (14.04 um west
band, 40.014 um table block, 22.032 um east band) and the 4.05 um east strip
give 272.484 um across, and two partitions with an 8.1 um channel give
200.340 um. The standard cells, taps and end caps take 1,634 um² of the
13,400 um² outside the macros, so the spine is lightly filled.

Findings
--------

The first placement missed by 134.3 ps on ``probe_data``. The output
registers had been assigned to the east strip and then replaced by their
scan twins, which dropped them from the group, so they were placed in the
east channel. The scan swap was moved into the floorplan ahead of the bands.

The next run missed by 504.6 ps. The bands then held only the registers,
which the netlist names by module, and the placer keeps every other cell
out of a band. The inverter behind each output register and the port
buffers stood 120 um away in the spine::

    u_probe_output.probe_data[257]$_DFF_P_ 265.572 7.02 east_strip
    _08225_                                148.068 3.51 -
    output318                              147.96  2.97 -

Gates now join a band by connectivity: when every load of their output, or
every driver of their inputs, is in the band or is a partition or table that
faces it. A port buffer joins only the band that holds its pin, and tie cells
join like gates, so that the ties of the west pair's feedthrough inputs stand
beside their pins. A first form of the rule took every gate on a net that
touches a facing pin, which pulled the gates of the shared core reset net
into the west band and gave 160 um of legalization displacement and two slew
violations. Repair buffers join no band either, so they are handed to the
bands that they serve and placed again before the last repair.

Two port paths were then placed by the pins rather than the logic. The forced
low of ``probe_valid`` by ``rst_n`` crosses from the south pins to the
north-east corner of the strip within 561 ps (one period less 380 ps), and
missed by 108.6 ps with ``rst_n`` in the middle of the spine. ``rst_n`` now
enters at the foot of the east band, where this path and the forced low of
``coef_tready`` at the west channel get about equal margins. Chain 9 ended
in the east strip and missed ``scan_out[9]`` by 99.8 ps, so that output
leaves at the foot of the strip.

============================== =========== ============= ============
Figure                         First run   Regions only  This run
============================== =========== ============= ============
worst setup slack (ps)         -134.3      -504.6        +74.6
total negative slack (ps)      -134.3      -1,698.3      0
worst hold slack (ps)          +30.4       +33.3         +33.9
slew violations                16          not counted   0
max legalization move (um)     100.3       99.5          59.2
============================== =========== ============= ============

The worst setup path of this run is the adder of the four partial sums in
the east band, from ``u_probe_combine.partial[103]`` to ``sum_i[19]``: 21
cells, all of them on nets under 8 fF, arrival 810.0 ps against 884.6 ps
required (+74.6 ps). The forced low of ``probe_valid`` has +130.2 ps and that
of ``coef_tready`` +171.9 ps. In shift mode the same placement meets setup by
220.3 ps and hold by 33.9 ps. The largest legalization moves left, 34 to
59 um, are of cells that the last repair left on the wrong side of a band's
edge, among them lane registers of the coefficient broadcast, which belongs
to no band.

Sign-off's early check, run on the placed DEF with a trial configuration,
gave SIGNOFF PARTIAL with lock, placement (taps), constrained, exceptions
and sdc passed. It needed two entries that the locked limits do not have:
budgets for the scan ports and timing views of the partition that differ by
corner.

What was not checked
--------------------

Clocks are ideal, the partition's timing view is an estimate, the fast
corner was not timed and nothing was routed. The drop analysis at the end of
placement (0.75% on VDD, 1.50% on VSS, fed at default points) counts the
spine's cells and the tables' Liberty power without the partitions, and is
no measure of the grid.
