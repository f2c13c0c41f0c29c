Release 2.1
===========

Release commit: ``02cc6b6``. It was cloned into a new folder beside the
project's other checkouts (so that the sign-off command compares the locked
limits), with no ``build/`` and an empty ``HOME``, and

::

   make signoff THREADS=8 SIGNOFF_FLAGS=--release

was run once (run ``release-2.1b``, 18:13 to 22:00, 3 h 46 min). Each of the
four whole sign-offs inside it was a ``signoff run --release``, with the
release bars and the release-only faults, in place of separate release runs
after ``make signoff``: with Magic a whole sign-off takes about three hours,
and two rounds would not fit in a working day. All four configurations gave
SIGNOFF PASS with the release bars, and the ``faults`` check of ``rsse``
caught all nine faults: this is release 2.1. ``make signoff`` itself exited
with 2, because the project's targets check fails the ``clk`` insertion at ss
on all four databases, the listed miss of ``signoff/pending``.

The first candidate
-------------------

The first candidate, commit ``19cf577``, was run the same way (run
``release-2.1``, 11:42 to 15:10, 3 h 28 min). ``rsse_eco``, ``rsse_r2`` and
``rsse_eco_r2`` passed with the release bars. ``rsse`` failed its ``faults``
check, 8 of 9::

   ERROR faults       8 of 9 items passed, 109 s
           error handoff_missing_view: the command fails without the fault:
           make[1]: *** [Makefile:423: check-handoff-base] Error 1

The fault removes one hand-off view of the base and expects
``make check-handoff-base`` to say so. Its clean run (without the fault)
failed first, because ``make signoff`` built the hand-off views only after
the sign-offs, so the copy that sign-off made of the project had the base's
scan description and no views (``couldn't open
"build/rsse/handoff/base/work/database.txt"``). At 2.0 the release runs came
after ``make signoff`` and found the views. Commit ``6a0b98d`` makes the
views prerequisites of ``make signoff``, and ``02cc6b6`` adds the record of
that first run; neither changes a source, a constraint, the flow or a
configuration. A separate ``signoff run signoff/rsse.toml --release`` of
``19cf577`` on a copy of that build with the views made first (run
``release-2.1-rsse``) was ended with its session while Magic ran, and gave
no verdict; ``release-2.1b`` stands in its place.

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
- **make signoff** builds the hand-off views before the sign-offs (commit
  ``6a0b98d``), and starts revision 2's pair once revision 1's pair has only
  drc left (commit ``19cf577``), one overlapped round in place of two. The
  flow and the four sets of hand-off views took 13 minutes of a clean build; revision 2's pair started 20 minutes after revision 1's.

The four DEFs and the synthesis netlist came out byte for byte those of
``rebuild-2.1``, ``clean-2.1`` and ``release-2.1`` (SHA-256 ``98787a41...``,
``62be2458...``, ``f7a6c782...``, ``5c80153b...``, netlist ``6377a450...``).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict in ``release-2.1b`` (with ``--release``)
     - Magic, drc check
     - First candidate (``release-2.1``)
   * - ``rsse`` (revision 1, commercial)
     - ``SIGNOFF PASS rsse: 32 passed; not applicable: frozen, levels``;
       ``faults`` 9 of 9 caught in 134 s
     - 166 min, 0 markers; drc 10,241 s
     - FAIL, ``faults`` 8 of 9
   * - ``rsse_eco`` (revision 1, flight)
     - ``SIGNOFF PASS rsse_eco: 31 passed; not applicable: rebuilt, levels, faults``
     - 174 min, 0 markers; drc 10,756 s
     - PASS
   * - ``rsse_r2`` (revision 2, commercial)
     - ``SIGNOFF PASS rsse_r2: 31 passed; not applicable: rebuilt, levels, faults``
     - 168 min, 0 markers; drc 10,388 s
     - PASS
   * - ``rsse_eco_r2`` (revision 2, flight)
     - ``SIGNOFF PASS rsse_eco_r2: 31 passed; not applicable: rebuilt, levels, faults``
     - 177 min, 0 markers; drc 11,051 s
     - PASS

``lock`` passed in all four (2 of 2 items), and ``record`` in all four. The
KLayout deck and the density deck left no marker on any of the four. The
nine faults of ``rsse`` were each caught by the check that they plant into:

- ``frame_line_reset``: reset check, ``llr_frame is unknown``;
- ``scan_order_swap``: scan check, ``order differs from the description``;
- ``scan_reset_bypass``: scan check, ``scan: FAIL chain``;
- ``pin_off_edge``: floorplan check, ``pins off their edge: hwrite``;
- ``hold_buffer_excess``: targets, ``FAIL: 4022 hold buffers``;
- ``outline_aspect``: targets, ``FAIL: die``;
- at the release only, ``hclk_leaf_delay``: targets, ``FAIL: hclk at ss``;
  ``handoff_missing_view``: hand-off read-back,
  ``FAIL  rsse_tt_025C_1v80.lib: 0 bytes``; ``eco_forecast_over``: targets,
  ``FAIL: ECO forecast``.

The other three configurations list no fault.

The project's checks in ``release-2.1b``::

   == checks of the base
   xcheck: PASS, no control output unknown from the first edge in reset on
   scan: PASS, every chain returns its pattern after its length
   targets: FAIL: clk at ss: insertion 3.885 to 4.177 ns (limit 3.333), skew 0.292 ns (limit 0.333)
   targets: pass: 22 hold buffers (hold*, not in 7_place_detail.def), 121 um2, 0.03 % of cell area (limit 8 %)
   targets: pass: ECO forecast 87 cells (4 hold buffers for 4 endpoints, 83 slow nets), budget 900 (3 % of cells is 1290)
   == checks of the flight ECO
   xcheck: PASS, no control output unknown from the first edge in reset on
   scan: PASS, every chain returns its pattern after its length
   targets: FAIL: clk at ss: insertion 3.885 to 4.181 ns (limit 3.333), skew 0.295 ns (limit 0.333)
   targets: pass: 26 hold buffers (hold*, not in 7_place_detail.def), 136 um2, 0.03 % of cell area (limit 8 %)
   == checks of revision 2, commercial
   xcheck: PASS, no control output unknown from the first edge in reset on
   scan: PASS, every chain returns its pattern after its length
   targets: FAIL: clk at ss: insertion 3.896 to 4.191 ns (limit 3.333), skew 0.295 ns (limit 0.333)
   targets: pass: 22 hold buffers (hold*, not in 7_place_detail.def), 121 um2, 0.03 % of cell area (limit 8 %)
   == checks of revision 2, flight
   xcheck: PASS, no control output unknown from the first edge in reset on
   scan: PASS, every chain returns its pattern after its length
   targets: FAIL: clk at ss: insertion 3.891 to 4.201 ns (limit 3.333), skew 0.310 ns (limit 0.333)
   targets: pass: 26 hold buffers (hold*, not in 7_place_detail.def), 136 um2, 0.03 % of cell area (limit 8 %)
   Hand-off build/rsse/handoff/base: every check passed
   Hand-off build/rsse/handoff/eco: every check passed
   Hand-off build/rsse/handoff/r2: every check passed
   Hand-off build/rsse/handoff/eco_r2: every check passed

The reset check and the scan check passed on all four netlists, and the
outline, utilization and hold-buffer targets were met. ``make signoff``
exited with 2, for the ``clk`` insertion at ss alone (``signoff/pending``).

Memory: the machine's used memory, sampled every 30 s, peaked at 37.3 GB of
47 GB (43.5 GB in ``release-2.1``).

Figures
-------

Sign-off's slack in ns from ``release-2.1b``, worst of the register and port
paths, and against release 2.0. They equal those of ``release-2.1`` and of
the ``v21`` runs.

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
databases) and the flight ECO's func setup at ss is 0.26 ns smaller; the
``clk`` insertion at ss is 0.25 to 0.30 ns worse (``runs/rebuild-2.1.rst``).

What stays open
---------------

- The ``clk`` insertion at ss on all four databases (``signoff/pending``).
- The answers of ``runs/mutants-2.rst`` by lockstep simulation are not
  proofs; SRAM timing is typical-only; flat chip timing and back-annotated
  simulation were not run.
- The other open items of the README, section Open work.
