Flat timing across both levels
==============================

The routed top and the routed partition were timed as one design in
OpenSTA with ``make flat-timing``. The top's final netlist was linked with
the partition's final netlist under each of the four instances, and each
level's parasitics were extracted from its final DEF by
``scripts/flat_extract.tcl``, with the platform's extraction rules and via
resistances. The top's file was read once and the partition's once for
every copy, under that copy's instance. Both modes were timed at the slow
corner (SS, 0.63 V, 100 C) and at the fast corner (FF), with propagated
clocks, the top's constraints and their 5% derates, one session per mode
and corner.

Three pairs of layouts were timed as the two levels were routed again.

===== ============================ ============================ ==========================================
Pair  Partition final DEF          Top final DEF                Note
===== ============================ ============================ ==========================================
A     ``c2ef2698``                 ``e7d7ef88``                 both levels signed off alone
B     ``3a387bee``                 ``ed6ab4f3``                 top placed against the earlier partition
C     ``3a387bee``                 ``b7fca917``                 current pair, partition signed off (PASS)
===== ============================ ============================ ==========================================

Parasitics
----------

For pair A the extraction here was compared with sign-off's own. Both
levels' SPEF files were equal to sign-off's ``SS.spef`` line for line below
the header. The tech LEF gives the cut layers no resistance, and without
the platform's via figures the partition's file differed in most of its
resistances, so the script sets them from the platform's ``setRC.tcl``.

Results
-------

On pair A, where both levels had their own sign-off, the flat run gave
exactly the figures of each level timed alone. The top's timing views of
the partition, written without ``set_driving_cell``, therefore hide no
path across the boundary.

=============================== ================ ============ ============ ============
Figure, functional mode (ps)    Partition alone  Flat, in     Top alone    Flat, at
                                (sign-off)       partitions   (sign-off)   the top
=============================== ================ ============ ============ ============
setup, SS                       +25.5            +25.5        +108.5       +108.5
hold, SS                        +21.3            +21.3        +31.6        +31.6
hold, FF                        +7.3             +7.3         +11.0        +11.0
mean clock arrival, SS          n/a              n/a          453.5        444.1
=============================== ================ ============ ============ ============

The mean arrival differs because the flat run takes it over the registers
of both levels, and the port budgets count from it. No port path set a
worst figure on pair A, so the gap of 9.4 ps changed none of them.

==================================== ========== ========== ==========
Flat figure (ps)                     Pair A     Pair B     Pair C
==================================== ========== ========== ==========
setup, functional, SS                +25.5      +17.6      +17.6
hold, functional, FF                 +7.3       +2.3       +7.9
hold at top endpoints, FF            +11.0      +2.3       +9.6
setup at top endpoints, SS           +108.5     +55.7      +78.2
setup, shift, SS                     +179.9     +215.4     +243.2
hold, shift, FF                      +7.3       +4.6       +7.9
total negative slack, every session  0          0          0
==================================== ========== ========== ==========

The worst setup path of pairs B and C lies inside every copy of the
partition and equals the partition's own sign-off (+17.6 ps)::

    17.6 Startpoint: u_partition0/u_weight_store.weight[46]$_DFF_P_
         Endpoint: u_partition0/u_combiner.g_slot[2].high[20]$_DFF_P_

The worst hold of pair B was a port path of that top, held to the input
budget of the coefficient stream::

    2.3 Startpoint: coef_tdata[12] (input port clocked by clk)
        Endpoint: u_coef_stream.beat_data[12]$_DFF_P_

On the top of pair C, placed against the partition's new views, the
coefficient stream's least hold is +19.6 ps, and the least hold at the top
is a register-port input (``reg_wdata[6]``, +9.6 ps). The least hold of pair C is inside the
partition (+7.9 ps), as in its own sign-off. Per bus, the worst paths
across the boundary on pair C have +116.4 ps of setup (the end of scan
chain 0 of ``u_partition2`` to ``scan_out[4]``) and +8.0 ps of hold (from
``scan_in[2]`` into chain 0 of ``u_partition1``), both in the functional
mode. The bus
plan lists every bus.

The top's own sign-off of pair C, which finished after the run, agrees at
the top's endpoints: setup +78.2 ps at SS, hold +32.4 ps at SS and +9.6 ps
at FF. In shift mode it gives +233.8 ps of setup against +243.2 ps flat. The
flat worst path there is the register-port crossing from
``u_register_port.request_addr[5]`` to ``u_register_file.core_rdata[1]``,
bounded by ``set_max_delay``; the 9.4 ps between the two was not traced.

The latency was measured on the netlists of pairs B and C with
``make latency-netlist``: 28 cycles for all 104 words, at delay 0 and at
1,023.

Not checked
-----------

The typical corner was not timed. Neither level's sign-off had yet timed
pairs B and C when they were run, so their parasitics come from the
extraction here, which matched sign-off on pair A.
The delay-line and weight-store macros and the cluster tables have
typical-only views, so flat figures of paths that start or end at a macro
are estimates, and none of the figures above is such a path. The netlist
simulation that measures the latency runs without delays.
