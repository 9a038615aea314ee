Releases
========

A release of Bekasi-CE is one commit at which both levels, the hardened
partition ``cluster_partition`` and the top ``engine``, sign off. Its
release run is ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone
with an empty build folder. It builds both levels from RTL to GDS, signs
each level off with the release bars (nothing may be open, and the record
in ``runs/signoff.csv`` is compared), runs the project's own checks and
ends with ``make handoff`` and its read-back. The run is recorded in
``runs/``, and the commit that carries the record is tagged.

======= ================= ====== ======================== ===========================
Release Commit            Tag    Release run              Result
======= ================= ====== ======================== ===========================
1.6.1   9f02296           v1.6.1 ``runs/release_9.rst``   signed off, both levels;
                                                          starting utilization open
1.6     c81f1af           v1.6   ``runs/release_8.rst``   signed off, both levels;
                                                          starting utilization open
1.5     8e6d2ac           v1.5   ``runs/release_7.rst``   signed off, three
                                                          layouts; nothing open
1.4     c082318           v1.4   ``runs/release_6.rst``   signed off, both levels;
                                                          spine skew open
1.3     e639762           v1.3   ``runs/release_5.rst``   signed off, both levels
1.2     1b2e5fe           v1.2   ``runs/release_4.rst``   signed off, both levels
1.1     7c4ba8e           v1.1   ``runs/release_3.rst``   signed off, three
                                                          configurations
1.0     7c7928d           v1.0   ``runs/release_2.rst``   signed off, both levels
======= ================= ====== ======================== ===========================

Release 1.6.1
-------------

======================= =====================================================
Commit                  9f02296
Tag                     ``v1.6.1``, on the commit that records the release run
Release run             ``runs/release_9.rst``
Build                   ``git checkout 9f02296 && make signoff``
Sign-off runs           ``partition_signoff_11`` and ``engine_signoff_15``
                        (``runs/register_reset_1.rst``)
Own checks              ``flat_timing_11``
Records                 ``runs/register_reset_1.rst``
======================= =====================================================

Release 1.6.1 is release 1.6 with the register port's reset mended. It
keeps the function and the cycle behaviour at every port but these:

- Outside test mode the port passes no request to the core from the moment
  ``reg_rst_n`` falls, and a request seen at an edge with ``reg_rst_n`` low
  is never started, in either mode (interface, Resets).
- At power-up the two resets keep the order that the interface gives in
  Resets.

The partition's layout is that of 1.6. The top was laid out again from
its floorplan, and its flow changed in two places:

- The port buffer of ``scan_en`` drives two fixed buffers, one for the
  copies' pins and one for the spine, so that the enable reaches every scan
  flop within the tester's 2.0 ns.
- A clock trim stage after routing resizes a leaf or a tap whose gated
  groups lie more than 7 ps from the ungated mean on the extracted routes.

The scripts and patches of the earlier ECOs are back in the tree under
``eco/`` and ``tools/eco/``, outside the build and CI.

The release run gave::

    SIGNOFF PASS cluster_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup is +19.4 ps in the partition and +25.2 ps at the top at SS, hold at
FF +13.6 and +10.6 ps, and the partition and engine draw 16.30 and
76.07 mW against goals of 18.8 and 84.7 mW. The release run ended
``RELEASE OPEN`` on one listed row: the partition's starting utilization
is 56.1% at the floorplan stage against the specification's 56%.

Release 1.6
-----------

======================= =====================================================
Commit                  c81f1af
Tag                     ``v1.6``, on the commit that records the release run
Release run             ``runs/release_8.rst``
Build                   ``git checkout c81f1af && make signoff``
Sign-off runs           ``partition_signoff_10`` and ``engine_signoff_12``
                        (``runs/clock_trees_4.rst``)
Own checks              ``flat_timing_10``
Records                 ``runs/grade_1.rst``, ``runs/clock_trees_4.rst``
======================= =====================================================

Release 1.6 is the 1.25 GHz grade of release 1.5: ``clk`` runs at 800 ps
in ``func`` at SS with 5% OCV. It keeps the function and the cycle
behaviour at every port, the partition's abstract and the top's floorplan,
and changes these:

- The constraints of both levels take the 800 ps period, and the bounds
  that derive from it follow (plan, Speed grade of release 1.6). Synthesis
  builds each sum tree with a carry network sized to the clock, so no
  stage boundary moved.
- ``STATUS.SATURATED`` is in the RTL, and the ECO stage has left the flow.
  Release 1.5 builds from its tag.
- The clock trees are balanced on wire capacitance scaled to what
  extraction reads, the top's buffers ahead of its leaves are sized and
  removable, and the partition balances its gated groups again on the
  global routes. Every clock-tree bar holds at SS, TT and FF.
- The flow's own timing sessions time the registers behind clock gates in
  ``shift`` and ``capture``.

The release run gave::

    SIGNOFF PASS cluster_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup is +19.4 ps in the partition and +17.0 ps at the top at SS, hold at
FF +13.6 and +12.3 ps, and the partition and engine draw 16.30 and
76.10 mW against goals of 18.8 and 84.7 mW.
The release run ended ``RELEASE OPEN`` on one listed row: the partition's
starting utilization is 56.1% at the floorplan stage against the
specification's 56%.

Release 1.5
-----------

======================= =====================================================
Commit                  8e6d2ac
Tag                     ``v1.5``, on the commit that records the release run
Release run             ``runs/release_7.rst``
Build                   ``git checkout 8e6d2ac && make signoff``
Sign-off runs           ``partition_signoff_8``, ``engine_signoff_8`` (base
                        top) and ``engine_eco_signoff_2`` (ECO top),
                        ``runs/signoff_8.rst``
Records                 ``runs/spare_cells_1.rst``, ``runs/eco_2.rst``,
                        ``runs/eco_3.rst``, ``runs/clock_trees_2.rst``,
                        ``runs/clock_trees_3.rst``
======================= =====================================================

Release 1.5 keeps the function, the partition's abstract and the top's
floorplan, and changes these:

- Both levels carry groups of 20 tied spare cells, 11 in the partition and
  10 at the top, within 30 and 50 um of every register, their flops on the
  ungated trees and in the scan chains, and their nets on M1 to M3 (plan,
  Spare cells).
- ``STATUS.SATURATED`` (interface, Registers) is added by a metal-only ECO
  on the routed base top: 23 spares reconnected, 40 nets rerouted on M1 to
  M3, no cell changed and M4 to M9 unchanged. The RTL, bench and model
  changes are the patches in ``eco/``, which make applies to a copy, so the
  sources build the base. The hand-off ships the ECO top.
- The top's ``clk`` tree is built to a designed structure (plan, Top clock
  structure): its registers arrive at 401.5 ps at SS, spread over 25.3 ps,
  every gated group within its window and the copies' registers within
  1 ps of the top's. The top takes 441 hold buffers.
- ``make signoff`` runs every step to the end and ends as sign-off does.

The first layouts of release 1.5 (commit 1fadcb5, ``runs/signoff_7.rst``)
were signed off too, with the builder's tree. Their top missed two
clock-tree targets, and no release run was made of them.

Release 1.4
-----------

======================= =====================================================
Commit                  c082318
Tag                     ``v1.4``, on the commit that records the release run
Release run             ``runs/release_6.rst``
Build                   ``git checkout c082318 && make signoff``
Sign-off runs           ``partition_signoff_6`` and ``engine_signoff_6``
                        (``runs/signoff_6.rst``)
Own checks              ``flat_timing_6``
Clock-tree trials       ``runs/clock_trees_1.rst``
======================= =====================================================

The release run gave::

    SIGNOFF PASS cluster_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.4 keeps the function, the partition's abstract and the top's
floorplan of release 1.3, and changes these:

- Scan capture (``test_mode`` high, ``scan_en`` low) is a timed mode at both
  levels, on the tester's 10 ns, with the resets driven as tester inputs
  through the bypass. The tester's rules (one clock a capture cycle, the
  window of ``scan_en``) are in the interface specification, section Test.
  Capture at speed is not timed.
- Every gated group is balanced after the tree against its level's ungated
  registers, a macro group 10 ps before them, and at the top again on the
  global routes. The top's clock gates of more than 96 flops are split by
  place into copies of up to 32. The partition clusters its tree's sinks
  within 20 um. The tables' late clocks and the word register's deep gated
  subtree, which had taken 1,409 of the top's 2,012 hold buffers, were the
  traced causes (plan, Clock trees).
- Hold is repaired in all three modes. Hold at FF is +8.5 ps in the
  partition and flat and +10.1 ps at the top, the top holds 671 hold
  buffers, setup is +26.5 and +25.4 ps, and the partition and engine draw
  14.60 and 68.58 mW.
- The testbench resets each domain in test mode in mid-traffic, places the
  access after each reset in its first cycle, and the netlist bench reads
  ``LATENCY`` while words leave. The reset-bypass mutant of release 1.3's
  second draw is caught.
- The clock and test-mode plan was reviewed before any of it was committed
  and before the first trial (review table, rows C1 to C10), and the gate
  split afterwards (C11 to C15).

The skew among the spine's registers (29.4 ps at SS) misses the release
1.2 figure of 25.9 ps and stands in ``tb/pending``. The top's registers are
clocked about 74 ps later at SS than in release 1.3, which the chip's tree
must allow for (integration notes, Insertion delay).

Release 1.3
-----------

======================= =====================================================
Commit                  e639762
Tag                     ``v1.3``, on the commit that records the release run
Release run             ``runs/release_5.rst``, 3,472 s (58 minutes) at
                        eight threads
Sign-off runs           ``partition_signoff_5`` and ``engine_signoff_5``
                        (``runs/signoff_5.rst``), on the layouts of d582834
Own checks              ``flat_timing_5``
======================= =====================================================

The release run gave::

    SIGNOFF PASS cluster_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.3 recovers power and keeps the function of release 1.2, the
partition's outline, pins and abstract, and the top's outline. Every SRAM
clock pin is gated in its wrapper by the pin's own access enable, so a
macro is clocked only in the cycles in which it is read or written (plan,
sections Memories and Power). A partition draws 14.61 mW at TT over the
sustained workload, against 29.00 mW for release 1.2 over the same window
and a goal of 16.0 mW. The engine draws 68.50 mW against 134.33 mW and a
goal of 72.0 mW (``runs/signoff_5.rst``). The partition's layout changed on
purpose, and ``make abstract-unchanged`` holds its abstract's pins and
obstructions to a listing of the 1.2 abstract
(``scripts/partition_abstract.txt``). The top keeps its 1.2 floorplan
(49,457 um², goal 50,000 um²).

Both levels were signed off against the locked limits, power goals
included, first with ``--record`` on the layouts of commit d582834
(``runs/signoff_5.rst``) and then with the release bars (29 and 30 checks,
``runs/release_5.rst``). Flat timing across both levels closed in both
modes at SS and FF, and every own check passed (``runs/flat_timing_5.rst``).
``tb/pending`` was empty.

The design of release 1.3 is that of commit e639762. ``make signoff`` with
the release bars, in a fresh clone of it with an empty build folder, gave
``SIGNOFF PASS`` for ``cluster_partition`` and ``engine``, every own check
passed, and the hand-off read back clean (``runs/release_5.rst``). The tag
``v1.3`` is on the commit that records that run. Against e639762 it changes
only documents, records, the tools' log excerpts, the default run of ``make
port-table`` and the measurement ``make bus-layers-partition``, none of
which a build stage reads. The README's status table and the plan's
figures come from the release run and from the sign-off runs
``partition_signoff_5`` and ``engine_signoff_5`` of commit d582834. The
design, constraints and flow of d582834 equal those of e639762, and the
release run matched its recorded figures.

Release 1.3 builds and signs off from its design commit with::

    git checkout e639762 && make signoff

The clone must stand beside the lock of release 1.3, or beside no lock.
The limits of release 1.4 time a capture mode that release 1.3 does not
constrain, so release 1.3 is rebuilt away from the 1.4 lock, as release
1.2 was rebuilt away from the lock of release 1.3.

Release 1.2
-----------

======================= =====================================================
Commit                  1b2e5fe
Tag                     ``v1.2``
Release run             ``runs/release_4.rst``, 2,029 s (34 minutes) at
                        eight threads
Sign-off runs           ``partition_signoff_4`` and ``engine_signoff_4``
                        (``runs/signoff_4.rst``)
Own checks              ``flat_timing_4``
======================= =====================================================

The release run gave::

    SIGNOFF PASS cluster_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.2 laid the top out anew in 49,457 um² (release 1.1: 54,589 um²)
with the ``LATENCY`` register in the RTL (``runs/release_4.rst``).
Releases 1.0, 1.1 and 1.2 share one partition layout, whose final DEF the
1.2 flow rebuilt byte for byte.

Release 1.2 builds and signs off from its design commit with::

    git checkout 1b2e5fe && make signoff

A fresh clone of the tag ``v1.2`` in a folder with no lock beside it ran that
command to the end with exit 0 in 53 minutes at eight threads on this
machine. It gave ``SIGNOFF PASS`` at both levels (the lock check found
nothing to compare), the partition's final DEF equal to its checksum, every
own check passed, and a hand-off that names release 1.2. This rebuild has
no record of its own in ``runs/``. Beside the lock of release 1.3,
``signoff lock`` in that checkout reports the two limits files as changed,
because the 1.3 limits add the power goals. Release 1.2 is therefore
rebuilt away from that lock.

Release 1.1
-----------

======================= =====================================================
Commit                  7c4ba8e
Tag                     ``v1.1``
Release run             ``runs/release_3.rst``, 3,185 s (53 minutes) at
                        eight threads
ECO and its sign-off    ``runs/eco_1.rst``,
                        ``runs/engine_latency_signoff_1.rst``
======================= =====================================================

The release run gave::

    SIGNOFF PASS cluster_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS engine_latency: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.1 added the ``LATENCY`` register as a functional ECO of eight
cells on the routed top of release 1.0 (``runs/eco_1.rst``,
``runs/engine_latency_signoff_1.rst``). Its release run gave ``SIGNOFF
PASS`` for all three configurations (``runs/release_3.rst``). The 1.1 top
stays buildable from its commit, where this command repeats the whole
release run::

    git checkout 7c4ba8e && make signoff

There, ``make partition`` followed by ``make eco-signoff`` builds the
partition, the 1.0 top and the ECO top, and signs off the ECO top alone.

Release 1.0
-----------

======================= =====================================================
Commit                  7c7928d
Tag                     ``v1.0``
Release run             ``runs/release_2.rst``, 57 minutes at eight threads
Sign-off runs           ``partition_signoff_3`` and ``engine_signoff_3``
                        (``runs/signoff_3.rst``)
Own checks              ``flat_timing_3``
======================= =====================================================

The release run gave::

    SIGNOFF PASS cluster_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.0 is the first signed-off design, with the partition layout that
releases 1.1 and 1.2 keep and a top of 54,589 um² (``engine_signoff_3``).
Both final DEFs of its release run came out byte-identical to those of the
working build that ``runs/signoff_3.rst`` signed off. An earlier run of
``make signoff`` from a clean clone, of commit 49b152c, is recorded in
``runs/release_1.rst``.
