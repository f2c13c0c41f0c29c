Sign-off of release 3.3
=======================

Run ``signoff-3.3`` judged the four databases of run ``base-3.3`` (commit
``63ebac2`` for the layout, ``fc2cd75`` for the make targets that ran the
checks) in the main checkout, with an empty HOME for every sign-off. It is
not one ``make signoff``. Sign-off's Magic run would read the flat GDS for about six
hours on this machine before any rule runs, by the measured rate (``runs/magic-3.3.rst``), and four
of them side by side would take the whole run past a working session. The
parts were run as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Command
     - Result
   * - Record runs of the grade
     - ``signoff run signoff/rsse_f85.toml`` and ``rsse_r2_f85.toml``,
       ``--record --only bench,size,placement,routing,power,ir,slack,sdc,constrained,exceptions,frozen,rebuilt``
     - 11 passed each; ``runs/signoff.csv`` written
   * - The grade with the release bars
     - ``signoff run signoff/rsse_f85.toml --release`` and ``rsse_r2_f85.toml``,
       side by side, 08:56 to 09:35
     - ``SIGNOFF PASS rsse_f85: 31 passed``, ``SIGNOFF PASS rsse_r2_f85:
       31 passed``
   * - 75 MHz, every check but ``drc``
     - ``signoff run signoff/NAME.toml --record --only`` every check but
       ``drc``, two at a time
     - ``SIGNOFF PARTIAL rsse: 30 passed``, ``rsse_eco: 29 passed``,
       ``rsse_r2: 29 passed``, ``rsse_eco_r2: 29 passed``, each with ``not
       run: drc`` and nothing failed; figures recorded in
       ``runs/signoff.csv``
   * - 75 MHz, ``drc`` alone
     - ``signoff run signoff/NAME.toml --only drc``, stopped in Magic's flat
       read once the KLayout deck and the density deck had written their
       reports
     - no marker from either deck on any of the four GDS
   * - Magic's full rules in tiles
     - ``make magic-tiles MAGIC_TILES_JOBS=4``
     - pass, no marker in 96 tiles of each of the four GDS
   * - Reset, scan and scan input reach
     - ``scripts/xcheck.py``, ``scripts/scan_check.py`` against each
       database's ``rsse_scan.stil``, ``scripts/scan_reach.py``, on the four
       routed netlists
     - pass on all four
   * - Targets
     - ``scripts/check_targets.tcl`` on each routed database with its sign-off
       run's parasitics, and the clock part of both commercial databases at
       the grade
     - pass on all four but the ``clk`` insertion at ss (base 3.576 to
       3.853 ns against 3.333 ns, and 2.941 ns at the grade); skew 0.278 ns
       on the base, 0.279 ns on revision 2, under 0.294 ns
   * - Hand-off views
     - ``make handoff-views``, then the read-back of each set against its
       sign-off run
     - every check passed on the four sets, the commercial ones at both
       grades

Sign-off's report lines
-----------------------

::

    SIGNOFF PASS rsse_f85: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS rsse_r2_f85: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PARTIAL rsse (not signed off): 30 passed; not applicable: frozen, levels, record; not run: drc
    PASS  faults       7 of 7 items passed, 48 s
            note: 3 faults are planted only at a release
    SIGNOFF PARTIAL rsse_eco (not signed off): 29 passed; not applicable: rebuilt, levels, faults, record; not run: drc
    PASS  goals        5 of 5 items passed, 0 s    (eco_changed_cells 102, at most 1377)
    SIGNOFF PARTIAL rsse_r2 (not signed off): 29 passed; not applicable: rebuilt, levels, faults, record; not run: drc
    SIGNOFF PARTIAL rsse_eco_r2 (not signed off): 29 passed; not applicable: rebuilt, levels, faults, record; not run: drc

Against releases 3.1 and 3.2
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1
     - Release 3.2
     - Release 3.3
   * - Setup at ss, base, 75 MHz and 85 MHz
     - +1.804, +0.235 ns
     - +1.879, +0.310 ns
     - +1.879, +0.310 ns
   * - Setup at ss, flight
     - +0.676 ns
     - +1.865 ns
     - +1.866 ns
   * - Hold at ff, base and flight (60 ps)
     - +0.048, +0.028 ns
     - +0.046, +0.026 ns
     - +0.054, +0.034 ns
   * - Worst transition at ss, base and flight
     - 1.033, 0.801 ns
     - 0.923, 0.881 ns
     - 0.923, 0.881 ns
   * - ``clk`` insertion at ss, skew
     - 3.621 to 3.865 ns, 0.243 ns
     - 3.540 to 3.853 ns, 0.314 ns
     - 3.576 to 3.853 ns, 0.278 ns
   * - Flight ECO
     - 117 of 1,369
     - 103 of 1,377
     - 102 of 1,377
   * - ECO forecast, hold buffers
     - 60 cells, 7
     - 35 cells, 4
     - 35 cells, 4
   * - IR drop, power at 75 MHz
     - 0.354%, 106.6 mW
     - 0.367%, 107.3 mW
     - 0.367%, 107.3 mW
   * - Die
     - 2,301,931 um2
     - 2,307,473 um2
     - 2,307,473 um2

Release 3.3 meets every target that release 3.1 met, and skew is back under
the grade's bound. Three figures stay worse than release 3.1's but inside
their targets: the flight database's worst transition (0.881 against 0.801 ns,
limit 1.0 ns), IR drop (0.367% against 0.354%, limit 3%) and the die
(2,307,473 against 2,301,931 um2, bound 2,310,000 um2). They came with the
rebuilt base of release 3.2, whose RTL repairs added six registers, and the
clock balance did not change them. The skew is 35 ps above release 3.1's.

What was not checked
--------------------

- No 75 MHz sign-off ran whole or with the release bars, so the three faults
  kept for a release (``hclk_leaf_delay``, ``eco_forecast_over``,
  ``handoff_missing_view``) did not run in this release, and sign-off's
  ``record`` check compared no 75 MHz figure, since those runs wrote them.
- Magic's full rules ran only in tiles (``runs/magic-3.3.rst``).
- The sign-offs ran in the main checkout, not in a clean clone. Every stage
  was built in this session from the committed files, and the routed DEF
  before the fill came out byte for byte as in run ``base-3.2``. In run
  ``rebuild-3.3`` a clean clone of commit ``471f96b`` with an empty build
  folder and an empty HOME rebuilt the synthesized netlist and the four
  final DEFs byte for byte, and the four GDS files record for record but for
  their time stamps (``make gds eco r2 eco-r2 THREADS=8``, 17 minutes). No
  sign-off ran on that clone.
