Release 3.1
===========

Release 3.1 is one ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` of
commit ``45c7763``, run ``release-3.1``, from a clean clone beside the other
checkouts, with its own empty ``build/`` and an empty ``HOME``. It started at
09:53. The flow rebuilt the four databases byte for byte as in the main
checkout's build of run ``base-3.1`` (``final.def`` of each, and the
synthesized netlist, by their SHA-256), so the record runs that wrote
``runs/signoff.csv`` judged the same layouts.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup func ss / tt / ff (ns)
     - Hold ss / tt / ff (ns)
   * - ``rsse_f85``
     - ``SIGNOFF PASS rsse_f85: 31 passed; not applicable: frozen, levels,
       faults``, with the release bars
     - +0.235 / +4.155 / +4.490
     - +0.238 / +0.108 / +0.048
   * - ``rsse_r2_f85``
     - ``SIGNOFF PASS rsse_r2_f85: 31 passed; not applicable: rebuilt,
       levels, faults``, with the release bars
     - +0.234 / +4.155 / +4.490
     - +0.238 / +0.107 / +0.048
   * - ``rsse``, ``rsse_eco``, ``rsse_r2``, ``rsse_eco_r2``
     - 28 checks passed and none failed in each before Magic's full rules;
       ``drc``, ``faults``, ``goals`` and ``record`` were still to come when
       this record was written (below)
     -
     -

Both grade runs read the GDS that the 75 MHz runs check with Magic, and
passed KLayout's deck and the density deck on it. Worst transition at ss is
1.033 ns on ``u_dbank3.u_sram/addr0[3]`` against 1.5 ns, clock transition at
tt 116.2 ps against 150 ps, IR drop 0.356% on VDD and 0.400% on VSS at
120.6 mW with 6.8 mW per SRAM. The bench passed at 85.005 Msym/s and 266
cycles on the RTL, the patched copy and their netlists, 30 of 30 mutants and
19 of 20 (revision 1) or 20 of 20 (revision 2) control mutants were caught,
and ``record`` passed against ``runs/signoff.csv``.

Magic
-----

Magic's full rules run once for each GDS, in the 75 MHz configurations. In
release 3.0 they took 167 to 178 minutes. In this run each had been running
for over 3 h 40 min at 14:00, every process at full use of one core, and
the time-out is 300 minutes (``patience = 5``). Until they end, no
verdict of the four 75 MHz configurations exists, and the npc.2 fix is
checked only by the scratch reading of run ``base-3.1``.

Slack split
-----------

Worst setup slack at ss (ns), from ``scripts/slack_split.tcl`` on each
database with this run's sign-off parasitics. The scan ports have no setup
check in the functional mode.

.. list-table::
   :header-rows: 1

   * - Database and grade
     - Register to register
     - Path metric, tail, branch metric
     - Port paths (worst, ``haddr``)
     - ``sym_``, ``llr_``
   * - Base, 75 MHz
     - +1.804 (branch hypothesis)
     - +1.886, +1.943, +2.011
     - +3.535
     - +5.462, +5.368
   * - Flight, 75 MHz
     - +0.676 (path metric)
     - +0.676, +1.192, +1.096
     - +3.529
     - +5.462, +5.368
   * - Revision 2, commercial, 75 MHz
     - +1.803
     - +1.887, +1.943, +2.011
     - +2.767
     - +5.462, +5.351
   * - Revision 2, flight, 75 MHz
     - +0.675
     - +0.675, +1.192, +1.093
     - +2.764
     - +5.462, +5.367
   * - Base, 85 MHz
     - +0.235 (branch hypothesis)
     - +0.317, +0.374, +0.442
     - +3.535
     - +3.893, +3.799
   * - Revision 2, commercial, 85 MHz
     - +0.234
     - +0.318, +0.374, +0.442
     - +2.767
     - +3.893, +3.782

The memory read capture reads +4.078 ns at 75 MHz and +3.293 ns at 85 MHz on
the base, from the SRAM's typical-only view, so those are estimates.

Against release 2.1
-------------------

The rule of review row R32, on the figures known so far:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (``release-3.0``)
     - Release 3.1
     - Bar
   * - Four 75 MHz configurations with the release bars
     - PASS
     - not yet known (Magic)
     - PASS
   * - Setup at ss at 85 MHz, same constraints
     - -0.670 ns register to register (``grade-reading``); the scan ports
       untimed
     - +0.235 ns
     - no worse
   * - ``clk`` insertion at ss, skew (base)
     - 3.885 to 4.177 ns, 0.292 ns
     - 3.621 to 3.865 ns, 0.243 ns (``base-3.1``)
     - insertion no worse; skew under 0.333 ns, no worse at the grade
   * - Flight ECO
     - 185 of 1,290
     - 117 of 1,369
     - at most half the budget
   * - Hold buffers
     - 22, 0.03%
     - 7, 0.01% (``base-3.1``)
     - under 8%
   * - Magic's full rules on all four GDS
     - clean
     - not yet known
     - clean
   * - Setup at ss, 75 MHz, base and flight
     - +0.753, +0.319 ns
     - +1.804, +0.676 ns
     - recorded
   * - Worst transition at ss, base
     - 0.979 ns
     - 1.033 ns (limit 1.5 ns)
     - recorded
   * - Synthesized cells, die
     - 36,811 and 343,483 um2, 2,290,653 um2
     - 39,614 and 352,572 um2, 2,301,931 um2
     - die at most 2,310,000 um2, 45% rule
