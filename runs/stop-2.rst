Stop run stop-2
===============

The RTL now keeps the window-end order of the last running step while the
stream is stopped (commit ``b5836f5``, one flop in ``rsse_trellis``). Run
stop-1 showed why. The bench run ``stop`` failed on the RTL of both revisions,
because a stop within two windows of the last sample started that window's
traceback from state 0, and the last pair then left as I +1 and Q +31 whatever
the sample was:

.. code-block:: text

   ERROR case stop_0 pair 228 (sample taken at edge 578, slot 573, out at edge 844):
   expected frame 0 I -31 Q 17 (0x0461), got frame 0 I -21 Q 31 (0x07eb)

With the change every bench run of both revisions passes, the stop cases
included:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Before (run stop-1)
     - After (runs stop-2, stop-2-r2, stop-2-gates)
   * - Run ``stop``, revision 1 RTL
     - fails at ``stop_0`` pair 228
     - passes, 17 cases bit for bit
   * - Run ``format``, revision 2 RTL
     - fails in its stop cases
     - passes, 28 cases bit for bit
   * - Run ``stop`` at gate level, revision 1 netlists
     - fails from all four starts
     - passes from all four starts

The change leaves one condition on a restart, which this record derives,
states and checks.

Restart distance
----------------

``ordering_live`` follows ``step_run`` one cycle late, and the window-end
registers load only while it is high. A restart sets ``stream_run`` at edge
*R* - 1, where *R* is the first edge at which a sample is taken again. Then
``in_run``, ``d_run``, ``step_run`` and ``ordering_live`` follow, and the
window-end registers load the new stream's order at edge *R* + 4. The
traceback takes the order of window *w* at edge *e0* + 64 (*w* + 1) + 4, from
the load at the edge before. The pass that decides window *V*, which holds the
last sample before the stop, therefore keeps the stopped stream's order only
if *R* + 4 > *e0* + 64 (*V* + 2) + 3. With the last sample in slot *p* of
window *V* and *d* empty cycles before the stop edge *T*, this is
*R* - *T* >= 127 - *p* - *d*, and 127 covers every position. The
specification (Stop and restart) states the rule, and the interface page
(Stream stop and restart) turns it into a firmware wait of 124 cycles after
``STATUS.STREAM_ACTIVE`` reads 0.

The model keeps the order in the same way. A stopped slot is primed, and its
window end keeps the order of the last running slot
(``simulate(..., stopped=(first, end))``). The rule itself is not written into
the model, so the model check ``test_restart_distance_rule`` tests it over six
stops, at the least distance, one and two cycles below it, one above, 40 above
and at 7 cycles. At and above the least distance no pair before the stop
changed. One cycle below, the pairs changed in all five stops where that
distance is 7 or more (the check asks for three). In every restart the new
stream's pairs equal those of the same samples streamed on their own.

Six restart cases put the rule on the RTL. Their lines from the stop to the
restart carry a stopped bit, the bench offers random samples there, and every
pair of both streams is compared bit for bit:

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - Case
     - *p*, *d*
     - *R* - *T*
     - Pairs before the stop, against the stream continued with empty slots
   * - ``restart_front_127``
     - 0, 0
     - 127
     - all 218 unchanged
   * - ``restart_front_126``
     - 0, 0
     - 126
     - the last one changes (I -25 Q -31 to I +31 Q +7)
   * - ``restart_64``
     - 63, 0
     - 64
     - all 226 unchanged
   * - ``restart_63``
     - 63, 0
     - 63
     - the last two change
   * - ``restart_mid_77``
     - 30, 20
     - 77
     - all 241 unchanged
   * - ``restart_mid_76``
     - 30, 20
     - 76
     - the last two change

The bench also polls ``STREAM_ACTIVE`` between the two writes. The first read
of 0 ended 115.5, 114.0, 52.5, 51.0, 66.0 and 64.5 cycles before the restart
write started, in the order of the table, against the bound of *R* - *T* - 3
that the firmware wait relies on (run stop-2).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Run
     - Design and bench
     - Result
   * - stop-2-fix, ``make bench``
     - RTL at ``b5836f5``, bench without restart cases
     - design 14 of 14, bench 16 of 16, coverage lines 100% (468 of 468)
       and branches 100% (166 of 166), mutants 30 of 30 and 19 of 20 in
       control logic
   * - stop-2-fix-r2, ``make bench-r2``
     - Revision 2 copy of the same
     - design 14 of 14, bench 16 of 16, lines 100% (477 of 477), branches
       100% (170 of 170), mutants 30 of 30 and 20 of 20
   * - stop-2, ``make bench``
     - RTL and bench at ``51bfa67``, with the restart cases
     - design 14 of 14, bench 16 of 16, lines 100% (468 of 468), branches
       100% (166 of 166), mutants 30 of 30 and 19 of 20, 4.1 s of
       simulation for all twelve runs
   * - stop-2-r2, ``make bench-r2``
     - Revision 2 copy of the same
     - design 14 of 14, bench 16 of 16, lines 100% (477 of 477), branches
       100% (170 of 170), mutants 30 of 30 and 20 of 20, 6.8 s of simulation
   * - stop-2-gates, sign-off ``gatesim``
     - Revision 1 synthesized and final netlists of the layout rebuild with
       the change (both hold ``ordering_live``), run ``stop`` of ``51bfa67``
       alone, in a scratch configuration
     - 2 of 2 items pass, each from three random starts and from all ones,
       17 cases bit for bit in every start, 107 s
   * - ``make model-test``
     - Model
     - 91 pass

All four ``make`` runs used ``--only design,bench,coverage,mutants`` and
``-j 4``. In stop-2 the run ``stop`` compared 17 cases bit for bit, and in
stop-2-r2 the run ``format`` compared 28, the 19 stop and restart cases among
them. The control survivor in revision 1 is ``u_trellis.d_valid`` without
reset, as before.

Checks seen failing
-------------------

Scratch copies lay in ``build/scratch2/`` and are not part of the project.

- stop-2-reverted: sign-off ``--only design,bench`` with a scratch design file
  that points at a copy of the RTL with the change reverted (bench at
  ``1c11ffe``). The run ``stop`` failed at the same pair as in run stop-1 (``stop_0`` pair
  228, I -21 Q 31 for I -31 Q 17), and the other 15 items passed.
- The same copy with a bench that runs only the restart cases failed at
  ``restart_front_127`` pair 217, the last before the stop, with I +1 Q +31
  for I -31 Q -25, and with one that runs only the ``restart_mid_`` cases at
  ``restart_mid_77`` pair 239. With the ``--primed-stop`` files, which
  ``gen_cases.py`` still writes for this purpose, the copy passed all 11 stop
  cases bit for bit, so it does behave as the RTL before the change.
- The RTL with the change, given the pairs of the stream continued with empty
  slots as the expectation of ``restart_front_126`` and ``restart_63``, failed
  at ``restart_front_126`` pair 222 (I -25 Q -31 expected, I +31 Q +7 got).
- A bench whose wait check allowed *R* - *T* - 15 instead of - 3 failed at
  ``restart_front_127`` (117.0 cycles).
- The model checks ``test_restart_case_against_the_rule`` and
  ``test_restart_distance_rule`` failed with a least distance of 126.

Not run
-------

- The bench checks the least distance at three positions only (slot 0, 30
  and 63, with 0, 20 and 0 empty cycles before the stop). Other positions rest
  on the model sweep.
- A stop or restart write that ends within 1 ns of a ``clk`` edge, where the
  synchronizer can act one cycle later.
- Gate-level runs of the other eleven bench runs on the rebuilt netlists, and
  of revision 2 and the flight stepping.
