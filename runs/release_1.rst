Release run from a clean clone
==============================

``make signoff`` was run in a fresh clone of commit 49b152c, with an empty
``HOME`` and a ``build`` folder that started empty but for the partition's
layout stages, which an earlier attempt on the same clone had built. That
attempt, on commit 57642d5, had stopped at the top's synthesis, because the
partition's views were not made before the top's flow read them; commit
49b152c makes them first. The run took 49 minutes and ended with exit 0::

    SIGNOFF PASS cluster_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both record checks compared the run's figures with ``runs/signoff.csv`` and
passed (17 figures of the partition, 18 of the top). The partition's views
and final DEF and the top's final DEF came out identical, byte for byte, to
those of the working build at eight threads. The top's GDS differs only in
2,310 bytes of the structures' time stamps.

=============================== =========================================
Own check                       Result
=============================== =========================================
flat timing, func SS            setup +17.6 ps, hold +21.9 ps, MET
flat timing, func FF            setup +259.7 ps, hold +5.3 ps, MET
flat timing, shift SS and FF    hold +21.9 and +7.9 ps, MET
latency in netlist simulation   28 cycles for every word, bound 34
IR drop, both levels added      2.231% VDD, 1.811% VSS, limit 3%
bump feed points                equal to ``signoff/engine.toml``
SLVT share, final layouts       14.09% and 3.63%, limit 32%
scan shift, both levels         PASS
unknowns after reset            PASS
partition floorplan             29 passed, 0 failed
=============================== =========================================
