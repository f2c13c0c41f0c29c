Release 3.2
===========

Release 3.2 is one ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` of
commit ``49043be``, run ``release-3.2``, from a clean clone beside the other
checkouts, with its own empty ``build/`` and an empty ``HOME``. It started at
23:54. The flow rebuilt the synthesized netlist and the four routed DEFs byte
for byte as in the main checkout's build of run ``base-3.2`` (by their MD5),
so the record runs that wrote ``runs/signoff.csv`` judged the same layouts.
The machine's available memory stayed above 6.8 GB of 47 GB.

The run does not sign the block off. Magic's full rules, part of the drc
check of the four 75 MHz configurations, had not finished after sign-off's
time-out of 300 minutes (``patience = 5``) on any of the four GDS, where
release 3.1 took about 220 minutes per GDS on another machine. The run was
stopped at 06:16, once the last of them had ended, before ``make signoff``
reached its own project checks and the read-back of the hand-off views, so
that the work could land.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup func ss / tt / ff (ns)
     - Hold ss / tt / ff (ns)
     - drc, Magic included (min)
   * - ``rsse``
     - ``SIGNOFF FAIL rsse (not signed off): 31 passed; failed: drc; not
       applicable: frozen, levels``, faults 9 of 9 (``error run: magic had
       not finished after 300 minutes``)
     - +1.879 / +5.003 / +5.299
     - +0.295 / +0.109 / +0.046
     - 310, Magic not finished
   * - ``rsse_eco``
     - ``SIGNOFF FAIL rsse_eco: 30 passed; failed: drc; not applicable:
       rebuilt, levels, faults``
     - +1.865 / +5.004 / +5.300
     - +0.275 / +0.089 / +0.026
     - 310, Magic not finished
   * - ``rsse_r2``
     - ``SIGNOFF FAIL rsse_r2 (not signed off): 30 passed; failed: drc; not
       applicable: rebuilt, levels, faults``
     - +1.878 / +5.003 / +5.299
     - +0.296 / +0.109 / +0.046
     - 311, Magic not finished
   * - ``rsse_eco_r2``
     - ``SIGNOFF FAIL rsse_eco_r2 (not signed off): 30 passed; failed: drc;
       not applicable: rebuilt, levels, faults``
     - +1.864 / +5.005 / +5.300
     - +0.277 / +0.089 / +0.026
     - 320, Magic not finished
   * - ``rsse_f85``
     - ``SIGNOFF PASS rsse_f85: 31 passed; not applicable: frozen, levels,
       faults``
     - +0.310 / +4.219 / +4.515
     - +0.295 / +0.109 / +0.046
     - 26, KLayout and density only
   * - ``rsse_r2_f85``
     - ``SIGNOFF PASS rsse_r2_f85: 31 passed; not applicable: rebuilt,
       levels, faults``
     - +0.309 / +4.219 / +4.515
     - +0.296 / +0.109 / +0.046
     - 28, KLayout and density only

Every check before drc passed on all four 75 MHz configurations, among them
bench and gatesim with the new tests, coverage (100% of lines and branches),
mutants (30 of 30 and 19 of 20), equivalence (4,514 registers, 4,516 on
revision 2), frozen, electrical, slack at every corner in both modes, IR drop
and LVS. The timing columns of the 75 MHz runs are their record runs' figures
on the same layouts (run ``base-3.2-record``), which the ``record`` check of
the base and flight runs matched within its 2%. The KLayout deck and the
density deck left no marker on any of the four GDS: the drc check failed as a
whole on Magic's time-out, so its deck results were read from the marker files
that it wrote (``drc/main.lyrdb`` and ``drc/density.lyrdb``, no item in
either).

Magic ran single-threaded at full load on one core each, four at once, with
about 1 GB each, against about 6.5 GB per run in release 3.1. No progress is
printed before its markers, so how far it had come is not known.

Mutants
-------

The default draw on the repaired RTL leaves one survivor in the control
logic, ``u_stream_control.snapshot_request is never reset`` (survivor 100),
on every configuration. ``make probes`` answers it (``runs/repair-3.2.rst``).

Project checks
--------------

``make signoff`` was stopped before its project checks. The same checks ran
in the main checkout on the same layouts (the DEFs and netlist equal to the
release clone's by MD5), with the parasitics of the record runs, the scan
descriptions that the release clone wrote, and the reset check at the new
``hresetn`` length (commit ``58095e4``). The hand-off views were built by the
release run but not read back.

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Flight
     - Revision 2, commercial
     - Revision 2, flight
   * - Reset check (four states, ``hresetn`` of 4 ``hclk`` cycles)
     - pass
     - pass
     - pass
     - pass
   * - Scan shift against the release's ``rsse_scan.stil``
     - pass
     - pass
     - pass
     - pass
   * - Scan input reach
     - 8 of 8
     - 8 of 8
     - 8 of 8
     - 8 of 8
   * - ``clk`` at ss, 75 MHz (bound 3.333 ns, skew 0.333 ns)
     - 3.540 to 3.853 ns, skew 0.314: insertion missed
     - 3.544 to 3.858 ns, skew 0.313: insertion missed
     - 3.541 to 3.856 ns, skew 0.315: insertion missed
     - 3.550 to 3.863 ns, skew 0.313: insertion missed
   * - ``clk`` at ss, 85 MHz (bound 2.941 ns, skew 0.294 ns)
     - both missed
     -
     - both missed
     -
   * - ``hclk``, ``clk`` at tt and ff
     - pass
     - pass
     - pass
     - pass
   * - Hold buffers
     - 4, 33 um2, 0.01%
     - 4
     - 4
     - 4
   * - ECO forecast
     - 35 cells of 900
     -
     -
     -
   * - Outline, utilization
     - 1,915.0 x 1,205.0 um, 44.52% at start, 54.37% placed
     - 54.41% placed
     - 54.37%
     - 54.41%

Against release 3.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1
     - Release 3.2
   * - Setup at ss, base, 75 MHz and 85 MHz
     - +1.804, +0.235 ns
     - +1.879, +0.310 ns
   * - Setup at ss, flight
     - +0.676 ns
     - +1.865 ns
   * - Hold at ff, base and flight (60 ps)
     - +0.048, +0.028 ns
     - +0.046, +0.026 ns
   * - Worst transition at ss, base and flight
     - 1.033, 0.801 ns
     - 0.923, 0.881 ns
   * - ``clk`` insertion at ss, skew
     - 3.621 to 3.865 ns, 0.243 ns
     - 3.540 to 3.853 ns, 0.314 ns
   * - Flight ECO
     - 117 of 1,369
     - 103 of 1,377
   * - ECO forecast, hold buffers
     - 60 cells, 7
     - 35 cells, 4
   * - IR drop, power at 75 MHz
     - 0.354%, 106.6 mW
     - 0.367%, 107.3 mW
   * - Die
     - 2,301,931 um2
     - 2,307,473 um2

The skew at the 85 MHz grade is the one figure that is now over its bound
(``signoff/pending``, ``clk_skew_ss_f85``). Its cause is three unused spare
flops on leaf buffers of their own at the west edge.

What was not checked
--------------------

- The probe runs and the stale-acknowledge case of review row C3 are RTL or
  reasoning only (``runs/repair-3.2.rst``).
