Release 2.1 candidate
=====================

Release candidate: commit ``19cf577``. It was cloned into a new folder beside
the project's other checkouts (so that the sign-off command compares the
locked limits), with no ``build/`` and an empty ``HOME``, and

::

   make signoff THREADS=8 SIGNOFF_FLAGS=--release

was run once (run ``release-2.1``, 11:42 to 15:10, 3 h 28 min). Each of the
four whole sign-offs inside it was therefore a ``signoff run --release``, with
the release bars and the release-only faults, in place of the separate
release runs of 2.0: with Magic a whole sign-off takes about three hours, and
two rounds would not have fitted. The outcome is **not a release**: three
configurations passed with the release bars, and ``rsse`` failed its
``faults`` check, for a fault of ``make signoff``'s order (below).

What changed from 2.0
---------------------

- **RTL** (commit ``b5836f5``): one flop, ``ordering_live``, keeps the
  window-end order through a stream stop (``runs/stop-1.rst``,
  ``runs/stop-2.rst``). The four databases were rebuilt from synthesis and the
  flight ECO and revision 2 re-made by their scripts (``runs/rebuild-2.1.rst``).
- **Layout:** synthesis 36,811 cells (36,817 at the estimate); die 1,905.3 x
  1,202.2 um, as before. The flight ECO is 92 added, 81 resized and 12 moved
  cells, 185 of a bound of 1,290 (228 of 1,286 at 2.0). Revision 2 uses 29
  spares and changes 56 nets (28 spares at 2.0).
- **Checks:** stop cases in the model and bench (F7); new cases and tests
  for the mutants, and ``make lockstep`` (F8); the hand-off SPEF extracted as
  sign-off extracts it and ``make handoff`` comparing port slack with sign-off
  (F9); the density deck and Magic's full rules on (F10); the GDS merge
  leaves out placement blockages and fails on an unknown layer.
- **make signoff** starts revision 2's pair once revision 1's pair has only
  drc left (commit ``19cf577``). It went from two rounds to one overlapped
  round: 3 h 28 min in all, of which the flow took about 8 minutes.

The four DEFs and the synthesis netlist came out byte for byte those of
``rebuild-2.1`` and ``clean-2.1`` (SHA-256 ``98787a41...``, ``62be2458...``,
``f7a6c782...``, ``5c80153b...``, netlist ``6377a450...``).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict in ``release-2.1`` (with ``--release``)
     - Magic, drc check
   * - ``rsse`` (revision 1, commercial)
     - ``SIGNOFF FAIL rsse (not signed off): 31 passed; failed: faults``
     - 156 min, 0 markers; drc 9,639 s
   * - ``rsse_eco`` (revision 1, flight)
     - ``SIGNOFF PASS rsse_eco: 31 passed; not applicable: rebuilt, levels, faults``
     - 169 min, 0 markers; drc 10,445 s
   * - ``rsse_r2`` (revision 2, commercial)
     - ``SIGNOFF PASS rsse_r2: 31 passed; not applicable: rebuilt, levels, faults``
     - 150 min, 0 markers; drc 9,328 s
   * - ``rsse_eco_r2`` (revision 2, flight)
     - ``SIGNOFF PASS rsse_eco_r2: 31 passed; not applicable: rebuilt, levels, faults``
     - 162 min, 0 markers; drc 10,087 s

``lock`` passed in all four (2 of 2 items). The KLayout deck and the density
deck left no marker on any of the four, on GDS files merged without the
placement blockages; ``decks-1`` had read the older files.

The failed check of ``rsse``::

   ERROR faults       8 of 9 items passed, 109 s
           error handoff_missing_view: the command fails without the fault:
           make[1]: *** [Makefile:423: check-handoff-base] Error 1

The fault removes one hand-off view of the base and expects
``make check-handoff-base`` to say so. Its clean run (without the fault)
failed first, since ``make signoff`` built the hand-off views only after the
sign-offs, so at that point the base had its scan description and no views
(``couldn't open "build/rsse/handoff/base/work/database.txt"``). At 2.0 the
release runs came after ``make signoff`` and found the views. The other eight
faults were caught: ``frame_line_reset``, ``scan_reset_bypass``,
``scan_order_swap``, ``pin_off_edge``, ``outline_aspect``,
``hold_buffer_excess`` and, at the release only, ``hclk_leaf_delay`` and
``eco_forecast_over``. The three other configurations list no fault.

Commit ``6a0b98d`` makes the views prerequisites of ``make signoff``, so that
they exist before the sign-offs. That commit has not been through a
``make signoff``. A ``signoff run signoff/rsse.toml --release`` of the
release candidate ``19cf577`` was started at 15:12 from a second clone beside
the checkouts, on a copy of the same build with the base's views made by
``make`` (run ``release-2.1-rsse``); it had not ended when this record was
written.

The project's checks in ``release-2.1``::

   == checks of the base
   xcheck: PASS, no control output unknown from the first edge in reset on
   scan: PASS, every chain returns its pattern after its length
   targets: FAIL: clk at ss: insertion 3.885 to 4.177 ns (limit 3.333), skew 0.292 ns (limit 0.333)
   targets: pass: 22 hold buffers (hold*, not in 7_place_detail.def), 121 um2, 0.03 % of cell area (limit 8 %)
   targets: pass: ECO forecast 87 cells (4 hold buffers for 4 endpoints, 83 slow nets), budget 900 (3 % of cells is 1290)
   == checks of the flight ECO
   targets: FAIL: clk at ss: insertion 3.885 to 4.181 ns (limit 3.333), skew 0.295 ns (limit 0.333)
   targets: pass: 26 hold buffers (hold*, not in 7_place_detail.def), 136 um2, 0.03 % of cell area (limit 8 %)
   == checks of revision 2, commercial
   targets: FAIL: clk at ss: insertion 3.896 to 4.191 ns (limit 3.333), skew 0.295 ns (limit 0.333)
   == checks of revision 2, flight
   targets: FAIL: clk at ss: insertion 3.891 to 4.201 ns (limit 3.333), skew 0.310 ns (limit 0.333)
   Hand-off build/rsse/handoff/base: every check passed
   Hand-off build/rsse/handoff/eco: every check passed
   Hand-off build/rsse/handoff/r2: every check passed
   Hand-off build/rsse/handoff/eco_r2: every check passed

The reset check and the scan check passed on all four netlists, and the
outline, utilization and hold-buffer targets were met. ``make signoff``
exited with 2, for the ``rsse`` faults check and the ``clk`` insertion at ss
(``signoff/pending``).

Memory: the machine's used memory, sampled every 30 s, peaked at 43.5 GB of
47 GB, while revision 2's pair ran its first checks beside revision 1's two
Magic runs. With ``rsse`` done and three Magic runs left, the machine used 29 GB.

Figures
-------

Sign-off's slack in ns from ``release-2.1``, worst of the register and port
paths, and against release 2.0:

.. list-table::
   :header-rows: 1

   * - Scene
     - Rev. 1 commercial
     - Rev. 1 flight
     - Rev. 2 commercial
     - Rev. 2 flight
   * - func setup ss / tt / ff
     - +0.753 / +1.815 / +2.237
     - +0.319 / +1.599 / +2.110
     - +0.749 / +1.813 / +2.236
     - +0.312 / +1.595 / +2.108
   * - func setup ss at 2.0
     - +0.606
     - +0.576
     - +0.617
     - +0.576
   * - shift setup ss / tt / ff
     - +11.160 / +12.225 / +12.673
     - +11.160 / +12.226 / +12.674
     - +10.297 / +11.869 / +12.461
     - +10.278 / +11.863 / +12.456
   * - hold ss / tt / ff, both modes
     - +0.102 / +0.039 / +0.019
     - +0.222 / +0.092 / +0.034
     - +0.104 / +0.040 / +0.019
     - +0.225 / +0.094 / +0.034
   * - hold ss / tt / ff at 2.0
     - +0.314 / +0.133 / +0.070
     - +0.294 / +0.113 / +0.050
     - +0.315 / +0.133 / +0.070
     - +0.295 / +0.113 / +0.049
   * - worst slew at ss (limit)
     - 0.979 ns (1.5)
     - 0.900 ns (1.0)
     - 0.979 ns (1.5)
     - 0.900 ns (1.0)
   * - IR drop VDD, power
     - 0.384%, 109.2 mW
     - 0.384%, 109.2 mW
     - 0.384%, 109.2 mW
     - 0.385%, 109.3 mW
   * - ``clk`` insertion at ss (bound 3.333)
     - 3.885 to 4.177
     - 3.885 to 4.181
     - 3.896 to 4.191
     - 3.891 to 4.201

The hold slack is smaller than at 2.0 (0.019 ns at ff on the commercial
databases) and the flight ECO's func setup
at ss is 0.26 ns smaller; the ``clk`` insertion at ss is 0.25 to 0.30 ns worse
(``runs/rebuild-2.1.rst``). These figures equal those of the ``v21`` runs.

What stays open
---------------

- ``rsse`` has no SIGNOFF PASS at the release candidate, for the faults
  check above; release 2.0 (``ffee985``) stays the last release.
- ``make signoff`` of commit ``6a0b98d``, which builds the views first, has
  not been run.
- The ``clk`` insertion at ss on all four databases (``signoff/pending``).
- The answers of ``runs/mutants-2.rst`` by lockstep simulation are not
  proofs; SRAM timing is typical-only; flat chip timing and back-annotated
  simulation were not run.
