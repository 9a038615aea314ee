Bekasi-CE interface
===================

Bekasi-CE takes one complex sample every 16 core cycles and returns a
512-bit word of 16 complex probe samples for it. Each probe sample is the
sum over twelve fading clusters of a delayed, faded and weighted copy of
the input sample. This document defines what is seen at the ports and in
the registers of ``engine``, and the ports of the partition
``cluster_partition``. It is the reference for the testbench and the
reference model.

Parameters
----------

============ ======= ===================================================
Name         Value   Meaning
============ ======= ===================================================
``CLUSTERS`` 3       clusters per partition (2 or 3)
``NC``       12      clusters in all, ``4 * CLUSTERS``
``M``        2       scan chains per partition
``N``        11      top-level scan chains: ``4 * M`` for the partitions,
                     two for the spine's ``clk`` flops, one for ``reg_clk``
============ ======= ===================================================

Cluster ``c`` is held by partition ``c / CLUSTERS`` in its slot
``c % CLUSTERS``.

Top-level ports
---------------

===================== ===== ======= =====================================================
Port                  Dir   Clock   Meaning
===================== ===== ======= =====================================================
``clk``               in            core clock, 800 ps
``rst_n``             in            core reset, asynchronous, active low
``smp_valid``         in    clk     a sample is offered in this cycle
``smp_data[23:0]``    in    clk     I in bits 11:0, Q in bits 23:12, two's complement
``coef_tvalid``       in    clk     AXI4-Stream beat valid
``coef_tdata[63:0]``  in    clk     beat data
``coef_tlast``        in    clk     last beat of a coefficient point
``coef_tready``       out   clk     the engine takes the beat at this edge
``probe_valid``       out   clk     high for one cycle with each new probe word
``probe_data[511:0]`` out   clk     probe ``k`` in bits ``32k+31:32k``, I in the low half
``reg_clk``           in            register-port clock, 10 ns, asynchronous to ``clk``
``reg_rst_n``         in            register-port reset, asynchronous, active low
``reg_req``           in    reg_clk request, held until ``reg_ack``
``reg_write``         in    reg_clk 1 for a write, 0 for a read
``reg_addr[15:0]``    in    reg_clk register address
``reg_wdata[31:0]``   in    reg_clk write data
``reg_ack``           out   reg_clk high for one cycle at the end of a transfer
``reg_rdata[31:0]``   out   reg_clk read data, valid while ``reg_ack`` is high
``scan_en``           in            scan shift enable
``test_mode``         in            bypasses the reset synchronizers, enables clock gates
``scan_in[N-1:0]``    in            scan chain inputs
``scan_out[N-1:0]``   out           scan chain outputs
===================== ===== ======= =====================================================

Chain ``2p + k`` (``k`` = 0, 1) is chain ``k`` of ``u_partition<p>``.
Chains 8 and 9 hold the spine's ``clk`` flops and chain 10 its ``reg_clk``
flops. In the RTL every ``scan_out`` bit is driven low and the chains are
stitched after synthesis. Functional simulation holds ``scan_en`` and
``test_mode`` low.

While ``test_mode`` or ``scan_en`` is high every clock gate is open, the
SRAM clocks included, and the macros take whatever the scan flops drive
onto their enables, addresses and data. The delay lines, weight sets and
cluster tables must therefore be treated as lost after a scan test: the
host resets the core and writes every weight and delay again.

Arithmetic
----------

All values are two's complement. ``round_s(v)`` is ``(v + 2^(s-1)) >>> s``,
an arithmetic shift, so halves round up. ``sat16(v)`` limits ``v`` to
-32768 .. 32767.

For accepted sample ``n`` (counted from 0 after the core reset) and
cluster ``c`` with delay ``d[c]``:

==================== ====================================================== ======
Quantity             Definition                                             Width
==================== ====================================================== ======
sample ``x[n]``      ``smp_data``; ``x[m] = 0`` for ``m < 0``               12 + 12
coefficient ``h[c]`` from the cluster's interpolator, below                 16 + 16
faded ``f[c]``       ``round_12(x[n - d[c]] * h[c])``, complex product      17 + 17
weight ``w``         ``w[set][k][c]``, set latched for the frame            10 + 10
partial sum          ``round_5(sum over the partition's slots f * w)``      24 + 24
probe ``y[k]``       ``sat16(round_6(sum of the four partial sums))``       16 + 16
==================== ====================================================== ======

The complex products are formed exactly, real part ``a.re*b.re - a.im*b.im``
and imaginary part ``a.re*b.im + a.im*b.re``, before the rounding. The
faded value always fits 17 bits and the partial sum 24 bits, so neither
saturates.

Samples and frames
------------------

A sample is accepted at a rising edge of ``clk`` where ``smp_valid`` is
high, the core is out of reset and at least 16 edges have passed since the
previous accepted sample. A sample offered earlier is dropped and counted
in ``DROPPED``. Gaps between samples are free. Every accepted sample
produces exactly one probe word, in order, unless a core reset falls before
its ``probe_valid``.

``probe_valid`` rises exactly ``LATENCY`` edges after the edge that
accepts the sample, for every sample and every programmed delay.
``probe_data`` changes only with ``probe_valid`` and holds until the next
word. At full rate (a sample every 16 edges) a word leaves every 16 edges.

=========== ======= ==================================================
Figure      Value   Note
=========== ======= ==================================================
``LATENCY`` 28      edges from sample acceptance to ``probe_valid``;
                    at most 34 by the specification
=========== ======= ==================================================

Delays
------

``DELAY[c]`` (0 to 1,023) selects ``x[n - d]`` for cluster ``c``. Samples
before the first accepted after the core reset read as zero. A delay of
zero uses the sample of the same frame.

A ``DELAY``, ``WEIGHT`` or ``WEIGHT_SET`` write reaches the partitions at
the second ``clk`` edge after the edge at which the core takes it (Register
port). A delay write applies to every sample from some frame on. That frame
is the first or the second whose sample is accepted after the write reaches
the partition. Which of the two is free, and a word never mixes two delays
of one cluster.

Coefficient stream and tables
-----------------------------

A coefficient point holds one complex 16-bit value per cluster (I in the
low half). It is sent as ``2 * CLUSTERS`` beats. Beat ``2s`` carries slot
``s`` of partitions 0 and 1 (bits 31:0 and 63:32), beat ``2s + 1`` slot
``s`` of partitions 2 and 3. A beat is transferred at a rising edge where
``coef_tvalid`` and ``coef_tready`` are both high.

``coef_tlast`` must be high on the last beat of every point and only there.
A point is committed to the ring only when its last beat carries
``coef_tlast``. The framing rules are:

============================================ =====================================================
Case                                         Outcome
============================================ =====================================================
``coef_tlast`` on the last beat              the point is committed
``coef_tlast`` on an earlier beat            framing error, the point is dropped, the next beat
                                             starts a new point
last beat without ``coef_tlast``             framing error, the point is dropped, beats are
                                             discarded up to and including the next ``coef_tlast``
first beats after a core reset               discarded up to and including the first
                                             ``coef_tlast``
============================================ =====================================================

After each core reset the host must therefore send one flush beat with
``coef_tlast`` high before the first point. The flush beat is not a
framing error, unless the host completes after the reset a point that the
reset interrupted. That point's ``coef_tlast`` then ends the discard, and
the flush beat counts as a framing error. Each framing error adds one to
``FRAMING``.

The ring holds 256 points. ``coef_tready`` is low while the ring is full,
for at most two cycles for each table read, and from the moment ``rst_n``
is low until the core leaves reset. A table read is made at each interval
end that finds a point in the ring, and two are made at priming. The host
must accept that ``coef_tready`` may fall in any cycle.

Interpolation
-------------

The interval is ``L = 2^u`` samples, with ``u`` from ``INTERVAL``. Points
leave the ring in order. Point ``P0`` applies at the first counted sample,
and ``P(k)`` at counted sample ``sum of the interval lengths before it``.
Between points each cluster's coefficient moves linearly:

``h = floor((P(k) * L + (P(k+1) - P(k)) * j) / L)``, for the ``j``-th
sample of the interval (``j`` = 0 .. L-1), separately for I and Q.

The engine is primed once the ring holds two points after a core reset.
Priming takes ``P0`` and ``P1`` from the ring, and ``STATUS.PRIMED`` is set
15 to 17 ``clk`` edges after the edge that takes the second point's last
beat. Samples accepted before the edge at which ``PRIMED`` is set get zero
coefficients, so their words are zero, and are not counted. The first
sample accepted at or after that edge is counted sample 0 and gets ``P0``.

At the end of each interval the next point is taken from the ring as the
new target. A point is taken there if its last beat was taken before the
edge that accepts the interval's last sample, and one whose last beat is
taken at that edge or later is not. If the ring holds no point that can be
taken, the coefficients stay at the last target for the whole next
interval (each cluster's coefficient is constant) and ``STATUS.UNDERRUN``
is set. The next point that arrives becomes the target at the end of that
interval.

A write to ``INTERVAL`` takes effect at an interval's end (or at priming),
so an interval in progress keeps its length and slope. A write that the
core takes no later than the edge after the one that accepts an interval's
last sample takes effect at that interval's end, and one taken eight or
more edges after that acceptance takes effect at the next end. Between the
two, either is possible. At priming, a write that the core takes at least
two edges before the edge at which ``PRIMED`` is set applies to the first
interval.

Probe weights
-------------

The weight store holds 16 sets of a complex 10-bit weight for each probe
and cluster. It is not reset. Every word of a frame uses one set, the
value of ``WEIGHT_SET`` latched when the frame's probe 0 weights are read.
A frame whose sample is accepted after the edge at which the core takes a
``WEIGHT_SET`` write uses the new set, and one accepted at or before that
edge uses the old set. The write reaches the four partitions in the same
cycle, so once a word uses the new set all later words do.

The weights of probe ``k`` for a sample accepted at edge ``a`` are read at
edge ``a + 3 + k``. A ``WEIGHT`` write enters the store at the third ``clk``
edge after the core takes it, or at the fourth when it meets the read of
its word, and that read then returns the old word. A word uses the new
weight from the first frame whose read of that probe comes after the edge
at which the write enters the store.

Register port
-------------

A transfer starts at a rising edge of ``reg_clk`` where ``reg_req`` is high
and the port is idle. ``reg_write``, ``reg_addr`` and ``reg_wdata`` must
hold with ``reg_req`` until ``reg_ack``. ``reg_ack`` is high for exactly one
cycle and carries ``reg_rdata`` for a read. The requester lowers
``reg_req`` at the edge at which it sees ``reg_ack``, or changes the other
inputs there to start the next transfer. Every address is acknowledged.

The port is idle at every edge but those from the edge that starts a
transfer to the third edge after the one at which ``reg_ack`` rises. After
a register-port reset it is idle from the first edge that may take a
request (Resets). A request seen while the port is not idle waits, and its
transfer starts at the first edge at which the port is idle. With
``test_mode`` low, both clocks at their periods and the core out of reset
from the start of the transfer to its ``reg_ack``, the edges of a transfer
that starts at edge ``s`` are:

=============== =============================================================
``reg_clk``     Event
edge
=============== =============================================================
``s``           the transfer starts
``s + 3``       ``reg_ack`` rises
``s + 4``       the requester sees ``reg_ack``
``s + 7``       the port is idle again
=============== =============================================================

A burst, whose next request is seen at ``s + 5``, therefore starts a
transfer every seven edges.

The core takes a transfer, that is, it registers the data of a read or
performs a write, at the third rising edge of ``clk`` after the ``reg_clk``
edge that starts it, both edges counted at the ports. A ``clk`` edge that
comes 300 ps or less before that ``reg_clk`` edge, or with it, lies in the
window of the request's synchronizer. Such an edge may count as the first,
and the core then takes the transfer at the second ``clk`` edge after the
``reg_clk`` edge. With no ``clk`` edge in the window the third edge is
exact.

The window's width comes from the routed ECO top of release 1.5 (the layout
of ``engine_eco_signoff_2``, on the flow's own extraction) with 5% OCV. At SS
the request reaches the
synchronizer's first flop 159.9 to 199.5 ps after the ``reg_clk`` edge at
its port, and ``clk`` reaches that flop 358.9 to 419.7 ps after its own
port (81.2 to 97.5 ps and 198.2 to 229.7 ps at FF). With the flop's setup
and hold times, a ``clk`` edge up to 264.5 ps before the ``reg_clk`` edge
can therefore catch the request, and one less than 120.2 ps before it
always does. A simulation without delays
never counts an edge that comes before or with the ``reg_clk`` edge, so it
always shows the third edge. No test at the ports can show the second edge
or measure the width, which rests on the layout's timing alone.

Unless ``reg_rst_n`` falls first, ``reg_ack`` rises at the third
``reg_clk`` edge after the ``clk`` edge at which the core takes the
transfer, or at the fourth when that ``clk`` edge falls in the window of
the acknowledge's synchronizer.

Every run of the testbench checks the ``reg_ack`` edge of each transfer
made under the conditions above. The run ``register_idle`` presents a
request at each edge from ``s + 5`` to ``s + 9`` and at the first edge
after a register-port reset. The project's own bench of the first transfer
after a register-port reset (``make register-port-reset``) reads ``ID`` at
the first edge that may take a request after power-up, in four states and
from 64 drawn start states, and after resets that fall in each of the nine
``reg_clk`` cycles from ``s`` to ``s + 8`` of a read, once at the falling
edge of ``reg_clk`` and once 1 ns before the next rising edge, with
``test_mode`` low and high. In the ECO's testbench, ``saturated_onset``
and ``saturated_same_cycle`` place ``STATUS`` transfers with no ``clk``
edge in the window and check the third edge through ``SATURATED``.

Registers (core domain)
~~~~~~~~~~~~~~~~~~~~~~~

============================ ============ ======= ========================================================
Address                      Name         Access  Fields
============================ ============ ======= ========================================================
0x0000                       ID           RO      0x4243_0000 + ``CLUSTERS``
0x0001                       INTERVAL     RW      [3:0] ``u``; a value above 10 is stored as 10; reset 0
0x0002                       WEIGHT_SET   RW      [3:0] active weight set; reset 0
0x0003                       STATUS       RO/W1C  [0] UNDERRUN, sticky, write 1 to clear;
                                                  [1] PRIMED; [2] RING_FULL; [3] SATURATED,
                                                  sticky, write 1 to clear (from release
                                                  1.5); [24:16] ring count; reset 0
0x0004                       DROPPED      RO      [15:0] early samples, saturating; any write
                                                  clears; reset 0
0x0005                       FRAMING      RO      [15:0] framing errors, saturating; any write
                                                  clears; reset 0
0x0006                       LATENCY      RO      [7:0] ``LATENCY``, the edges from sample acceptance to
                                                  ``probe_valid`` (28); writes are ignored. Added in
                                                  release 1.1
0x0100 + ``c``, c < ``NC``   DELAY[c]     RW      [9:0] delay of cluster ``c`` in samples; reset 0
0x1000 + set*256 + k*16 + c  WEIGHT       WO      [9:0] I, [25:16] Q of weight ``w[set][k][c]``, c < ``NC``
============================ ============ ======= ========================================================

Unused bits read as zero. Any other address, and a ``WEIGHT`` with
``c >= NC``, reads as zero and ignores writes. ``WEIGHT`` reads as zero.
``LATENCY`` is a constant of the pipeline and needs no reset, so a read
during a core reset waits like any other and then returns 28. A release 1.0
engine has no ``LATENCY`` register and reads 0 at 0x0006, which tells the
two releases apart.
The ring count and ``RING_FULL`` count a point from the edge after the one
that takes its last beat, so a read that the core takes at that edge or
earlier does not count it. A clear takes effect at the edge at which the
core takes the write. A counter clear at the same ``clk`` edge as an event
wins, and a sticky flag that is set at the same edge as its clear stays
set. A dropped sample counts in ``DROPPED`` at the edge at which it is
offered, and a framing error counts in ``FRAMING`` at the edge after the one
that takes the offending beat. ``UNDERRUN`` is set at the edge after the
one that accepts the interval's last sample.

``SATURATED`` is set by every probe word in which ``sat16`` limited the
real or the imaginary part of any of its 16 probes. It is set at the rising
edge of ``clk`` at which the output register takes that word, which is the
edge at which ``probe_valid`` rises with it unless ``rst_n`` is low. A read
returns ``SATURATED`` set if the flag is set before the edge at which the
core takes the transfer (Register port), and a write of 1 to bit 3 clears
it at that edge unless a limited word sets it there too. The core reset
clears the flag, and a register-port reset alone keeps it. A release 1.4
engine reads 0 in bit 3 of ``STATUS``.

Resets
------

Each reset is released through synchronizers in its own domain, and must
be held low for at least four rising edges of its own clock. With
``test_mode`` low, the core's reset takes effect at the third rising edge
of ``clk`` after ``rst_n`` falls, where the core's registers take their
reset values. No sample offered from the moment ``rst_n`` falls until the
core leaves reset produces a word. Until the reset takes effect the core
goes on, so a sample may still be counted in ``DROPPED``, a register access
may still be performed, and a limited word can still set ``SATURATED``
though ``probe_valid`` is already low. The core leaves reset at the fourth
rising edge of ``clk`` after ``rst_n`` rises, so the fifth edge is the
first that can accept a sample or a beat. The register port likewise
accepts a request from the fifth ``reg_clk`` edge after ``reg_rst_n``
rises.

At power-up, ``reg_rst_n`` must be low no later than ``rst_n`` rises, and
with ``test_mode`` high ``rst_n`` must stay low for three rising edges of
``clk`` after the first ``reg_clk`` edge with ``reg_rst_n`` low. The port's
registers hold their power-up state until ``reg_rst_n`` is first low, or
with ``test_mode`` high until that ``reg_clk`` edge. The core takes a
request among them if it leaves reset before they are cleared, or, with
``test_mode`` high, within two ``clk`` edges after that, because the core's
request synchronizer is outside the core reset. Within that rule both
resets can be applied and released in any order.

========================= ================================================================
Event                     Outcome
========================= ================================================================
core reset alone          datapath, ring pointers, priming, counters, flags and every
                          configuration register return to reset values; memories are
                          kept. ``coef_tready`` and ``probe_valid`` are low from the
                          moment ``rst_n`` falls. ``probe_data`` may change until the
                          reset takes effect and then keeps its last value, which
                          carries no word without ``probe_valid``.
register transfer taken   it completes with the data it read. A register write that it
before the core reset     made is then cleared by the reset. A ``WEIGHT`` write taken
takes effect              at the last edge before the reset takes effect does not reach
                          the store, nor does one taken at the edge before that which
                          meets the read of its word.
register transfer not     it waits, because the core takes no transfer from the edge at
taken before the core     which its reset takes effect until it leaves reset. The core
reset takes effect        takes it at the fifth ``clk`` edge after ``rst_n`` rises, or at
                          the edge that Register port gives if that is later, so a read
                          returns the reset value.
register-port reset alone the transfer in progress is abandoned, ``reg_ack`` is low from
                          the moment ``reg_rst_n`` falls;
                          whether its write was performed is free. A request seen at an
                          edge with ``reg_rst_n`` low is never started, so its write is
                          not performed. The core's configuration is unchanged and the
                          core keeps running.
core reset in test mode   the synchronizer is bypassed: every core register takes its
(``test_mode`` high)      reset value at the first ``clk`` edge with ``rst_n`` low, and
                          the core accepts a sample or a beat again at the first edge
                          with ``rst_n`` high. ``coef_tready`` and ``probe_valid`` are
                          low while ``rst_n`` is low.
register-port reset in    likewise at ``reg_clk`` edges: the port's registers take their
test mode                 reset values at the first edge with ``reg_rst_n`` low, and a
                          request is taken again from the first edge with ``reg_rst_n``
                          high. A request seen at an edge with ``reg_rst_n`` low is never
                          started, so its write is not performed. ``reg_ack`` is low
                          while ``reg_rst_n`` is low.
========================= ================================================================

The hold time of four edges and the release at the fourth edge apply with
``test_mode`` low only.

Test
----

Two static inputs select the mode. ``test_mode`` is raised before a scan
test and lowered after it, each time with both resets asserted, and both
resets are then applied again before functional use, because the reset
bypass may glitch while ``test_mode`` changes. ``scan_en`` alone changes
between shift and capture.

======= =========== ============= =============================== ==================================
Mode    ``scan_en`` ``test_mode`` ``rst_n``, ``reg_rst_n``        Clocks
======= =========== ============= =============================== ==================================
shift   1           1             held high                       both at 10 ns or slower; chain 10
                                                                  shifts on ``reg_clk``
capture 0           1             driven as inputs of their own   ``clk`` or ``reg_clk`` pulsed,
                                  clocks through the bypass       never both in one capture cycle
======= =========== ============= =============================== ==================================

The tester's timing in both modes, with edges counted at the clock ports:

=================================== =============================================================
Item                                Rule
=================================== =============================================================
clock period                        10 ns or longer, ``clk`` and ``reg_clk``
``scan_in`` and the other inputs    change from the clock edge and settle within 4.5 ns after it
``scan_out`` and the other outputs  valid from 4.5 ns after the edge until the next edge
``rst_n``, ``reg_rst_n`` (capture)  change from the edge of their own clock and settle within
                                    4.5 ns after it
``scan_en``                         changes with both clocks stopped, no sooner than 1.0 ns
                                    after the last edge and no later than 2.0 ns before the
                                    next
=================================== =============================================================

In capture both clocks are never pulsed in one cycle, because they are
asynchronous and the register port's crossings would then take values that
no pattern can predict. With one clock a cycle every crossing takes standing
data. Every clock gate is open in both modes, and the macros are clocked
with whatever the scan flops hold, so their contents are lost after a test.

These rules concern the device's timing on a tester. The behaviour of the
resets in test mode does not depend on the clock periods, so a simulation
without delays may run both clocks at their functional periods and change
``test_mode`` while they run, as the testbench does. With ``test_mode`` high
every clock gate is open, so the probe words, their latency and the
memories' contents are undefined, and the latency of 28 cycles holds with
``test_mode`` low. Only the reset rows above, register reads and writes and
``SATURATED`` are specified there, with ``scan_en`` low. Reads return and
writes store what they would with ``test_mode`` low. Any word may be
limited, so ``SATURATED`` may be set at any edge at which ``probe_valid``
rises, and is set at no other edge. It holds otherwise, a write of 1 to
bit 3 clears it and a register-port reset keeps it, as with ``test_mode``
low. A core reset clears it at the first ``clk`` edge with ``rst_n`` low,
like every core register. The ECO's testbench checks these in
``saturated_test_mode``.

Partition ports
---------------

Every input but ``probe_in`` and every output but ``probe_out`` is
registered next to its pin. ``rst_n`` is synchronous, from the top's
synchronizer.

====================== ===== ==========================================================
Port                   Dir   Meaning
====================== ===== ==========================================================
``clk``, ``rst_n``     in    core clock, synchronous reset (active low)
``smp_valid``          in    an accepted sample, the same cycle in all four partitions
``smp_data[23:0]``     in    the sample
``coef_valid``         in    stage ``coef_data`` as the next target of slot ``coef_slot``
``coef_slot[1:0]``     in    slot of the staged point
``coef_data[31:0]``    in    the point ({Q, I}); in an update, ``u`` in bits 3:0 and
                             the prime flag in bit 4
``coef_update``        in    start a new interval in every slot (or prime)
``cfg_valid``          in    a configuration write for this partition
``cfg_addr[11:0]``     in    {kind[1:0], set[3:0], probe[3:0], slot[1:0]}
``cfg_data[19:0]``     in    {Q[9:0], I[9:0]} of a weight, or the delay, or the set
``psum_valid``         out   a partial sum, 16 a frame, probe 0 first
``psum_data[47:0]``    out   {Q[23:0], I[23:0]}
``probe_in[256:0]``    in    half probe word and its valid, from the spine
``probe_out[256:0]``   out   ``probe_in`` through buffers, unregistered
``scan_en``            in    scan shift enable
``test_mode``          in    clock-gate test enable
``scan_in[M-1:0]``     in    scan chain inputs
``scan_out[M-1:0]``    out   scan chain outputs, driven low in the RTL
====================== ===== ==========================================================

Configuration kinds: 0 writes the delay of ``slot`` from ``cfg_data[9:0]``,
1 writes one weight, 2 writes the weight set from ``cfg_data[3:0]``.

Coefficient operations, of which at most one arrives in a cycle:

=========== ======================= ==================================================
Operation   Signals                 Effect in every slot ``s``
=========== ======================= ==================================================
stage       ``coef_valid``          ``staged[s] = coef_data`` for ``s = coef_slot``
update      ``coef_update``, bit 4  ``acc = target << u``, ``step = staged - target``,
            low                     ``target = staged``
prime       ``coef_update``, bit 4  ``target = staged``, ``acc = 0``, ``step = 0``
            high
=========== ======================= ==================================================

A sample that arrives in the same cycle as an operation uses the state
before it. Each sample uses ``h = acc >>> u`` and then adds ``step`` to
``acc``. The spine sends each interval's update in the frame of the
interval's last sample, after the three stage operations.

Partition timing: when ``smp_valid`` is registered at the partition's input
at edge ``e``, the partial sum of probe ``k`` is in the output register
after edge ``e + 7 + k``, with ``psum_valid`` high for that one cycle. The
spine registers the sample at edge 0, the partition at edge 1, and the
spine's output register near the east pins at edge 28.
