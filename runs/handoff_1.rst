First hand-off build
====================

``make handoff`` was run on the layouts of ``partition_signoff_3`` and
``engine_signoff_3`` at commit 1460b99 and its follow-up on the parasitics.
It writes, for ``engine`` and ``cluster_partition`` each, the GDS, the
abstract LEF, Liberty at SS, TT and FF, the final netlist, SPEF at each
corner and the SDC of the ``func`` and ``shift`` modes, with a manifest of
their sha256 and the commit. A clean build took about a minute.

The top's Liberty views are written one corner a session, from its final
database and the partition's view of the same corner, with an SDC that
drops ``set_driving_cell`` and the case analysis. The partition's views are
those that the top was built on, made the same way. The hand-off SDC is
written from a session on the final layout, so that it no longer sources the
port-budget procedures of the sign-off installation, and each budget names the
clock pin of the port register nearest the mean arrival.

The first build scaled the slow and fast SPEF by 1.11 and 0.89 from the
nominal extraction. The kit has one set of extraction rules and sign-off
times every corner with it, so those factors were a guess. All three files
now carry the nominal extraction, which equals sign-off's own file apart
from its header. The router's own extraction was also tried and came out a
third smaller (16.8 against 23.7 MB at the top), so OpenROAD extracts.

Read-back
---------

Each level is read back in one session with its LEF, Liberty, linked
netlist, SPEF and SDC, in both modes at all three corners, and the session
fails on an error, an SDC object that is not found, or a loaded net without
parasitics at any corner.

======================== ===================== ===================
Figure                   ``cluster_partition`` ``engine``
======================== ===================== ===================
instances, ports         20,332, 665           13,686, 716
loaded nets without RC   0                     0
setup, func, SS (ps)     +17.5                 +49.9
hold, func, FF (ps)      +7.9                  +9.9
verdict                  PASS                  PASS
======================== ===================== ===================

The partition reads back as signed off (+17.6 and +7.9 ps). The top reads
setup 11 ps below its sign-off figure of +61.1 ps, at ``scan_out[4]`` in
the functional mode. The session's timer takes the early clock arrival at
an output delay's reference pin for setup, where sign-off and the flat run
take the mean, which gives that group +95.8 ps (``flat_timing_3``).

``make handoff-negative`` damages one view at a time in a scratch folder,
and the read-back fails on each::

    handoff_readback: FAIL, 1 loaded nets have no parasitics at the fast corner, first probe_in[126]
    handoff_readback: FAIL, SDC func names an object that does not exist: ... port 'psum_ready' not found
    handoff_readback: FAIL, .../cluster_partition_func.sdc does not stand alone, line 28: source /opt/signoff/sdc.tcl

Not done: the GDS is copied and hashed but not opened in the read-back.
The top's Liberty model leaves out the false path from ``reg_rst_n`` to
``reg_ack``, which integration takes from the hand-off SDC. The SRAM views
are typical-only, so the macros' timing in every view is an estimate.
