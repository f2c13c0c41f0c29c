Mutant run mutants-2
====================

Run mutants-1 left one survivor open in the ``--seed 3`` draw of both
configurations:

.. code-block:: text

   rtl/rsse_stream_control.sv:79: u_stream_control.snapshot_request inverted in
   '!snapshot_request', in the logic of u_stream_control.snapshot_load

The mutant loads the status copy in every ``clk`` cycle while the request is
up and the acknowledge is not yet seen, instead of once, at the edge that
raises the request. The ``hclk`` side then takes over a copy that is up to two
``hclk`` cycles fresher. The interface page bounded only the greatest lag (14
``hclk`` cycles), so no read could fail it.

Cause and fix
-------------

The RTL bounds the age more tightly than the page said. A copy made at edge *E* holds the
counts of edge *E* - 2, and the ``hclk`` side takes it at the third ``hclk``
edge at or after *E*, so a read can never see a count younger than 3
``hclk`` plus 2 ``clk`` cycles before the end of its address phase. One round
of the handshake crosses four two-stage synchronizers, which bounds the
oldest count at 9 ``hclk`` plus 8 ``clk`` cycles. Both bounds come from the
synchronizer waits alone and hold for any phase and frequency of the two
clocks. The interface page (Registers) now states this window in place of
the lag, with the time after a reset from which it holds (16 ``hclk`` plus 12
``clk`` cycles after the later release). The specification states no lag, so
it is unchanged.

The bench logs the least and greatest counts after every ``clk`` edge and
checks every read of ``SYMBOL_COUNT`` and ``FRAME_COUNT`` against both bounds
of the window. The new test ``copy_window`` reads both counters 240 times
under a stream with a sample on every edge, with 0 to 3 idle ``hclk`` cycles
between reads. It runs in the existing ``gaps`` run of both configurations
(``+test=gaps,copy_window +seed=2``), so each still has twelve runs. The RTL
and the draw are unchanged.

.. code-block:: sh

   signoff run signoff/rsse.toml --only mutants --seed 3 -j 4 --out build/mut-rsse-s3
   make r2-source
   signoff run signoff/rsse_r2.toml --only mutants --seed 3 -j 4 --out build/mut-rsse_r2-s3

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - ``--seed 3`` draw
     - Before (mutants-1)
     - After, ``rsse``
     - After, ``rsse_r2``
   * - Caught over all modules (of 30)
     - 28
     - 29
     - 29
   * - Caught in control logic (of 20)
     - 19
     - 19
     - 19
   * - Snapshot mutant
     - survived
     - caught by ``test=gaps,copy_window,seed=2``
     - caught by ``test=gaps,copy_window,seed=2``

The other survivors are the two that the lockstep runs of mutants-1 answer
(``access_step`` never reset and ``in_run`` stuck at 1 in the ``tag_valid``
clear). In both configurations the control draw also holds one mutant that
sign-off proved equivalent and replaced (``near_pending && !near_load`` stuck
at 0, number 96 and 97). The mutant check took 286 s on ``rsse`` and 297 s on
``rsse_r2``.

The first ``rsse_r2`` draw did not run. The patched bench did not build,
because revision 2's ``apply_idle`` takes the set's format and ``copy_window``
called it without one. The patch now passes ``llr_sm_a`` there (commit
``04f9f17``), and the draw above ran with it.

The first error of the snapshot mutant, in ``rsse`` and in ``rsse_r2``:

.. code-block:: text

   ERROR SYMBOL_COUNT reads 7937 after the address phase that ended at
   135518.838 ns, the copy window allows 7920 to 7934 (clk edges 10144 at
   135243.286 ns to 10158 at 135429.948 ns)

   ERROR FRAME_COUNT reads 4109 after the address phase that ended at
   135858.838 ns, the copy window allows 4105 to 4107 (clk edges 10169 at
   135576.611 ns to 10183 at 135763.273 ns)

Window over clock phases and periods
------------------------------------

Test ``copy_window`` ran alone in the simulator of the make include on the
unchanged RTL, at ``+seed`` 1 to 32 with the default ``clk`` period (``hclk``
phases from 3 to 19 ns) and at four seeds for each of ten other periods from
9.1 to 41.3 ns, each with the plusargs ``+test=copy_window +seed=N
+period_ns=P``. All 72 runs passed. The ages below are those of the one edge
whose count a ``SYMBOL_COUNT`` read returned.

.. list-table::
   :header-rows: 1
   :widths: 16 10 19 19 18 18

   * - ``clk`` period (ns)
     - Runs
     - Least age seen (ns)
     - Greatest age seen (ns)
     - Least bound (ns)
     - Greatest bound (ns)
   * - 9.1
     - 4
     - 78.469
     - 238.188
     - 78.200
     - 252.800
   * - 10.0
     - 4
     - 93.676
     - 235.919
     - 80.000
     - 260.000
   * - 11.7
     - 4
     - 88.388
     - 239.769
     - 83.400
     - 273.600
   * - 13.333
     - 32
     - 88.622
     - 239.339
     - 86.666
     - 286.664
   * - 15.0
     - 4
     - 98.257
     - 266.338
     - 90.000
     - 300.000
   * - 17.3
     - 4
     - 96.426
     - 293.469
     - 94.600
     - 318.400
   * - 19.9
     - 4
     - 100.307
     - 298.388
     - 99.800
     - 339.200
   * - 23.1
     - 4
     - 106.988
     - 337.169
     - 106.200
     - 364.800
   * - 26.7
     - 4
     - 113.626
     - 352.407
     - 113.400
     - 393.600
   * - 33.0
     - 4
     - 126.176
     - 386.419
     - 126.000
     - 444.000
   * - 41.3
     - 4
     - 143.107
     - 469.326
     - 142.600
     - 510.400

At eight of the eleven periods the least age came within 2 ns of its bound,
so that bound is tight. At 10.0, 11.7 and 15.0 ns it stayed 5 to 14 ns above,
because the phases that these runs reached repeat quickly (10.0 and 15.0 ns
are a half and three quarters of the ``hclk`` period). The greatest age was
not reached at any period, because it needs all four synchronizers to wait
their longest in one round, which clocks in a fixed ratio never give. It rests
on the derivation.

Checks seen to fail
-------------------

On scratch copies outside the repository, test ``copy_window`` at ``+seed=2``:

- RTL with the mutation: ``SYMBOL_COUNT reads 36 ... the copy window allows
  19 to 33``, the greatest bound.
- Bench with the greatest age cut to 5 ``hclk`` plus 8 ``clk`` cycles:
  ``SYMBOL_COUNT reads 33 ... allows 34 to 42``, the least count.
- Bench with the least age raised to 4 ``hclk`` plus 2 ``clk`` cycles:
  ``SYMBOL_COUNT reads 33 ... allows 19 to 32``, the greatest count.

Bench and coverage
------------------

``make bench`` and ``make bench-r2`` (sign-off's ``lock``, ``design``,
``bench``, ``coverage`` and ``mutants`` with the default seed) pass on commit
``301839f``, whose bench and patch are those of the runs above.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - ``rsse``
     - ``rsse_r2``
   * - bench
     - 12 runs pass, 54 s with the build
     - 12 runs pass, 43 s with the build
   * - ``copy_window``
     - copies 88.890 to 229.230 ns old
     - copies 88.934 to 229.286 ns old
   * - coverage
     - lines 100% (468 of 468), branches 100% (166 of 166)
     - lines 100% (477 of 477), branches 100% (170 of 170)
   * - mutants
     - 30 of 30, 19 of 20, survivor ``d_valid`` (109)
     - 30 of 30, 20 of 20

Every counter read of the twelve runs is now checked against the window,
among them the reads that follow the resets of the reset runs once the
settling time has passed, and none fails.

Not checked
-----------

- ``STATUS.TAP_SET`` reads are not checked against the window, because the
  bench does not know the copy edge of an apply while the stream runs. The
  counters share the copy, so the snapshot mutant is caught on them.
- The greatest age was not reached in simulation (see above).
- The settling time after a reset is derived, not measured. The reset runs
  check the window on every counter read from that time on and pass.
- The netlist runs (gatesim) with the new test.
