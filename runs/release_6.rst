Release 1.4
===========

Commit c082318 was cloned into an empty folder directly under the work
area, beside the lock of release 1.4, with ``build`` linked to a new empty
folder, so that no stage was taken from an earlier build. The release run
was ``make signoff SIGNOFF_ARGS=--release`` at eight threads: it builds
both levels from RTL to GDS, checks the partition's abstract against the
listing of the 1.2 abstract, signs each level off with the release bars
(nothing may be open, and the record is compared), runs the project's own
checks over both levels in all three modes and ends with ``make handoff``
and its read-back. It ended with exit 0 after 3,667 s (61 minutes). For its
first half a working build and a CI run in other folders shared the
machine::

    SIGNOFF PASS cluster_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock, the goals and the record passed at both levels::

    PASS  goals        2 of 2 items passed
    PASS  record       17 of 17 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       18 of 18 items passed

The goals include both power goals (16.0 and 72.0 mW) and the top's die
area of 49,457 um² against 50,000. Both final DEFs have the checksums of
the working build that ``partition_signoff_6`` and ``engine_signoff_6``
signed off (``18c5b051057dd8d3`` and ``82bcba86adae1a63``, the first 16
digits of their sha256).

Own checks and hand-off
-----------------------

Every own check passed; the figures are those of ``runs/flat_timing_6.rst``:

- flat timing MET in ``func``, ``shift`` and ``capture`` at SS and FF;
- netlist latency 28 for all 104 words, ``LATENCY`` read 28 while 3 words
  left;
- IR sum, bump feed points, SLVT share (16.24% and 5.15%);
- scan shift through all 11 chains on the placed and on the routed
  netlists, unknowns after reset, the four-state bench (12 runs);
- floorplan checks (31 and 38 rules), abstract equal to the 1.2 listing and
  its negative case;
- equivalence of both routed netlists with the RTL (the top's 48 copies of
  clock gates folded), and the fold's negative case refused;
- clock-tree measurement at SS, TT and FF, port-group slack in three modes,
  power by class.

``make handoff`` wrote the views of both levels, with the SDC of ``func``,
``shift`` and ``capture``, and a ``MANIFEST`` whose first lines name release
1.4 and commit c082318 with a clean tree. The read-back passed at both
levels::

    handoff_readback: PASS
    handoff_readback: PASS

What stays open
---------------

The spine's register skew (29.4 ps at SS against the 25.9 ps of release
1.2) stands in ``tb/pending``, which is a row of the project's own and not
a sign-off key, so the release bars did not see it. The release run was
made once. The tag ``v1.4`` is on the commit that records this run, which
differs from c082318 only in documents, records, layout pictures, the
tools' log excerpts, the pending row and the run that ``make port-table``
names by default, none of which a build stage reads.
