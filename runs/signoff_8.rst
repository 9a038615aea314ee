Sign-off of release 1.5 with the designed clock tree
====================================================

The partition was laid out again with its spare nets held to M2 and M3, the
top was built again on the partition's new views with the designed clock
tree (``runs/clock_trees_3.rst``), and the ECO was made again on that base
(``runs/eco_3.rst``). Each layout was signed off with ``--record``:

========================== ==================== ====================================
Run                        Layout               Verdict
========================== ==================== ====================================
``partition_signoff_8``    partition, 47e099c   ``SIGNOFF PASS cluster_partition: 28
                                                passed``
``engine_signoff_8``       base top, 2c374fd    ``SIGNOFF PASS engine: 29 passed``
``engine_eco_signoff_2``   ECO top, 2c374fd     ``SIGNOFF PASS engine_eco: 30 passed``
========================== ==================== ====================================

The top's layouts of commit 2c374fd were rebuilt at commit af6a6d4, whose
flow scripts differ only in comments and setting labels, and came out with
the same DEF, byte for byte.

============================ =============== =============== ===============
Figure                       partition       base top        ECO top
============================ =============== =============== ===============
setup at SS (ps)             +20.1           +31.6           +31.6
hold at FF, every mode (ps)  +11.2           +11.4           +11.4
power at TT (mW)             14.72           68.97           68.98
wire (um)                    132,440         149,360         150,240
cell area (um²)              3,046.6         1,892.3         1,892.3
============================ =============== =============== ===============

Against the first 1.5 layouts (``runs/signoff_7.rst``) the partition moved
by less than 1 ps, and the top gained 1.5 ps of setup and lost 1.2 ps of
hold at FF, with 730 fewer hold buffers and 0.14 mW less power. Hold at FF
stays above the bars of release 1.4 (+8.5 ps in the partition, +10.1 ps at
the top). The ECO top's frozen check passed against the routed base
(``PASS  frozen  19 of 19 items``), and its goals held::

    PASS  goals        9 of 9 items passed, 0 s

The new top placement gives the spare cover ten groups (200 cells, every
register within 44.1 um) where the first 1.5 top had eight, and the
partition keeps its eleven (27.8 um). Every spare net of both levels runs
on M1 to M3 (``make spare-cells``).

Sign-off's timing logs of the top carry no STA-1652 warning, which the
first layout with the designed tree had (review row E1).

The partition's function check now also runs the partition's own bench as
an extra bench, which catches control mutant 105. At a release only the
engine's bench counts there, and control reads 17 of 20 against the bar of
14.

What was not checked
--------------------

Sign-off's DRC deck drew 36 of each level's 100 windows, as in earlier
releases. The SRAM views are abstract and typical-only, so macro timing and
power are estimates.
