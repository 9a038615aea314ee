Second sign-off of the top
==========================

The top was rebuilt on the M8 and M9 mesh (``engine_route_2``) at commit
518f788 and run whole through sign-off with ``make engine-signoff
SIGNOFF_ARGS=--record``, after the partition's own whole run had passed on
the same RTL and bench (``partition_signoff_2``). The run passes::

    SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable in a run that writes the record; the
top's 16 figures are now in ``runs/signoff.csv``.

Results
-------

========================== ============ ============
Mode and corner            Setup (ps)   Hold (ps)
========================== ============ ============
func, SS                   +61.1        +34.8
func, TT                   +197.5       +20.1
func, FF                   +255.3       +9.6
shift, SS                  +261.9       +34.8
shift, FF                  +616.9       +9.6
========================== ============ ============

The worst setup end is still the partial-sum adder
(``u_probe_combine.partial[75]`` to ``sum_q[19]``). The worst hold end at FF
is the scan input of a partition (``scan_in[2]`` to
``u_partition1/scan_in[0]``).

============ ======= =====================================================================
Check        Result  Lines of the report
============ ======= =====================================================================
ir           pass    1.676% on VDD (11.7 mV at ``u_partition1``), 1.259% on VSS, limit 2%
power        pass    125.5 mW at TT on the workload, 123.3 mW of it in the macros
crossings    pass    7 of 7
structure    pass    7 of 7, with 12 reserved ``reg_wdata`` bits listed
mutants      pass    26 of 30 caught (86.7%), 19 of 20 in control logic
coverage     pass    lines 531 of 531, branches 217 of 217
clocks       pass    445 ps mean latency at SS, 17 ps skew, 10.8 ps port skew, 24.9 ps slew
drc          pass    0 judged violations on 118 of 588 windows
levels       pass    the partition's whole run passed on this GDS and RTL
============ ======= =====================================================================

The drop is read with the feed points of ``scripts/bump_sources.py``: each
rail's bumps 50 um apart, the two grids half a pitch apart, and a 16 um pad
on each bump that joins the M9 straps of its rail under it. The worst node
is the centre of a partition, as before.

========================== ============ ============
Figure                     Sign-off 1   Sign-off 2
========================== ============ ============
verdict                    FAIL         PASS
setup slack (ps)           +78.2        +61.1
hold slack (ps)            +9.6         +9.6
IR drop, VDD               2.24% [1]_   1.68%
IR drop, VSS               2.04% [1]_   1.26%
mutants caught             25 of 30     26 of 30
placed cells               13,158       13,679
signal wire                148,360 um   147,488 um
========================== ============ ============

.. [1] Fed over every M9 strap; 4.78% and 3.37% under bumps 50 um apart.

Survivors
---------

Four mutants of the top survive. None changes an outcome that the interface
specification fixes:

- 6 resets ``interval`` of one interpolator to 8. Before the first priming
  the accumulator and the step are zero, so the interval has no effect, and
  priming loads it (Interpolation).
- 8 holds ``coef_valid`` high during the core reset. Every partition input
  is registered, so a partition leaves reset one edge after the spine and
  never takes it (Partition ports).
- 10 stages slot 0 of ``u_partition2`` again while the held point is slot
  0's own, which writes the same value (Partition ports, Interpolation).
- 19 leaves the first flop of the acknowledge synchronizer out of the
  register-port reset. A register-port reset lasts at least four edges, and
  the flop has taken the fallen acknowledge long before it ends (Resets).

Mutant 3, which made the core perform every register access twice, survived
the first sign-off. The ``core_reset_register`` run now ends a core reset just
after each of the first six ``reg_clk`` edges of an INTERVAL write, and
expects the write to stay cleared when ``reg_ack`` rose before the core left
reset. Under the mutant the core performs the write again after the reset.
