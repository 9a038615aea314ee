Clock trees and port groups over both levels
============================================

Sign-off counts the registers of one level, so the clock trees of the two
levels and the slack at each port group were measured over the flat design
with ``make clock-tree port-slack`` at commit c25a86f. Both levels' final
netlists were linked with the parasitics of ``partition_signoff_3`` and
``engine_signoff_3``, the partition's under each of its four copies. The
clock trees were measured at SS, TT and FF, the ports in the functional mode
(setup at SS, hold at FF) and in the shift mode.

Clock insertion at SS
---------------------

Insertion is the rising edge at each sink's clock pin from the clock port,
midway between the early and late derates. All figures are in ps.

=========================== ====== ====== ====== ====== ======
Sinks                       Count  Min    Mean   Max    Skew
=========================== ====== ====== ====== ====== ======
every ``clk`` sink          13,246 388.3  431.6  458.9  70.6
top registers               2,751  434.1  445.3  451.1  17.0
``u_partition0`` registers  2,619  419.8  425.7  438.8  19.1
``u_partition3`` registers  2,619  426.2  432.1  445.3  19.1
partition SRAMs             16     388.3  407.6  432.1  43.8
cluster tables              3      452.0  456.6  458.9  7.0
``reg_clk`` registers       78     77.4   78.0   78.6   1.2
partition alone, registers  2,619  265.0  270.9  284.1  19.1
=========================== ====== ====== ====== ====== ======

The skew inside each copy equals that of the partition alone, so the top's
tree adds none there. The copies are clocked 13 to 20 ps ahead of the
spine's registers on average, and the partitions' SRAMs, which are clocked
early by design, widen the spread over all sinks to 70.6 ps. The flat mean
of 431.6 ps equals the mean arrival of ``flat_timing_2``. The TT and FF
tables are in the plan (Clock trees).

Port groups
-----------

Worst flat slack in the functional mode, in ps:

===================== ======== ======= ======================================
Top port group        Setup    Hold    Worst hold path
===================== ======== ======= ======================================
``smp_*`` in          137.8    18.5    ``smp_data[19]`` to its register
``coef_*`` in         103.7    17.2    ``coef_tdata[58]`` to its register
``coef_tready`` out   171.4    111.1
``probe_*`` out       172.2    54.2
``reg_*`` in          5,115.8  12.5    ``reg_wdata[17]`` to its register
``reg_*`` out         5,219.2  61.4
``scan_in*`` in       117.9    5.3     ``scan_in[2]`` into ``u_partition1``
``scan_out*`` out     95.8     63.8
===================== ======== ======= ======================================

The partition's groups, through the boundary pins of the four copies, are
tabulated in the Bekasi-CE partition port budgets. Every group meets its
budget with margin, and the smallest figure of both levels is the hold of
``scan_in[2]`` at +5.3 ps, the worst flat hold of ``flat_timing_2``.

The ports are timed by OpenSTA, as sign-off and the flat timing are. The
router's timer, tried first, takes the early clock arrival at an output
delay's reference pin for setup and the late one for hold, and so read the
output groups about 47 ps worse (``coef_tready`` at +124.5 ps in place of
+171.4 ps). The input groups agreed within 2 ps.

Negative cases
--------------

``make clock-tree-negative`` fails the measurement on a partition whose
clock pin is left open and on missing parasitics.
``make port-slack-negative`` fails it on a top netlist without
``u_partition3`` and on a partition SPEF cut to its first 1,000 nets, and
``make port-table-negative`` on a budget that differs between the
constraints and the sign-off configuration. Each prints its expected
message. A figure that cannot be parsed fails both scripts, but no negative
case exercises that branch. Port slack was not measured at TT.
