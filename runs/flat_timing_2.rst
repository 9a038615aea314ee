Flat timing on the signed-off pair
==================================

Both levels were timed as one design with ``make flat-timing`` after their
second whole sign-off runs (``partition_signoff_2`` and
``engine_signoff_2``). The top's final netlist was linked with the
partition's final netlist under each of the four instances, and each level
was annotated with the parasitics of its own sign-off run, the partition's
file once for every copy. Every mode and corner closes, with no loaded net
left without parasitics::

    annotation 0 loaded nets without parasitics, 294 drivers without a load
    flat_timing: MET

============ ======== ======== ========== ========== ========== ==========
Mode, corner Setup    Hold     Setup, top Setup,     Hold, top  Hold,
                                          partition             partition
============ ======== ======== ========== ========== ========== ==========
func, SS     +17.6    +21.9    +61.1      +17.6      +34.8      +21.9
func, FF     +259.7   +5.3     +259.7     +268.9     +10.7      +5.3
shift, SS    +261.9   +21.9    +261.9     +5,148.8   +38.2      +21.9
shift, FF    +616.9   +7.9     +616.9     +5,297.2   +12.5      +7.9
============ ======== ======== ========== ========== ========== ==========

All slacks are in ps.

Setup inside the partition equals the partition's own sign-off (+17.6 ps),
and the top's endpoints equal the top's (+61.1 ps), so the timing views
hide no path across the boundary. Hold at the fast corner inside the
partition is 5.3 ps in the flat run against 7.9 ps alone, because each copy
now sees the clock arrival of the top's tree at its pin.
The worst flat hold path runs from the top's ``scan_in[2]`` port into
``u_partition1/u_combiner.g_slot[2].low[80]`` (func, FF), through the
scan input of that flop. An earlier version of this record named a scan
path to ``scan_out[4]``, which the hold report does not show.

The slack of each bus is in the bus plan. The four corners took 13 minutes
in OpenSTA at eight threads.
