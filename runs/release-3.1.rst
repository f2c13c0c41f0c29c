Release 3.1
===========

Release 3.1 is one ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` of
commit ``45c7763``, run ``release-3.1``, from a clean clone beside the other
checkouts, with its own empty ``build/`` and an empty ``HOME``. It ran from
09:53 to 14:38 (4 h 45 min), and the machine's available memory fell to
5.9 GB of 47 GB at its lowest. The flow rebuilt the four databases byte for
byte as in the main checkout's build of run ``base-3.1`` (``final.def`` of
each, and the synthesized netlist, by their SHA-256), so the record runs that
wrote ``runs/signoff.csv`` judged the same layouts.

Verdicts
--------

All six configurations give SIGNOFF PASS with the release bars.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup func ss / tt / ff (ns)
     - Hold ss / tt / ff (ns)
     - drc, Magic included (min)
   * - ``rsse``
     - ``SIGNOFF PASS rsse: 32 passed; not applicable: frozen, levels``;
       faults 9 of 9
     - +1.804 / +4.939 / +5.274
     - +0.238 / +0.108 / +0.048
     - 234
   * - ``rsse_eco``
     - ``SIGNOFF PASS rsse_eco: 31 passed; not applicable: rebuilt, levels,
       faults``
     - +0.676 / +4.941 / +5.275
     - +0.220 / +0.088 / +0.028
     - 233
   * - ``rsse_r2``
     - ``SIGNOFF PASS rsse_r2: 31 passed; not applicable: rebuilt, levels,
       faults``
     - +1.803 / +4.940 / +5.275
     - +0.238 / +0.107 / +0.048
     - 236
   * - ``rsse_eco_r2``
     - ``SIGNOFF PASS rsse_eco_r2: 31 passed; not applicable: rebuilt,
       levels, faults``
     - +0.675 / +4.941 / +5.276
     - +0.221 / +0.087 / +0.028
     - 239
   * - ``rsse_f85``
     - ``SIGNOFF PASS rsse_f85: 31 passed; not applicable: frozen, levels,
       faults``
     - +0.235 / +4.155 / +4.490
     - +0.238 / +0.108 / +0.048
     - 16, KLayout and density only
   * - ``rsse_r2_f85``
     - ``SIGNOFF PASS rsse_r2_f85: 31 passed; not applicable: rebuilt,
       levels, faults``
     - +0.234 / +4.155 / +4.490
     - +0.238 / +0.107 / +0.048
     - 17, KLayout and density only

Magic's full rules found no error on any of the four GDS, so the npc.2
markers of the ``grade-1`` base are gone from the base and from the flight
database. Magic took about 220 minutes on each, against 167 to 178 in
release 3.0, under a time-out of 300 minutes.

Worst transition at ss is 1.033 ns on ``u_dbank3.u_sram/addr0[3]`` on the
commercial databases (limit 1.5 ns) and 0.801 ns on ``u_dbank2.u_sram/addr0[3]``
on the flight ones (limit 1.0 ns). Clock transition at tt is 116.2 ps
(limit 150 ps). IR drop is 0.354% on VSS at 106.6 mW at 75 MHz and 0.400% at
120.6 mW at 85 MHz. The bench passed at 75.002 and 85.005 Msym/s with 266
cycles on the RTL, the patched copy and every netlist. ``record`` passed in
all six.

``make`` exited with 2, for the ``clk`` insertion target of the project's own
alone: every other part of the project's checks passed on all four databases
(reset check, scan shift against the hand-off scan description, scan input
reach, outline, utilization, hold buffers, ECO forecast), and the hand-off
views of all four read back within tolerance of sign-off, the commercial ones
at both grades.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - ``clk`` (ns)
     - ss, skew
     - tt, skew
     - ff, skew
   * - Base, revision 2 commercial
     - 3.621 to 3.865, 0.243
     - 2.012 to 2.131, 0.119
     - 1.322 to 1.415, 0.093
   * - Flight, revision 2 flight
     - 3.611 to 3.855, 0.244
     - 2.004 to 2.127, 0.123
     - 1.317 to 1.411, 0.093

The tree is 11 levels deep, with 618 buffers, 87 of which drive one load.
Insertion misses 3.333 ns at 75 MHz and 2.941 ns at 85 MHz. Skew meets both
bounds.

Slack split
-----------

Worst setup slack at ss (ns), from ``scripts/slack_split.tcl`` on each
database with this run's sign-off parasitics (run ``split-3.1``). The scan
ports have no setup check in the functional mode.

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

The release rule of review row R32. Every bar is met, so the rebuilt base
replaces 2.1's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (``release-3.0``)
     - Release 3.1
     - Bar
   * - Four 75 MHz configurations with the release bars
     - PASS
     - PASS
     - PASS
   * - Project's target scripts at 75 MHz, all four databases
     - all met but ``clk`` insertion
     - all met but ``clk`` insertion
     - pass, the listed insertion aside
   * - ``clk`` insertion at ss, base (flight, revision 2 flight)
     - 3.885 to 4.177 ns (4.181, 4.201)
     - 3.621 to 3.865 ns (3.855, 3.855)
     - no worse
   * - ``clk`` skew at ss, 75 MHz and 85 MHz bounds
     - 0.292 to 0.310 ns; 0.295 ns on revision 2 missed 0.294 ns
     - 0.243 to 0.244 ns
     - under 0.333 ns; at the grade no worse
   * - Setup at ss at 85 MHz, same constraints
     - -0.670 ns register to register (``grade-reading``)
     - +0.235 ns
     - no worse
   * - Magic's full rules on all four GDS
     - clean
     - clean
     - clean
   * - Flight ECO
     - 185 of 1,290
     - 117 of 1,369
     - at most half its budget
   * - Hold buffers
     - 22 (0.03%), flight 26
     - 7 (0.01%), flight 7
     - under 8%
   * - Setup at ss, 75 MHz, base and flight
     - +0.753, +0.319 ns
     - +1.804, +0.676 ns
     - recorded
   * - Hold at ff, base and flight
     - +0.019, +0.034 ns
     - +0.048, +0.028 ns
     - recorded
   * - Worst transition at ss, base and flight
     - 0.979, 0.900 ns
     - 1.033, 0.801 ns
     - recorded (limits 1.5 and 1.0 ns)
   * - Power and IR drop at 75 MHz
     - 109.2 mW, 0.384%
     - 106.6 mW, 0.354%
     - recorded
   * - Synthesized cells and area, die
     - 36,811, 343,483 um2, 2,290,653 um2
     - 39,614, 352,572 um2, 2,301,931 um2
     - die at most 2,310,000 um2 at 45% start utilization
   * - Magic's time on one GDS
     - 167 to 178 min
     - about 220 min
     - recorded

What stays open
---------------

- The project's ``clk`` insertion bound at both grades
  (``signoff/pending``), so by the project's rule the block is not signed
  off, and ``make signoff`` exits with 2.
- ``scan_en`` is timed in no mode (review row F15, run ``base-3.1``).
- The items carried from release 3.0 that need the locked testbench to change
  (README, Open work).
