Interface
=========

Kinabalu-RSSE takes one faster-than-Nyquist QPSK sample per ``clk`` cycle from
the prefilter and delivers one pair of 6-bit LLRs per cycle to the LDPC
decoder, at a constant latency. Firmware sets the channel taps and reads status
through a 32-bit AHB-Lite slave on ``hclk``. This page gives everything that is
seen at the ports and registers. The bit-exact behaviour of the estimator is in
:doc:`specification`.

The page covers both revisions of the block. Revision 2 adds a second LLR
format, selected by ``CTRL.LLR_SM`` and taken with the tap set, and reports
version 2 in ``ID``. Ports, pins, latency, throughput and every other register
are the same in both. You can tell the revisions apart by reading ``ID``.

The commercial stepping is sold at two speed grades, 75 MHz and 85 MHz, and
the flight stepping at 75 MHz only. The grades differ in the ``clk``
frequency alone (see :doc:`specification`, Speed grades), and no register
tells them apart. Cycle counts on this page hold at both grades, and a time is
given for each grade where it depends on ``clk``. A wait timed for 75 MHz is
long enough at 85 MHz as well.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Symbol clock, 75 MHz (13.333 ns), or 85 MHz (11.764 ns) in the
       85 MHz grade
   * - ``rst_n``
     - in
     - 1
     - async
     - Reset of the ``clk`` domain, active low, asserted asynchronously,
       released through a two-stage synchronizer
   * - ``hclk``
     - in
     - 1
     -
     - AHB fabric clock, 50 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB system reset, active low, asserted asynchronously and released
       synchronously to ``hclk`` by the system
   * - ``sym_valid``
     - in
     - 1
     - ``clk``
     - A sample is present on ``sym_data`` in this cycle
   * - ``sym_frame``
     - in
     - 1
     - ``clk``
     - The sample is the first of a frame (read only with ``sym_valid``)
   * - ``sym_data``
     - in
     - 16
     - ``clk``
     - ``[7:0]`` in-phase, ``[15:8]`` quadrature, two's complement
   * - ``llr_valid``
     - out
     - 1
     - ``clk``
     - An LLR pair is present on ``llr_data``
   * - ``llr_frame``
     - out
     - 1
     - ``clk``
     - The pair belongs to a sample that carried ``sym_frame``
   * - ``llr_data``
     - out
     - 12
     - ``clk``
     - ``[5:0]`` LLR of the in-phase bit, ``[11:6]`` LLR of the quadrature
       bit, in the format of `LLR formats`_; 0 when ``llr_valid`` is low
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode, 0 in functional mode; holds every internal reset inactive
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - ``clk``, ``hclk``
     - Scan chain inputs and outputs; chain 0 is on ``hclk``, chains 1 to 7
       on ``clk``

In functional mode ``scan_en`` and ``scan_mode`` must be held at 0. In scan
shift both are 1 and the tester drives ``clk`` and ``hclk`` at 25 MHz, at
either grade.

In functional mode ``scan_out`` carries no defined value, and ``scan_in`` is
not read: with ``scan_en`` at 0 no flop selects its scan input. The scan ports
have a timing budget in scan shift only.

Symbol stream
-------------

A sample is taken at a rising edge of ``clk`` at which ``sym_valid`` is high
and the stream is active (``STATUS.STREAM_ACTIVE``). There is no backpressure:
a sample offered while the stream is not active is dropped and gets no LLR.
``sym_frame`` marks the first sample of a frame. It is read only together with
``sym_valid``, and a taken sample that carries it is counted in
``FRAME_COUNT`` and can trigger a tap apply (see `Tap apply`_).

The in-phase sample is ``sym_data[7:0]`` and the quadrature sample
``sym_data[15:8]``, both signed, in the same units as the taps.

LLR stream
----------

Every sample that is taken leaves as one LLR pair exactly 266 cycles later: a
sample taken at rising edge *n* of ``clk`` is on ``llr_data``, with
``llr_valid`` high, at rising edge *n* + 266. ``llr_frame`` is high with the
pair of a sample that carried ``sym_frame``. Cycles without a taken sample
leave as cycles with ``llr_valid``, ``llr_frame`` and ``llr_data`` all low, so
gaps in the input reappear unchanged in the output.

Each LLR is a value in the range -31 to +31, never 0. A positive value means
that the decided bit is 0, that is, the symbol component is +1. The magnitude
is odd, from 1 (least reliable) to 31.

The stream is active from a defined cycle after reset, see `Resets`_, and
while ``CTRL.ENABLE`` is set. Sustained throughput is one sample per cycle,
75 Msym/s at 75 MHz and 85 Msym/s at 85 MHz.

LLR formats
~~~~~~~~~~~

Revision 1 sends every LLR in two's complement. Revision 2 sends it in two's
complement while ``LLR_SM`` of the tap set in use is 0, and in sign and
magnitude while it is 1. With *m* = 2 *d* + 1 the magnitude (see
:doc:`specification`, LLR pair), the six bits of one LLR are:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Decided bit
     - Bits
     - Two's complement (``LLR_SM`` = 0)
     - Sign and magnitude (``LLR_SM`` = 1)
   * - 0 (LLR > 0)
     - 5
     - 0
     - 0
   * -
     - 4:1
     - *m*\ [4:1]
     - *m*\ [4:1]
   * -
     - 0
     - 1
     - 1
   * - 1 (LLR < 0)
     - 5
     - 1
     - 1
   * -
     - 4:1
     - inverse of *m*\ [4:1]
     - *m*\ [4:1]
   * -
     - 0
     - 1
     - 1

Because the magnitude is odd, the two formats differ only in bits 4:1 of a
negative LLR, which are inverted. For example -5 is ``0x3B`` in two's
complement and ``0x25`` in sign and magnitude. Bit 5 is the decided bit in
both formats. A cycle with ``llr_valid`` low carries 0 in both formats.

Stream stop and restart
~~~~~~~~~~~~~~~~~~~~~~~

When you clear ``ENABLE``, every sample taken before the stop still leaves at
its time, with the pair that it would have had if the stream had gone on
without samples. This holds only if the stream is not started again too soon.
After ``STATUS.STREAM_ACTIVE`` has read 0, wait at least 124 ``clk`` cycles
(1.654 us at 75 MHz, 1.459 us at 85 MHz) before you start the write that sets
``ENABLE`` again. A sooner restart can change the last pairs before the stop,
though never the pairs of the new stream. :doc:`specification` (Stop and
restart) gives the exact condition, counted in edges from the stop, and what a
sooner restart changes.

The wait follows from that condition. ``STREAM_ACTIVE`` reads 0 only after the
edge before the stop edge, and the stream restarts 3 edges after the first
``clk`` edge that follows the end of the ``ENABLE`` write, so a wait of 124
cycles gives a restart at least 127 edges after the stop.

AHB-Lite slave
--------------

The slave is selected by ``hsel`` and decodes ``haddr[11:0]``. Transfers are
taken in the address phase when ``hsel``, ``hready`` and ``htrans[1]`` are
high (NONSEQ or SEQ). IDLE and BUSY transfers get a zero-wait OKAY response
and change nothing.

Every transfer that is taken completes with no wait state, except the
two-cycle ERROR response below. ``hreadyout`` is high in every other cycle,
and during ``hresetn``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Transfer
     - Response
   * - Read or write of a mapped register, ``hsize`` of 0, 1 or 2
     - OKAY, zero wait states
   * - Read, any ``hsize`` up to 2
     - The whole 32-bit register on ``hrdata``
   * - Write with ``hsize`` of 0 (byte) or 1 (halfword)
     - Only the byte lanes addressed by ``haddr[1:0]`` and ``hsize`` are
       written; other bits keep their value
   * - Write to a read-only register (``ID``, ``STATUS``, counters)
     - OKAY, no effect
   * - Address outside the register map (including ``TAP`` addresses above
       ``TAIL_LEN`` + 1), or ``hsize`` above 2
     - ERROR, no effect; reads return 0
   * - Write to any ``TAP[n]`` while ``STATUS.APPLY_PENDING`` is set
     - ERROR, the tap keeps its value

An ERROR response takes two cycles: in the first ``hreadyout`` is low and
``hresp`` is high, in the second both are high. ``hrdata`` is 0 during an
ERROR response. Read data is driven in the data phase and is 0 outside a read
data phase. A read returns the register value at the end of the address phase
of the read, and a write in the preceding transfer is seen by it.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 58

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - ``0x5253`` in ``[31:16]``, the revision in ``[15:8]`` (1 or 2),
       ``TAIL_LEN`` in ``[7:0]``, so ``0x5253010A`` in revision 1 and
       ``0x5253020A`` in revision 2
   * - 0x004
     - ``CTRL``
     - RW
     - See below
   * - 0x008
     - ``STATUS``
     - RO
     - See below
   * - 0x00C
     - ``FRAME_COUNT``
     - RO
     - Frame markers taken since ``rst_n``, 32-bit, wraps
   * - 0x010
     - ``SYMBOL_COUNT``
     - RO
     - Samples taken since ``rst_n``, 32-bit, wraps
   * - 0x040 + 4 *n*
     - ``TAP[n]``
     - RW
     - Tap *n*, *n* = 0 .. ``TAIL_LEN`` + 1: real part in ``[7:0]``,
       imaginary part in ``[15:8]``, both signed; ``[31:16]`` read 0

``CTRL`` fields:

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 62

   * - Bits
     - Field
     - Reset
     - Function
   * - 0
     - ``ENABLE``
     - 0 (``hresetn``)
     - The stream runs while set
   * - 1
     - ``APPLY``
     - 0 (``hresetn``)
     - Writing 1 requests an apply of the tap registers and ``SHIFT``. It
       reads 1 while the request is up. Writing 0 has no effect; a write of 1
       while ``STATUS.APPLY_PENDING`` is set is ignored
   * - 2
     - ``AT_FRAME``
     - 0 (``hresetn``)
     - 1: the apply is taken at the next frame marker. 0: at the next taken
       sample (at once)
   * - 3
     - ``LLR_SM``
     - none
     - Revision 2: LLR format of the tap set, 0 two's complement, 1 sign and
       magnitude. Revision 1: reads 0, and a write has no effect
   * - 7:4
     - ``SHIFT``
     - none
     - Right shift of metric differences before saturation to 4 bits
   * - 31:8
     -
     -
     - Read 0

While ``STATUS.APPLY_PENDING`` is set, a write to ``CTRL`` changes only
``ENABLE``. ``AT_FRAME``, ``LLR_SM`` and ``SHIFT`` keep their values and the
response is OKAY. ``LLR_SM``, ``SHIFT`` and the tap registers have no reset, so
their value after power-up is unknown until firmware writes them, and
``hresetn`` leaves them unchanged. Every ``CTRL`` write made while no apply is
pending writes ``LLR_SM`` and ``SHIFT``, so you should write ``CTRL`` with their
current values whenever you change ``ENABLE`` alone. Firmware written for
revision 1 writes bit 3 as 0, the value that it reads there, and therefore
gets two's complement LLRs from revision 2.

``STATUS`` fields:

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Bits
     - Field
     - Function
   * - 0
     - ``APPLY_PENDING``
     - An apply is requested or its handshake has not returned to idle
   * - 1
     - ``STREAM_ACTIVE``
     - Samples are being taken (the ``clk`` side's run state, synchronized)
   * - 2
     - ``TAP_SET``
     - Toggles each time an apply is taken by the ``clk`` side
   * - 31:3
     -
     - Read 0

``FRAME_COUNT``, ``SYMBOL_COUNT`` and ``STATUS.TAP_SET`` are copied from the
``clk`` domain by a four-phase handshake that repeats continuously. The
``clk`` side loads a copy at the edge at which it raises the request, and the
``hclk`` side takes it over once its synchronizer shows the request. A read
therefore returns the values of one ``clk`` edge *K*, which lies in a window
before the rising ``hclk`` edge that ends the read's address phase. The counters then include every sample taken at edge
*K* or before and none taken later. ``TAP_SET`` includes every apply whose
copy edge (see `Tap apply`_) is *K* + 1 or earlier, so an apply taken at a
sample shows in the same read as that sample.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Bound
     - Time from edge *K* to the end of the address phase
     - 75 MHz
     - 85 MHz
   * - Least
     - 3 ``hclk`` cycles plus 2 ``clk`` cycles
     - 86.7 ns
     - 83.5 ns
   * - Greatest
     - 9 ``hclk`` cycles plus 8 ``clk`` cycles
     - 286.7 ns
     - 274.1 ns

The times are those of each grade with ``hclk`` at 50 MHz.

A copy made at edge *E* holds the counts of edge *K* = *E* - 2, because a
sample reaches the counters one edge after it is taken. The ``hclk`` side
takes the copy over at the third ``hclk`` edge at or after *E*, so a read that
follows at once ends its address phase at least 3 ``hclk`` plus 2 ``clk``
cycles after *K*. One round of the handshake crosses four two-stage
synchronizers, and each waits up to one cycle of its own clock before it
samples. The next copy is therefore made at most 6 ``hclk`` plus 6 ``clk``
cycles after *E* and taken over at most 3 ``hclk`` cycles later, which gives
the greatest age. Both bounds hold for any phase and frequency of the two
clocks.

The window holds for every read whose address phase ends 16 ``hclk`` cycles
plus 12 ``clk`` cycles or more after the later of the two resets is released
(480.0 ns at 75 MHz, 461.2 ns at 85 MHz). This allows two full rounds of the
handshake after the release and the take-over of the second copy, because the
first round can carry a copy made before the reset. ``hresetn`` clears the
copies, so they read 0 until the next copy arrives, and a copy that the
``clk`` side offered before the release is not taken. ``rst_n`` clears the
counters and ``TAP_SET`` at their source but leaves the copy in hand as it is,
and raises its request again, so the ``hclk`` side takes it over and the next
copy is loaded only once the handshake has returned to idle. A copy from
before the reset can therefore still arrive until the greatest age of the
window has passed since the domain left reset, and a read returns a copy from
before the reset or one made after it. The one exception is an ``rst_n``
asserted inside the setup and hold window of the ``clk`` edge that loads a
copy: each bit of that copy may then keep its value, take the count from
before the reset or take 0. ``APPLY_PENDING`` and ``STREAM_ACTIVE`` cross by their own
synchronizers and lag by 2 to 3 cycles.

Tap apply
---------

Firmware loads a new channel profile as follows:

1. Poll ``STATUS.APPLY_PENDING`` until it is 0.
2. Write ``TAP[0]`` to ``TAP[TAIL_LEN+1]``, ``CTRL.SHIFT`` and
   ``CTRL.LLR_SM``.
3. Write ``CTRL`` with ``APPLY`` = 1 and the chosen ``AT_FRAME``, keeping
   ``ENABLE``, ``SHIFT`` and ``LLR_SM``.
4. Poll ``STATUS.APPLY_PENDING`` until it is 0 before the next change.

The request crosses to the ``clk`` domain, which takes the tap registers,
``SHIFT`` and ``LLR_SM`` as one set, at the earliest at the third ``clk`` edge
after the request rises (a sample taken at that edge can be the one that takes
the set, and the copy is made one edge later, at the copy edge):

- with ``AT_FRAME`` = 1, at the next taken sample that carries ``sym_frame``;
- with ``AT_FRAME`` = 0, at the next taken sample;
- while the stream is not active, at once, whatever ``AT_FRAME`` says.

If the set is taken at sample *m* while the stream runs, samples up to *m* + 2
are estimated with the old set, and sample *m* + 3 is the first estimated
entirely with the new one. The copy is made at the edge after the one that
takes sample *m*. A ``clk``-domain reset before that edge cancels the take,
and the request, if still up, is taken again after the reset (see `Reset in
the cycle of a take`_). The ``clk`` side acknowledges once sample *m* + 3 has
been taken, or once the stream has stopped, so ``APPLY_PENDING`` stays set
while no sample arrives. ``APPLY_PENDING`` clears when the acknowledge has
returned to idle.
The request never stalls the bus, and an apply that waits for a frame marker
waits for as long as the marker takes.

Format change
~~~~~~~~~~~~~

``LLR_SM`` does not act on the estimate. It is applied in front of the
``llr_data`` output register. A set copied at edge *c* is in use from edge
*c* + 1 on, and the pair that leaves at edge *k* (that is, is on ``llr_data``
at edge *k*, see `LLR stream`_) has the format of the set in use at edge
*k* - 1, where the output register takes it. A set whose copy edge is *c*
therefore gives its format to every pair that leaves from edge *c* + 2 on,
whichever sample it belongs to.

Change the format only with the stream stopped and drained:

1. Write ``CTRL`` with ``ENABLE`` = 0, keeping ``SHIFT`` and ``LLR_SM``.
2. Poll ``STATUS.STREAM_ACTIVE`` until it is 0, then wait at least 266 ``clk``
   cycles (3.547 us at 75 MHz, 3.13 us at 85 MHz), so that the last pair has
   left. This also covers the wait before a restart (see `Stream stop and
   restart`_).
3. Apply the set with the new ``LLR_SM`` as in the procedure above. It is
   taken at once, whatever ``AT_FRAME`` says.
4. Write ``CTRL`` with ``ENABLE`` = 1 and the new ``LLR_SM``.

Every pair of the next stream then has the new format, and every pair of the
last one had the old format.

An apply that changes ``LLR_SM`` while the stream runs switches the format in
the middle of the stream, pair by pair as follows. Let the set be taken at
sample *m*, which is taken at edge *t*, so the copy edge is *t* + 1.

.. list-table::
   :header-rows: 1
   :widths: 36 20 22 22

   * - Sample, by the edge that takes it
     - Leaves at edge
     - Estimated with
     - Format
   * - up to *t* - 264
     - up to *t* + 2
     - old set
     - old
   * - *t* - 263 to *t* - 1, and sample *m* at *t*
     - *t* + 3 to *t* + 266
     - old set
     - new
   * - samples *m* + 1 and *m* + 2
     - 266 after their edge
     - old set
     - new
   * - sample *m* + 3 and later
     - 266 after their edge
     - new set
     - new

So the first pair in the new format is the one that leaves at edge *t* + 3,
and the pairs of up to 263 samples taken before sample *m* leave in the new
format although they were estimated before the apply. An apply taken while
the stream is stopped but less than 266 cycles after the stop changes the
format of the pairs still leaving in the same way, from edge *c* + 2 on.

Requests that meet
------------------

Where two requests can meet on one register or resource, the outcome is
fixed as follows, or the order is stated to be free.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - A ``TAP`` write while ``APPLY_PENDING`` is set
     - ERROR response, the tap keeps its value
   * - A ``CTRL`` write while ``APPLY_PENDING`` is set
     - Only ``ENABLE`` changes. ``AT_FRAME``, ``SHIFT`` and ``LLR_SM`` keep
       their values, and a 1 in ``APPLY`` is ignored
   * - An apply that changes ``LLR_SM`` while the stream runs
     - The format changes from the pair that leaves two edges after the
       copy edge, see `Format change`_
   * - ``ENABLE`` cleared while an apply waits for a frame marker
     - The stream stops and the apply is taken at once, with the stop edge
       *T* as its copy edge
   * - A write, then a read of the same register in the next transfer
     - The read returns the written value
   * - Reads of ``FRAME_COUNT`` and ``SYMBOL_COUNT`` one after the other
     - The order is free: each read returns the latest copy, and the two
       can come from different copies
   * - ``sym_frame`` high in a cycle with ``sym_valid`` low
     - Ignored, counted nowhere, takes no apply
   * - ``hresetn`` during an apply
     - See `Resets`_: cancelled if not yet taken, else completed without an
       acknowledge
   * - ``rst_n`` between the edge that takes sample *m* and the copy edge
     - The take is cancelled, and a request that is still up is taken after
       the reset
   * - ``rst_n`` while the acknowledge of a taken apply is crossing
     - The order is free: the request may be taken again after the reset
       with the same values, and ``TAP_SET`` then toggles
   * - ``APPLY`` written in the same ``CTRL`` write as ``ENABLE``, or in a
       transfer before it, with the stream stopped
     - The set is taken before the stream starts, and the stream uses it
       from its first sample (see `Resets`_ for the first sample)
   * - ``APPLY`` written after the write that sets ``ENABLE``
     - The order is free: the set is taken before the first sample, or at a
       sample of the running stream as in `Tap apply`_
   * - ``rst_n`` or ``hresetn`` asserted in the cycle of a take
     - See `Reset in the cycle of a take`_

Resets
------

Each domain has its own reset. A reset of one domain alone returns only that
domain's half of each crossing to idle, except that ``rst_n`` raises the
request of the status copy (see `Registers`_).

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 3 ``clk`` cycles
     - Clears the ``clk`` domain: the stream stops, samples in flight are
       dropped (their slots leave with ``llr_valid`` low), the path metrics
       and histories restart, the counters clear. The tap set in use, with
       its ``SHIFT`` and ``LLR_SM``, is kept (no reset). An apply that is
       still requested is taken again after the reset and completed.
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - Clears ``CTRL.ENABLE``, ``CTRL.APPLY`` and ``CTRL.AT_FRAME``, so the
       stream stops. An apply that the ``clk`` side has not yet taken is
       cancelled. One already taken completes without an acknowledge.
       ``APPLY_PENDING`` reads 0 right after the reset, and
       ``STREAM_ACTIVE`` reads 0 until 2 to 3 ``hclk`` cycles after the
       release. Tap registers, ``CTRL.SHIFT`` and ``CTRL.LLR_SM`` keep
       their values, so a later apply keeps the format.
   * - both
     - the longer of the two
     - As both rows above
   * - ``scan_mode`` high
     -
     - Holds both internal resets inactive, so scan shifting never clears a
       domain

Let *e0* be the first rising edge of ``clk`` at which ``rst_n`` is sampled
high. The domain leaves reset one cycle later. With ``ENABLE`` already set,
the first sample that can be taken is the one at edge *e0* + 9; samples
offered earlier are dropped. A transfer on the AHB port in the first cycle
after ``hresetn`` rises is served normally.

The stream starts once ``ENABLE`` has reached the ``clk`` side and that side
has been idle for 6 cycles with a stable tap set. ``ENABLE`` is passed on at
the ``hclk`` edge that ends its write. If ``APPLY`` was written in the same
write, or less than three ``hclk`` cycles before that edge, it is passed on
three ``hclk`` cycles after the end of the ``APPLY`` write instead, so that the
``clk`` side always sees the request first and takes the set before the start.
The first sample that can be taken is the one at the latest of these edges:

- *e0* + 9 after ``rst_n``;
- the third ``clk`` edge after the first one that follows the moment at
  which ``ENABLE`` is passed on;
- *T* + 7 after a stop edge *T*;
- *c* + 8 after a copy edge *c*.

Samples offered earlier are dropped. After ``ENABLE`` and ``APPLY`` in one
write, or ``APPLY`` and then ``ENABLE`` in the next transfer, the copy edge is
the third ``clk`` edge after the first one that follows the end of the
``APPLY`` write at the earliest, and up to two edges later with the delay of
the crossing, and the first sample is the one at the copy edge + 8. A
request still up across ``rst_n`` is taken again with copy edge *e0* + 5, so
that stream's first sample is the one at *e0* + 13. ``STATUS.STREAM_ACTIVE``
shows when the stream has started.

Clearing ``ENABLE`` stops the stream. The stop edge *T* is the third ``clk``
edge after the first ``clk`` edge that follows the end of the write, or the
assertion of ``hresetn``. The samples already taken leave as `Stream stop and
restart`_ describes.

Reset in the cycle of a take
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``clk`` side copies the set at the copy edge *c* through two paths. The
taps and ``SHIFT`` are copied by registers on a clock gated by the take, and
``LLR_SM`` by a register on ``clk`` whose input multiplexer is selected by
the take. ``rst_n`` clears the take at once, because it clears the ``clk``
side of the handshake asynchronously. ``hresetn`` reaches the take only
through the request's two-stage synchronizer, and none of the copied
registers has a reset. The table gives the set in use after a reset asserted
around *c*: clear of it, in the cycle of the take before *c* or in the cycle
after it, or inside the setup and hold window of the copy registers at *c*.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Reset
     - Clear of *c*, in the cycle before it
     - Clear of *c*, in the cycle after it
     - Inside the window of *c*
   * - ``rst_n``
     - Nothing is copied. The request is still up and is taken again after
       the reset, so the whole new set is in use before the next stream
       starts
     - The whole new set is copied. The request is taken again after the
       reset with the same values
     - Each bit of the taps, ``SHIFT`` and ``LLR_SM`` may keep its old value
       or take the new one, and the two copy paths can differ. The request is
       taken again after the reset, so the whole new set is in use before the
       next stream starts
   * - ``hresetn``
     - The whole new set is copied, and the apply completes without an
       acknowledge
     - As before *c*
     - As before *c*
   * - both
     - Nothing is copied and the request is cleared, so the old set stays
       in use
     - The whole new set is in use
     - Each bit of the taps, ``SHIFT`` and ``LLR_SM`` may hold its old or
       new value, and no request is left to repeat the take. Firmware must
       apply a whole set again before it enables the stream

``rst_n`` drops every sample in flight, so no pair leaves in a mixed format
after it. ``CTRL.LLR_SM`` and the tap registers are never changed by either
reset, so the set that firmware wrote is the one that a repeated take copies.

Decision slots and windows
--------------------------

Counting from *e0*, the sample offered at edge *e0* + *s* belongs to decision
slot *s*, whether or not it is taken. Slots are grouped into windows of 64,
window *w* holding slots 64 *w* to 64 *w* + 63. Window boundaries decide where
each traceback starts, so the LLR values, though not their timing, depend on
where a stream falls against them. A test that checks values bit for bit must
therefore know the slot of its first sample.
