Top clock tree
==============

The top's tree was first built on the placement of ``engine_place_1``
against the estimated partition view, which has no clock insertion, and
then on the partition's own views once they were written. The tables'
clock pins are taken off ``clk`` before the tree and hung on its flop
branch after it, the clock wires are estimated on M5, and the SDC is read
again once the tree stands, before setup and hold repair at both corners.

Bands held through the tree
---------------------------

The first tree was built with the placement bands still in force. The
builder legalizes its buffers outside every band, so the 22 leaves of the
east strip's 512 output flops stood in the 8 um channel between the east
pair (y from 97 to 103 um) and drove flops up to 100 um away. The gated
branches of ``u_probe_combine.word`` and ``u_probe_output.probe_data`` came
out 50 to 70 ps later than the partial-sum slots that feed them. The tree
builder reported an insertion delay of 384.5 to 511.0 ps, a skew of
126.5 ps, a largest slew of 152.3 ps at a register and 9,571 um of clock
wire. Hold repair then found 765 endpoints with hold violations and stopped
at its buffer limit after inserting 2,835 buffers (the log excerpts in the
tools folder).

Of the 621 hold misses before repair, 456 were from ``slot_value`` into
``word``, 66 were scan shifts inside ``u_probe_combine`` and 64 were
``coef_tdata`` into the stream registers. Other skew limits (25, 40 and
65 ps), smaller sink clusters and stronger clock gates on the three
512-flop branches each left 870 to 2,800 hold buffers.

The bands have served their purpose once the cells are placed, so the tree
stage now removes them first. The placed cells keep their places, and the
tree's buffers stand among the flops that they drive.

Tables on the flop branch
-------------------------

Each table gets a BUFx12f beside its clock pin, fed from the input net of
the nearest leaf buffer of the ungated tree. The first choice took the
nearest leaf of any depth and hung table 2 on a shallow leaf 170 ps ahead
of the flops around it. Only leaves at the most common depth are taken now.

Results
-------

Figures are from the stage's own timing on estimated wires, setup at the
slow corner and hold at the fast one.

============================== ============= ============= =================
Figure                         Bands held    Bands removed Partition views
============================== ============= ============= =================
partition view                 estimate      estimate      routed partition
tree latency, slow (ps)        384 to 511    335 to 346    211 to 511 [1]_
skew of the tree (ps)          126.5         11.0          see note
largest clock slew (ps)        152.3         37.8          45.2
hold buffers                   2,835 (cap)   392           691
worst setup slack (ps)         +44.8         +84.1         +35.9
worst hold slack (ps)          -23.3         +6.7          +10.6
============================== ============= ============= =================

.. [1] The partitions' clock pins are reached at 221 to 231 ps, and their
   views add 271 to 344 ps of insertion inside (``max_clock_tree_path``).
   The spine's flops and the tables are clocked at 520 to 545 ps, so the
   flops on both sides of the partition pins are balanced.

The hold margin of the repair was raised from 5 to 10 ps after the first
extraction read -3.5 ps on ``coef_tdata`` into ``u_coef_stream.beat_data``
at the fast corner, where the repair had left +0.4 ps on global routes.

What was not checked
--------------------

The tree was judged by the flow's timing and by sign-off's ``clocks``
check on the routed top. Flat timing through the partitions was not run.
