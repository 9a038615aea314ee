Top routing and finish
======================

The top was routed on the tree of ``engine_cts_1``, rebuilt from synthesis
on the partition's routed views (``cluster_partition.lef`` and the slow and
fast timing views). Signals use M2 to M7 with pin access on M1, and over
the partitions only M7, since their abstracts block M1 to M6 across the
outline. Global routing uses a capacity adjustment of 0.25 on every layer.

Global route
------------

The first routes overflowed on 4,295 gcell edges and the router cleared
them within its own rounds. The final congestion report after repair has
no overflow, with 10.09% of the capacity in use (263,675 of 2,614,180). Its
tightest area, from (107.2, 112.9) to (109.4, 115.1) um, is at 93% of what
detailed routing can fill, and 0.0% of the die is above 100% (the log
excerpts in the tools folder). This window is the mouth of the west channel
at the table block.
Repair on the global routes buffered about 2,200 nets into or over the
partitions for sharper edges (2,280 buffers, 0.4% of the area) and added
690 hold buffers. Setup went from +35.8 to +63.7 ps and hold from +8.1 to
+10.5 ps.

Ports on the straps
-------------------

The first detailed route on the estimated view left 25 violations, all of
them at ports. The pins had been placed before the grid, and pins of
``smp_data``, ``coef_tdata`` (M6, west) and ``reg_*`` (M5, north) lay on
supply straps of their own layer. The router reported, among others,
shorts to VSS at ``smp_data[14]`` on M6 and at ``reg_wdata[6]`` on M5, and an
end-of-line keep-out fault against VSS at ``coef_tdata[13]`` on M6.

The tree stage now moves each such pin along its edge by whole tracks
until it stands one pitch clear of the straps. A clearance of the bare
minimum spacing left one fault against a wide M5 strap (``reg_addr[6]``);
one pitch cleared it. Twelve or thirteen pins move, by a few tracks each,
depending on the placement.

============================== ========== =============== ==============
Figure                         Pins kept  Spacing clear   Pitch clear
============================== ========== =============== ==============
pins moved                     0          12              13
detailed route violations      25         1               0
============================== ========== =============== ==============

Fill and extraction
-------------------

Every free site of the rows is filled with the plain fillers of its flavour
(about 332,000 instances, most of them in the lightly used spine). The router's
check on the filled design gives 0 violations. Parasitics are extracted
once, since the kit has one set of rules, and read for both corners.

Timing after extraction
-----------------------

Worst slacks from the flow's own timing of the routed top (``make
engine-timing``), 5% OCV and the uncertainties of the constraints. The
partition is timed by its views, not flat.

===== ======= ============= ============
Mode  Corner  Setup (ps)    Hold (ps)
===== ======= ============= ============
func  slow    +71.1         +32.6
func  fast    +249.3        +9.8
shift slow    +226.5        +32.6
shift fast    +597.2        +9.8
===== ======= ============= ============

The worst setup path is the partial-sum adder of the east band
(``u_probe_combine.partial[120]`` to ``sum_q[19]``). The worst hold end is
``reg_wdata[6]`` into ``u_register_port.request_wdata[6]``. On an earlier build
the partitions' scan outputs into the top's ``scan_out`` ports, which carry
half of the core period in the functional mode, were the worst setup paths
(+64.7 ps), and the ``coef_tdata`` inputs the worst hold ends.

GDS
---

The DEF is streamed with KLayout and the kit's layer map, with the LEF
files given by full path, and merged with the kit's cell GDS and the
partition's own GDS. The tables keep the pins of their LEF abstract, as
the kit has no layout for them. Pin shapes arrive on datatype 251 only,
so those of the top's ports and of the partitions' pins are drawn on the
metal datatype in the top cell too.

What was not checked
--------------------

Flat timing across the partitions was not run. Sign-off of this layout is
in ``engine_signoff_1``.
