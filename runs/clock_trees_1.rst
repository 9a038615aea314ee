Clock trees of release 1.4
==========================

Release 1.3 left its gated branches where the tree builder or a fixed rule
put them. Grouped by gate, the flat clock measurement of ``flat_timing_5``
read the partition's delay-line groups +5.8 to +17.6 ps and its weight-store
SRAMs +13.2 and +21.5 ps after the ungated mean at SS, and the cluster
tables +23.1 to +42.0 ps after the spine's. The top needed 2,012 hold
buffers, 1,018 of them in front of the word register and 391 in front of
the tables' inputs. The cause of each is traced in the plan (Clock trees,
Gated branches), and the review rows C4 to C6 corrected its first account.
The trials below were made after that review, from commit 03f8baa on.

Partition
---------

The first trial balanced every gated group after the tree (the step of
``flow/gated_branches.tcl``), repaired hold in all three modes with a
10 ps pad and asked the builder for 8 ps of skew. Its gated groups came
within 7.3 ps of their aims and hold reached +8.3 ps at FF, but the
registers still spread over 25.0 ps at SS. The builder's log showed why the
limit changed nothing: it keeps about 41 ps of its limit back for routing,
so 8 and 25 ps built the same tree (latency 244.8 to 260.5 ps, skew
15.8 ps). The spread after routing lay between whole leaves: the leaves
under ``clkbuf_leaf_15`` to ``_19`` at 224 to 225 ps, those under
``clkbuf_leaf_48`` to ``_55`` at 244 to 248 ps, four buffer levels deep
against three, with detours that the placement estimate priced low.

The global-route estimate reproduced the routed spread (25.6 ps), so
settings of the builder that change how it groups sinks were compared there,
on the first trial's placement:

=============================================== ============== ==============
Builder setting                                 Builder skew   Spread at
                                                (ps)           global route (ps)
=============================================== ============== ==============
none (first trial)                              15.8           25.6
no skew on purpose (``-may_skew 0``)            15.8           25.6
without the data paths (``-no_timing``)         14.9           29.3
clusters of 16 sinks                            13.9           22.7
clusters within 20 um                           10.0           19.5
clusters within 15 um                           16.0           28.3
clusters within 12 um                           16.9           31.2
within 20 um and of 16 sinks                    14.6           19.1
=============================================== ============== ==============

``repair_clock_tree`` on the global routes was also tried and undid its own
round, since it cost hold. The builder's options that have no OpenROAD
equivalent brought nothing. Clusters within 20 um were taken, which kept the
latency lowest of the two that reached about 19 ps. The spread does not fall
steadily with the diameter, so the setting was checked on the routed
layout and not taken on trend.

================================ ================= ================= =================
Figure                           Release 1.3       First trial       Second trial
                                 (``partition_     (not recorded)    (``partition_
                                 signoff_5``)                        signoff_6``)
================================ ================= ================= =================
register skew at SS (ps)         28.7              25.0              13.5
gated groups, farthest from aim  +21.5             +7.3              +7.0
(ps)
mean ``clk`` arrival at SS (ps)  235.3             234.7             253.4
setup at SS (ps)                 +18.8             +17.7             +26.5
hold at FF, every mode (ps)      +6.6              +8.3              +8.5
power at TT (mW)                 14.61             14.61             14.60
placed cells                     20,278            not read          20,275
================================ ================= ================= =================

The second trial is the release 1.4 partition, signed off with
``--record``::

    SIGNOFF PASS cluster_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its abstract still equals the listing of release 1.2 (``make
abstract-unchanged``: 667 pins, 12 obstruction rectangles). The latency rose
by 18 ps with the wider clusters, which the top's tree takes from the
partition's timing views.

Top
---

The first top trial read the first partition trial's views. With the
tables balanced 10 ps early and hold repaired at the tree only where it
failed, the hold buffers fell to 1,166 and none stood before the tables. On
the second partition's views the same flow gave 2,353: synthesis and
placement ran again on the new views, and the word register's single gate
took 973 buffers again, with 714 before the probe-word outputs. The word
register's cause is structural (plan, Gated branches), so the third trial
splits every gate of more than 96 flops by place into copies of up to 32
before the tree (``flow/engine/cts.tcl``): the word and output registers
into 16 each, the lanes into 12, the configuration registers into 5 and the
broadcast data into 4. On the same placement the word register's buffers
fell from 973 to 141 and the total to 1,380.

The third trial's sign-off passed every check but the record: +30.1 ps of
setup, +14.2 ps of hold at FF, 68.55 mW. Its hold was 4.4 ps above the
target, bought with a 16 ps pad on the global routes. The fourth trial pads
12 ps, and ``--only slack,clocks,electrical`` read +32.8 ps of setup and
+10.1 ps of hold, with 1,199 hold buffers.

A review of the split on the fourth trial (rows C11 to C15 of the review
table) found the gated groups up to 13.6 ps off their aims after extraction,
because the top's placement estimate is 79 ps early, and lane and
broadcast copies that served flops on both sides of a table column. The
fifth trial groups the copies by band before height and balances the gated
groups a second time on the global routes. Its hold buffers fell to 671.
Two more trials balanced the tables once more after the repairs on the
global routes: the sixth changed nothing (the step kept every table), and
the seventh, which searched twice as far, left +6.7 ps of hold and was
dropped. The fifth trial is the release 1.4 top.

=============================== ============ ============ ============ ============ ============ ============ ============
Figure                          Release 1.3  Trial 1      Trial 2      Trial 3      Trial 4      Trial 5      Trial 7
=============================== ============ ============ ============ ============ ============ ============ ============
partition views                 1.3          first        second       second       second       second       second
wide gates split                no           no           no           by height    by height    by band      by band
gated groups on global routes   no           no           no           no           no           yes          yes, twice
hold pad on global routes (ps)  10           16           16           16           12           12           12
hold buffers                    2,012        1,166        2,353        1,380        1,199        671          671
of them before the word         1,018        558          973          141          115          169          not counted
register
setup at SS (ps)                +67.8        not signed   not signed   +30.1        +32.8        +25.4        +31.9
hold at FF (ps)                 +3.8         off          off          +14.2        +10.1        +10.1        +6.7
gated group farthest from the   +42.0        not read     not read     not read     -13.6 [1]_   +2.7 [2]_    +0.4 [2]_
ungated mean (ps)
spine register skew, SS (ps)    28.3         not read     not read     not read     not read     29.4         not read
=============================== ============ ============ ============ ============ ============ ============ ============

.. [1] From its aim, measured in the review.
.. [2] Largest late offset, a table; the early side is within -8.4 ps.

Hold buffers are counted by their cell names in the final netlist, each
chain followed to its first register or port. Trials 1 and 2 were judged by
the router's timer only, trials 4, 5 and 7 by ``--only
slack,clocks,electrical`` and trial 3 by a whole sign-off. In the fourth
trial 713 of the buffers stood before the ``probe_data`` outputs, whose
hold counts from the mean clock arrival with the specification's minimum
output delay of 0. In the fifth trial fewer than 110 stand there.

The second balancing is not converged on its own estimate: after its third
pass 29 of the top's 72 gated groups stood 5 ps or more off their aims on
the global routes. After extraction every group lies within its window
(``make clock-tree``), which decides, but the step's passes move groups back
and forth as much as they settle them.

The spine's registers still spread over 29.4 ps at SS, against 25.9 ps in
release 1.2. The spread lies between ungated leaves, from
``u_probe_output.valid`` at 459.0 ps to the partial-sum registers at
488.4 ps. Sink clusters within 20 um, which had cured the partition, spread
the spine over 29.9 ps at global route (28.1 ps without) and took 1,147 hold
buffers, so they were dropped at the top. The miss stands in ``tb/pending``.

The fifth trial's layout was built again from commit c082318 and signed off
with ``--record`` (``engine_signoff_6``, ``runs/signoff_6.rst``); the own
checks are in ``runs/flat_timing_6.rst``.
