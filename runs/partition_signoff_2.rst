Second sign-off of the partition
================================

The partition was rebuilt from a clean build folder at commit 518f788, with
the layout stages pinned at eight threads, and gave the same netlist, layout
and views as the first sign-off. Its whole run passes::

    SIGNOFF PASS cluster_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The run was repeated because the partition is tested inside the top's RTL,
which changed in its reset synchronizer (the test bypass is now two kit
cells). Every figure equals that of the first sign-off within the 2% of the
recorded row.

============ ======= =====================================================================
Check        Result  Lines of the report
============ ======= =====================================================================
slack        pass    setup +17.6 ps (func, SS), hold +7.9 ps (func, FF)
clocks       pass    port skew 10.3 ps at SS, clock slew 24.9 ps
routing      pass    0 violations, 0 opens, 0 shorts of 23,888 signal nets
bench        pass    15 of 15, through engine_tb at all four copies
gatesim      pass    24 of 24
coverage     pass    lines 203 of 203, branches 59 of 59
mutants      pass    29 of 30 caught, 17 of 20 in control logic
power        pass    27.1 mW on the workload
ir           pass    0.554% on VDD, 0.552% on VSS, limit 1%
record       pass    17 of 17 figures within 2% of ``runs/signoff.csv``
============ ======= =====================================================================

A run before this one, on commit 3d3bb23, failed gatesim in all 24 runs::

    %Error: spine_register_file.sv:84: Assertion failed in engine_tb.dut.u_register_file.request_held: request fields changed while the synchronized request was up

The two handshake assertions of the register crossing then stood in the
RTL. The gate-level bench starts from drawn states, so in its first cycles
the assertions compared against a history that the design never had. The
assertions were moved into a checker that the four-state bench run binds
into the RTL and that starts once its domain's reset has been seen.

The survivor of the mutant check is a stuck-at 0 on the test enable of one
clock gate (``u_inputs.u_config_gate``), which only scan mode shows.
