Runs
====

Each row is one run of the partition flow that decided something. Slacks are
at the slow corner (SS, 0.63 V, 100 C) with 5% OCV derates and the clock
uncertainty of the functional constraints, on estimated wires and ideal
clocks. Area counts standard cells, taps (after placement) and macros. Routing has not been
run, so no DRC count exists yet.

=========================== ============ ======== ======== ========= ======== ===== ============
Run                         Stage        WNS (ps) TNS (ps) Hold (ps) Overflow DRC   Area (um²)
=========================== ============ ======== ======== ========= ======== ===== ============
`partition_synth_1`_        synthesis    +1 [1]_  0        not timed          n/a   4,478
`partition_place_1`_ 92 um  placement    +15.3    0        +14.8     0.099    n/a   4,937
`partition_place_1`_ 94 um  placement    +14.2    0        +9.9      0.099    n/a   4,913
=========================== ============ ======== ======== ========= ======== ===== ============

.. [1] Synthesis estimate of the layout (FLOW-040), not a timing of a placement.

.. _partition_synth_1: partition_synth_1.rst
.. _partition_place_1: partition_place_1.rst
