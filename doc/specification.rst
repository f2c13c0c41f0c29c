Specification
=============

Kinabalu-RSSE is the soft-output reduced-state sequence estimator of a
satellite downlink modem. The prefilter delivers a minimum-phase
faster-than-Nyquist QPSK stream, one sample per ``clk`` cycle. A four-state
trellis carries the two leading ISI taps, and each survivor cancels the
``TAIL_LEN`` taps behind them from its own decision history. The block
delivers two 6-bit LLRs per cycle to the LDPC decoder at 75 Msym/s, or at
85 Msym/s in the 85 MHz speed grade, with a constant latency of 266 cycles.
Ports and registers are in :doc:`interface`. This page fixes the arithmetic
bit for bit, so that the reference model (``model/rsse_model.py``) and the RTL
give the same LLR stream.

Channel model
-------------

The received sample is taken as

.. math::

   r(k) = \sum_{j=0}^{L+1} h(j)\, x(k-j)

where *L* = ``TAIL_LEN`` (10, chosen by trial synthesis from the allowed 10
to 20, see `Sizing`_) and every quantity is
complex. The trellis carries *h(0)* and *h(1)*; *h(2)* to *h(L+1)* form the
tail.

Symbols
~~~~~~~

A symbol is a 2-bit code *c* = {*c1*, *c0*}. Its value is
*x* = (1 - 2 *c0*) + j (1 - 2 *c1*), so bit 0 is the in-phase bit and bit 1
the quadrature bit, and a bit of 0 means +1. The trellis state after step *k*
is the code of *x(k)*. The product of a tap *h* = *a* + j *b* and a symbol is
therefore

.. math::

   \mathrm{Re}(h x) = \pm a \mp b, \qquad \mathrm{Im}(h x) = \pm b \pm a

with signs from the code, and is at most 256 in magnitude.

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 18 50

   * - Quantity
     - Format
     - Range and rule
   * - Sample component
     - 8-bit signed
     - -128 .. 127
   * - Tap component
     - 8-bit signed
     - -128 .. 127
   * - Error component (real or imaginary)
     - 14-bit signed
     - at most 128 + 12 x 256 = 3200 in magnitude at *L* = 10 and 5760 at
       *L* = 20, so it never wraps
   * - Branch metric
     - 12-bit unsigned
     - abs(Re *e*) + abs(Im *e*), saturated at 4095
   * - Path metric
     - 16-bit, modulo 2\ :sup:`16`
     - compared by the sign of the 16-bit difference
   * - Metric difference
     - 4-bit unsigned
     - (16-bit difference) >> ``SHIFT``, saturated at 15
   * - LLR
     - 6-bit, two's complement or sign and magnitude
     - sign from the decided bit, magnitude 2 *d* + 1 with *d* the smallest
       difference, so 1 .. 31

Path metrics stay comparable because each new metric lies between the old
minimum and the old minimum plus 4095, so metrics of one step spread by at
most 4095, and two candidates of one compare by at most 8190, well inside
2\ :sup:`15`.

Trellis step
------------

Each taken sample is one trellis step. For step *k* and every pair of states
*p* = *x(k-1)* and *a* = *x(k)*, the branch metric is

.. math::

   e_p(a) = r(k) - h(0)\,a - h(1)\,p - \sum_{j=2}^{L+1} h(j)\,\hat x_p(k-j)

.. math::

   \lambda_p(a) = \min\bigl(|\mathrm{Re}\, e_p(a)| + |\mathrm{Im}\, e_p(a)|,\ 4095\bigr)

where *x̂*\ :sub:`p` is the decision history of the survivor that ends in
state *p*. All arithmetic before the saturation is exact.

For each new state *a*, the four candidates
*c*\ :sub:`p` = *M*\ :sub:`p` + *λ*\ :sub:`p`\ (*a*) (16-bit modulo, with
*M*\ :sub:`p` the path metric of state *p*) are ordered by

.. math::

   c_i \prec c_j \iff (c_i - c_j) \bmod 2^{16} \ge 2^{15}
   \ \text{or}\ (c_i = c_j \text{ and } i < j)

The first in this order is the winner *w(a)*, the second the runner-up
*u(a)*. The new path metric of *a* is *c*\ :sub:`w(a)`, the survivor of *a* is
the survivor of *w(a)* extended by *a*, and the metric difference is

.. math::

   \delta(a) = \min\bigl(((c_{u(a)} - c_{w(a)}) \bmod 2^{16}) \gg S,\ 15\bigr)

with *S* = ``SHIFT``.

Start of a stream
~~~~~~~~~~~~~~~~~

When a stream starts (after ``rst_n``, and whenever the stream becomes active
again after ``ENABLE`` was cleared), every path metric is 0 and every survivor
history holds symbol code 0 (+1 + j) in all positions older than the
survivor's own state. Survivor *a* thus starts with *x(k-1)* = *a* and
*x(k-2)* = *x(k-3)* = ... = code 0.

Gaps
~~~~

A cycle without a taken sample is not a step: path metrics, histories and
survivors are held, and the decision slot of that cycle gets a null word
(below). The step of the next taken sample uses exactly the histories left by
the last step, so a gap of any length changes no metric.

Tap sets
~~~~~~~~

A step uses one tap set for its whole branch metric. When an apply is taken
at sample *m* (see :doc:`interface`, Tap apply), steps up to *m* + 2 use the
old set and steps from *m* + 3 the new set, for all taps and for ``SHIFT``.
If the stream stops before sample *m* + 3, the next stream uses the new set
from its first sample. When a set is taken while the stream is not active,
the next stream uses it from its first sample, and a set whose apply is
requested in the ``CTRL`` write that sets ``ENABLE``, or in a transfer before
it, is always taken before that stream starts. ``LLR_SM``, the third part of a set in revision 2,
changes no step. It selects the output format by the output edge, as given
below.

Decision word
-------------

Every decision slot (one per ``clk`` cycle, see :doc:`interface`, Decision
slots and windows) holds one 32-bit decision word. Byte *a* (bits
8 *a* + 7 .. 8 *a*) belongs to state *a*:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits of byte *a*
     - Contents
   * - 1:0
     - winner *w(a)*
   * - 3:2
     - runner-up *u(a)*
   * - 7:4
     - metric difference *δ(a)*

A slot without a step holds the null word, in which every 2-bit field of
byte *a* holds *a*, so *w(a)* = *u(a)* = *a* (``0xFFAA5500``). A real word
never has *w(a)* = *u(a)*, so a null word is recognized by byte 0 alone, and
its difference fields are never read.

Window ends
~~~~~~~~~~~

At the last slot of each window (slot 64 *w* + 63) the path metrics after that
slot are ordered by the same rule as the candidates. The first state is the
window's best state *b*, the second its second state *b'*, and the seed
difference is
min(((*M*\ :sub:`b'` - *M*\ :sub:`b`) mod 2\ :sup:`16`) >> *S*, 15), with the
``SHIFT`` of the step that made those metrics (the last step at or before the
slot). A slot belongs to the active stream when a sample offered in it would be
taken. A window end in a slot outside the active stream keeps the order and
seed difference of the last slot of the stream before it, although the path
metrics there are 0. Before the first stream after ``rst_n`` it gives *b* = 0,
*b'* = 1 and a seed difference of 0.

Traceback
---------

Each window *w* is decided by one traceback pass, which starts at the last
slot of window *w* + 1 and runs backwards one slot at a time: 64 merge slots
through window *w* + 1, then 64 decode slots through window *w*. The pass
keeps a state *s* and a list of up to 24 competitors, each with a state and a
difference.

At the start, *s* = *b* (the best state of window *w* + 1), and the list
holds one competitor with state *b'* and the seed difference of that window.

At each slot *t*, from 64 *w* + 127 down to 64 *w*, with decision word *D*\
:sub:`t`:

1. If *D*\ :sub:`t` is a null word, nothing changes and, in a decode slot, the
   slot's output is empty (``llr_valid`` low).
2. Otherwise, in a decode slot, the LLR pair of slot *t* is formed from *s*
   and the list as below. Then every competitor's state *q* becomes
   *w*\ :sub:`t`\ (*q*), a new competitor with state *u*\ :sub:`t`\ (*s*) and
   difference *δ*\ :sub:`t`\ (*s*) is put at the head of the list, the list
   keeps its first 24 entries, and *s* becomes *w*\ :sub:`t`\ (*s*).

So each symbol is compared with the competitors started in the 24 nearest
later slots that hold a step, and a gap of any length leaves the list as it
was.

LLR pair
~~~~~~~~

For the decided code *s* = {*s1*, *s0*} and each bit *i* of 0 and 1, let
*d*\ :sub:`i` be the smallest difference among the listed competitors whose
state differs from *s* in bit *i*, or 15 if there is none. Then

.. math::

   \mathrm{LLR}_i = (1 - 2 s_i)\,(2 d_i + 1)

LLR\ :sub:`0` goes on ``llr_data[5:0]`` and LLR\ :sub:`1` on
``llr_data[11:6]``. Each takes six bits, in one of two formats:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - ``LLR_SM``
     - Six bits of LLR\ :sub:`i`
   * - 0, and revision 1
     - LLR\ :sub:`i` in two's complement
   * - 1 (revision 2)
     - bit 5 is *s*\ :sub:`i`, bits 4:0 are 2 *d*\ :sub:`i` + 1

The format of the pair that leaves at edge *k* is that of the tap set in use
at edge *k* - 1, when the output register takes the pair. A set copied at edge
*c* is in use from edge *c* + 1. In the RTL the output register takes the two's complement
pair and, where ``LLR_SM`` is 1, inverts bits 4:1 of each LLR whose bit 5 is
1, which gives sign and magnitude because 2 *d* + 1 is odd. An empty slot
gives 0 in both formats. :doc:`interface` (LLR formats, Format change) gives
the bits and the outcome of a change in mid-stream.

Stop and restart
----------------

Let the stop edge *T* be the first edge at which an offered sample is no
longer taken after ``ENABLE`` is cleared, and the restart edge *R* the first
edge after it at which one is taken again. The last sample *n* before the stop
is taken at edge *e0* + 64 *V* + *p*, in slot *p* of window *V*, and *d* empty
cycles follow it, so *T* = *e0* + 64 *V* + *p* + 1 + *d*.

Every sample *n* - *k* (*k* = 0, 1, ...) leaves 266 cycles after its edge with
the pair that it would have if the stream had gone on with empty slots, when

.. math::

   R - T \ge 127 - p - d

that is, when the slot of *R* lies in window *V* + 2 or later. The least
restart distance that meets this for every *p* and *d* is *R* - *T* = 127. The
samples taken from *R* on form a new stream (see Start of a stream), and their
pairs do not depend on the samples before the stop, however soon *R* comes.

The condition follows from the window ends. The pass that decides window *V*
starts from the order of the last slot of window *V* + 1. While the stream is
stopped, that order is the one kept from the last slot before the stop, which
is what the stream continued with empty slots gives. The new stream reorders
its metrics from slot *R* - *e0* on. If *R* comes sooner than the condition
allows, the pass that decides window *V* starts from the new stream's order
and runs through the new stream's decisions in window *V* + 1, if any, into
window *V*. The last pairs before the stop then depend on the samples taken
after *R*. If the slot of *R* is still in window *V*, the pass that decides
window *V* - 1 changes in the same way. The reference model gives these pairs
too, but firmware must not rely on them.

Latency
-------

A sample taken at rising edge *n* leaves at edge *n* + 266. The figure is set
by the window schedule, 4 x 64 = 256 cycles, plus the pipeline:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Stage
   * - *n*
     - Input register (``rsse_input``)
   * - *n* + 1
     - Branch hypotheses of the sample (``rsse_branch_hypothesis``)
   * - *n* + 2
     - Branch metric registers of the sample, loaded by the previous step's
       selects or by a reload (``rsse_survivor``)
   * - *n* + 3
     - Path metrics and decision word (``rsse_acs``)
   * - *n* + 4
     - Decision word written into its bank (``rsse_decision_writer``)
   * - *n* + 4 + 192 + (63 - 2 *i*)
     - Decode read of the sample's slot, *i* being the slot number modulo
       64 (``rsse_traceback``)
   * - decode read + 1, + 2, + 3
     - Read data captured beside the bank, LLR pair registered
       (``rsse_sova``), written into its output bank (``rsse_reorder``)
   * - *n* + 263
     - Output bank read
   * - *n* + 264, *n* + 265
     - Read data captured, output format applied in front of the output
       register; the pair is on ``llr_*`` at edge *n* + 266

The schedule has no spare cycle: each merge pass reads its first word one
cycle after the last word of its window is written, and each output block is
read from one cycle after its last word is written.

Speed grades
------------

The block takes one sample and makes one trellis step per ``clk`` cycle, so
its symbol rate is the ``clk`` frequency. The commercial stepping is sold at
two speed grades, both from the same database in each revision, and the
flight stepping at 75 MHz only.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Grade
     - ``clk`` period
     - Symbol rate
     - Latency of 266 cycles
   * - 75 MHz, commercial and flight
     - 13.333 ns
     - 75 Msym/s
     - 3.547 us
   * - 85 MHz, commercial only
     - 11.764 ns
     - 85 Msym/s
     - 3.13 us

The 85 MHz period is rounded down to 11.764 ns (85.005 Msym/s). A period of
11.765 ns would give 84.998 Msym/s, below the grade's rate.

The arithmetic on this page, the latency in cycles, the ports and the
registers are the same at both grades. A figure counted in cycles, here or in
:doc:`interface`, holds at either grade, and only its length in time changes.

The trellis pipeline
--------------------

This section describes how the RTL closes one step per period. It does not
change the arithmetic above.

Branch hypotheses. One cycle ahead of its step, the hypothesis unit forms for
every (*x(k)*, *x(k-1)*, *x(k-2)*) the 64 values

.. math::

   D(b, a, p) = r(k) - h(0)\,b - h(1)\,a - h(2)\,p

Lookahead branch metrics. Survivor lane *p* holds in register *A*\
:sub:`p` the part of the next step's tail that its history already fixes,
*h(3)* upwards. During step *k* it forms, for all 16 pairs (*b*, *a*), the
candidate abs(Re(*D* - *A*)) + abs(Im(*D* - *A*)) of step *k* + 1, saturated,
using *D*\ (*b*, *a*, *p*) of sample *k* + 1. At the end of step *k*, new lane
*a* takes the four candidates of the lane that it selected. This equals the
branch metric of the definition exactly.

Two-step tail. One step ahead, each lane reduces the taps from *h(4)* upwards
over its own history to carry-save vectors, and the select carries them with
the history. In the next step the successor adds *h(3)* times its
predecessor's state, resolves the sum and loads *A*. Both halves use only the
survivor's own history, so the result is exact.

Reload after a gap. Each lane also keeps *A* of the lane that it selected
(the tail of the next sample for its own survivor). When the cycle before a
step held no step (a gap, or a stream start), the lanes cannot have formed
their candidates from the right sample, so in that cycle every lane loads its
branch metrics from its own history, that kept *A* and the sample's *D*,
without a select.

Stream start. While the stream is not active, the lanes clear their histories
and path metrics and compute the tail registers of the start state from the
tap set in use. Priming begins once the last sample of a stream has left the
step stage, 3 cycles after the stop, and takes 4 more register stages (tap
copy, carry-save vectors, *A*, kept *A*). A restart therefore needs at least 5
idle cycles, and stream control keeps 6.

Tap groups. The lanes use the tap set in groups, each at a different time
before the step that it serves: *h(4)* upwards three steps ahead, *h(3)* two
steps ahead, *h(0)* to *h(2)* and ``SHIFT`` with the sample itself. When a set
is taken at sample *m*, each group is loaded when it first serves sample
*m* + 3, so no step mixes two sets. While the stream is not active, all groups
follow the taken set at once.

Sizing
------

``TAIL_LEN`` sets the size of the lanes and nothing else: throughput and
latency do not depend on it. The first synthesis ran at 16, and the value was
then set, within 10 to 20, to the one whose cell count comes nearest the
planned 37,000 cells:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - ``TAIL_LEN``
     - Cells
     - Registers
     - Note
   * - 10
     - 37,178
     - 4,512
     - chosen
   * - 12
     - 38,048
     - 4,672
     -
   * - 14
     - 38,798
     - 4,832
     -
   * - 16
     - 40,283
     - 4,992
     - planned

The figures are those of synthesis at the slow corner with every register kept
(run ``sizing`` in the run records). Scan, the clock tree and repair add to
them later.
