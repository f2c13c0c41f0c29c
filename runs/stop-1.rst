Stop run stop-1
===============

A stream stopped by clearing ``CTRL.ENABLE`` shortly after its last sample
changes the LLR pairs of the last samples taken. The last pair then carries a
decision that no sample supports. The RTL of both revisions does this, so the
bench run ``stop`` that checks the stop fails on it. The change proposed below
makes a stop change no pair, and it passes every bench run of both revisions
on scratch copies. The RTL in ``rtl/`` and ``eco/rtl.patch`` is unchanged.

Cause
-----

Let *T* be the stop edge, the first rising edge of ``clk`` at which an offered
sample is no longer taken. A ``CTRL`` write that clears ``ENABLE`` changes the
register at the ``hclk`` edge that ends its data phase. With *c* the first
``clk`` edge after that, *T* = *c* + 3. The bench places its write more than
1 ns clear of every ``clk`` edge, and the model below predicts every stop case
of the RTL bit for bit with this *T*, the cases one cycle apart at a window end
included.

The sample in slot *s* (offered at edge *e0* + *s*) steps the path metrics at
edge *e0* + *s* + 3. From edge *T* + 3 on, ``step_run`` is low, so
``rsse_trellis`` primes: ``advance`` is high with ``step_valid`` low, and the
ACS units clear every path metric. The window-end ordering registers
(``end_best``, ``end_second``, ``end_seed``) go on loading from the cleared
metrics. Ties go to the lower index, so every window that ends after the stop
hands the traceback best state 0, competitor state 1 and difference 0.

The pass that decodes window *u* starts at the end of window *u* + 1 and steps
back through the null words of the empty slots. Let the last sample *n* lie in
slot *s*\ :sub:`n` of window *V*, and let *S* = *T* - *e0* be the stop's slot.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stop's slot *S*
     - Pairs of the samples taken before the stop (revision 1 and 2 RTL)
   * - 64 *V* + 128 or later
     - As for the stream continued with empty slots
   * - 64 *V* + 64 to 64 *V* + 127
     - The pass of window *V* starts from state 0. Sample *n* is decided as
       symbol (+1, +1) and leaves with I +1 and Q +31, whatever it was.
       Earlier samples of window *V* follow the survivor of state 0 until it
       merges with the best path
   * - up to 64 *V* + 63
     - As above, and the pass of window *V* - 1 also starts from state 0 at
       the end of window *V*

With *d* empty cycles between sample *n* and the stop (*T* = edge of *n* +
1 + *d*) and *n* at position *p* of its window, the pairs change when *d* is
at most 126 - *p*. This is what ``simulate(..., prime_cycle=N)`` in the model
computes, and ``gen_cases.py --primed-stop`` writes it as case files.

Judgement
---------

The rule depends only on the samples and on *T*, and no pair is lost or
repeated. It still gives signs that the samples do not support. The last
sample's Q bit always leaves as +31, the most reliable value, and its I bit as
+1. Over 192 stops right after a sample (*d* = 0) in the model, at every 23rd
cycle of the cases ``low_snr`` and ``workload``, the last pair changed sign in
140, up to 4 pairs changed in one stop (1.65 on average), and 23 earlier pairs
changed sign. The LDPC decoder would take a confident wrong Q bit at the end of
every frame that firmware stops this way. The RTL must therefore change.

Proposed change
---------------

Keep the window-end ordering of the last step while the stream is stopped. In
``rsse_trellis``, one flop follows ``step_run`` a cycle late, and the three
ordering registers load only while it is high:

.. code-block:: diff

   +    logic ordering_live;
   +
   +    always_ff @(posedge clk or negedge rst_n) begin
   +        if (!rst_n) begin
   +            ordering_live <= 1'b0;
   +        end else begin
   +            ordering_live <= step_run;
   +        end
   +    end
   +
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                end_best <= 2'd0;
                end_second <= 2'd1;
                end_seed <= 4'd0;
   -        end else begin
   +        end else if (ordering_live) begin

The delay matters. Gated by ``step_run`` itself, the registers miss the last
step's metrics when the stop follows the last sample at once (scratch run
below). After a reset and before each stream the registers hold their reset
values, which are what the cleared metrics gave before, so no existing case
changes. The same lines apply to the revision 2 copy.

With the change, a stop changes no pair: each sample taken before *T* leaves
266 cycles after it with the pair it would have had if the stream had gone on
with empty slots. This holds while the next stream takes no sample before the
pass of window *V* has started. Firmware must therefore wait at least 128
``clk`` cycles after ``STATUS.STREAM_ACTIVE`` reads 0 before it sets
``ENABLE`` again. A restart written right after the stop changed the last
pairs again (scratch run below). The change touches the placed logic of both
revisions, so all four layouts and the revision 2 metal patch would have to be
rebuilt.

What was run
------------

Scratch copies and configurations lay in ``build/scratch/`` and are not part
of the project. The Verilator runs were built as the testbench guide describes.

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - Run
     - Design, cases
     - Result
   * - ``make bench`` with ``SIGNOFF_CI_CHECKS=design,bench``
     - RTL, ``tests/cases``
     - bench 15 of 16 items, ``stop`` fails
   * - ``make bench-r2``, same checks
     - Revision 2 copy, ``tests/cases``
     - bench 15 of 16 items, ``format`` fails in its stop cases after every
       format check passed
   * - ``+test=stop`` with ``+cases=`` the ``--primed-stop`` files
     - RTL; revision 2 copy with the two ``r2_stop_`` cases
     - pass, 2,450 and 2,876 pairs bit for bit
   * - Sign-off ``gatesim`` (scratch configuration, ``+test=stop +seed=13``
       alone)
     - Revision 1 synthesized and final netlists of the release build
     - fails from all four starts on both, at the same pair
   * - The same with the ``--primed-stop`` files
     - As above
     - 2 of 2 items pass, 122 s
   * - All twelve runs of ``design.json``
     - RTL with the proposed change
     - all pass, the stop cases bit for bit
   * - All twelve runs of ``eco/rsse_r2.json``
     - Revision 2 copy with the proposed change
     - all pass, ``format`` with 13 stop cases
   * - ``make model-test``
     - Model
     - 77 pass

The failing pair is the same in every failing run:

.. code-block:: text

   ERROR case stop_0 pair 228 (sample taken at edge 578, slot 573, out at edge 844):
   expected frame 0 I -31 Q 17 (0x0461), got frame 0 I -21 Q 31 (0x07eb)

Pairs that the present stop changes, per case, against the cases' expectation:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Case (empty cycles *d*, position *p*)
     - Pairs changed
     - Last pair, expected and RTL
   * - ``stop_0`` (0, 63)
     - 3
     - I -31 Q -17, I +1 Q +31
   * - ``stop_1`` (1, 63)
     - 2
     - I +13 Q -31, I +1 Q +31
   * - ``stop_63`` (63, 63)
     - 2
     - I -31 Q -17, I +1 Q +31
   * - ``stop_64``, ``_65``, ``_127``, ``_128``, ``_129`` (p = 63)
     - 0
     - unchanged
   * - ``stop_front_62``, ``stop_front_63`` (62 and 63, 0)
     - 1 each
     - I -27 Q -31 and I -31 Q -17, both I +1 Q +31
   * - ``stop_apply`` (2, 40)
     - 3
     - I -7 Q -31, I +1 Q +31
   * - ``r2_stop_0``, ``r2_stop_63`` (p = 63)
     - 2 and 1
     - the last pair as I +1 Q +31 in sign and magnitude

The check seen failing
----------------------

The RTL as built is itself a design that mishandles a stop, and the run
``stop`` fails on it as above. Two more scratch designs failed it:

- The proposed change gated by ``step_run`` instead of its delayed copy fails
  at ``stop_0`` pair 228 with the same values, because the ordering of the
  last step is never loaded.
- The proposed change with a bench copy that sets ``ENABLE`` again right after
  the stop, and offers random samples, fails at the same pair. With the
  restart written about 130 cycles after the stop, all eleven cases pass.

The model's check ``test_case_matches_model`` failed on ``stop_0`` when the
``--primed-stop`` pairs of that case were put in place of its own.

Not run
-------

- The specification and the interface page still say only that samples taken
  before a stop leave normally. The rule goes there once the change is
  decided.
- Coverage and mutants with the new run, and the revision 2 gate-level runs.
- The bench has no check of the firmware wait before a restart, and the
  128-cycle figure was tried at one point only.
- A stop whose ``CTRL`` write ends within 1 ns of a ``clk`` edge, where the
  synchronizer can take it one cycle later.
