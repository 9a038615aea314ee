Sign-off of the ECO top
=======================

``signoff/engine_latency.toml`` signs off the top of release 1.1. It
includes the top's locked limits unchanged, names the patched copy of the
sources (``designs/engine_latency.json``), takes the synthesized patched RTL
as ``files.synth`` and the ECO's DEF and GDS as the layout, and holds a
frozen table against the routed 1.0 DEF that keeps ports, clock tree,
placement, pins, pin order and outline. Its goals bound the cells and nets
that the cone allows (plan at 7c4ba8e, Release 1.1 ECO). The partition's
views are those of release 1.0. The configuration and its design file left
the tree in release 1.2 and stand as they were at commit 7c4ba8e.

The whole run at commit 0295229 passed every check but the record, which
had no row yet for ``engine_latency``. The same layout was then run whole
with ``--record``, which wrote its 16 figures into ``runs/signoff.csv``
(commit e4834b1)::

    SIGNOFF PASS engine_latency: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check found 0 changes in each of its six kinds, and the goals
read::

    cells_moved 0 (at most 0), cells_removed 0 (at most 0), cells_added 8 (at most 8), nets_rerouted 27 (at most 27)

Equivalence proved the final netlist equal to the patched synthesis, and
the rtl check matched it to the patched RTL. The bench passed its 12 runs
on the RTL, and on the synthesized and the final netlist from four starts
each (gatesim, 24 of 24 items).
Coverage is 100% of 533 lines and 219 branches. Mutants drew the same 30
and 20 as the 1.0 top, and the same ones survive (four of the 30 and one of
the 20, so 26 and 19 caught), which ``engine_signoff_2`` argues. None was
drawn in the new logic.

========================== ==================== ==========================
Figure                     ``engine_signoff_3`` ``engine_latency_signoff_1``
========================== ==================== ==========================
setup, func, SS (ps)       +61.1                +61.1
hold, FF (ps)              +9.6                 +9.6
synthesized cells          6,707                6,771
placed cells               13,679               13,687
cell area (um²)            1,913.2              1,914.0
power, TT (mW)             125.53               125.53
IR drop, VDD / VSS         1.676% / 1.259%      1.676% / 1.259%
bench cycles, workload     24,265               24,339
die area (um²)             54,589               54,589
========================== ==================== ==========================

The workload run counts 74 more cycles, since the patched bench adds its
``LATENCY`` reads to that run. The run took 22 minutes at eight threads, most of it
mutants and the deck. The deck ran on 118 of 588 windows, as sign-off draws
them. Nothing was waived, and signoff/pending stays empty.
