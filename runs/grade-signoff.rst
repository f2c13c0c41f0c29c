Sign-off at the 85 MHz grade
============================

With release 2.1's databases kept (record of the grade attempts), the flow
was run from an empty build at commit ``8915bd4`` (run ``rebuild-3.0-base``,
``make gds eco r2 eco-r2 THREADS=8``). The four DEFs and the synthesis
netlist came out byte for byte those of run ``release-2.1b`` (SHA-256
98787a41..., 62be2458..., f7a6c782..., 5c80153b..., netlist 6377a450...), so
the 75 MHz sign-offs of ``release-2.1b`` stand for them.

Both grade configurations were then run whole, one at a time, with
``--record`` so that their figures enter ``runs/signoff.csv`` (runs
``grade-f85-21`` and ``grade-r2-f85-21``, commit ``3cb18a2`` with the
pending rows of ``signoff/pending``)::

   SIGNOFF OPEN rsse_f85 (not signed off): 29 passed; open: slack; not applicable: frozen, levels, faults, record
   SIGNOFF OPEN rsse_r2_f85 (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels, faults, record

The open items are the two listed misses of each, setup at ss in the trellis
and at ``scan_in``, and the ``scan_out`` output budget::

   fail output_setup/func/ss_100C_1v60: -0.68611 ns (at least 0), u_trellis.g_lane[1].u_acs.decision[1]$_DFF_PP0_/Q to scan_out[2]; 6 of 56 endpoints miss
   fail setup/func/ss_100C_1v60: -0.81597 ns (at least 0), scan_in[3] to u_trellis.near_group[38]$_DFF_P_/SCD; 195 of 9279 endpoints miss

.. list-table::
   :header-rows: 1

   * - Figure at 85 MHz
     - Revision 1, commercial (``grade-f85-21``)
     - Revision 2, commercial (``grade-r2-f85-21``)
   * - Setup, func, ss / tt / ff (ns)
     - -0.816 / +0.246 / +0.668
     - -0.820 / +0.244 / +0.667
   * - Setup, shift, ss / tt / ff (ns)
     - +9.591 / +10.656 / +11.104
     - +8.729 / +10.300 / +10.892
   * - Hold, both modes, ss / tt / ff (ns)
     - +0.102 / +0.039 / +0.019
     - +0.104 / +0.040 / +0.019
   * - Worst slew at ss (ns, limit 1.5)
     - 0.979
     - 0.979
   * - IR drop, power (6.8 mW per SRAM)
     - 0.434% VDD, 0.433% VSS, 123.56 mW
     - 0.434%, 0.433%, 123.58 mW
   * - Throughput, latency (bench at 11.764 ns)
     - 85.005 Msym/s, 266 cycles
     - 85.005 Msym/s, 266 cycles
   * - KLayout and density decks, LVS, antennas
     - 0 markers, clean, 0
     - 0 markers, clean, 0
   * - clk at ss, project's targets (bounds 2.941 and 0.294 ns)
     - 3.885 to 4.177 ns, skew 0.292 ns
     - 3.896 to 4.191 ns, skew 0.295 ns

The highest ``clk`` frequency at which every path of 2.1's base passes is
1000 / (11.764 + 0.816) = 79.49 MHz. Magic's full rules were not run in the
grade configurations, which read the GDS that the 75 MHz runs checked.

The hand-off views of both commercial databases were built with the SDC of
both grades and read back against the sign-off runs of each grade
(``release-2.1b``'s at 75 MHz, the two above at 85 MHz), with ``make
handoff-base handoff-r2`` (run ``handoff-3``)::

   Hand-off build/rsse/handoff/base at the 75 MHz constraints, clk 13.333 ns (75.0 MHz) in rsse_func.sdc: every check passed
   Hand-off build/rsse/handoff/base at the _f85 constraints, clk 11.764 ns (85.0 MHz) in rsse_func_f85.sdc: every check passed
   Hand-off build/rsse/handoff/r2 at the 75 MHz constraints, clk 13.333 ns (75.0 MHz) in rsse_func.sdc: every check passed
   Hand-off build/rsse/handoff/r2 at the _f85 constraints, clk 11.764 ns (85.0 MHz) in rsse_func_f85.sdc: every check passed

The rebuilt base of attempt ``grade-1``
---------------------------------------

Before the decision, ``signoff/rsse.toml`` and ``signoff/rsse_eco.toml`` were
run whole on the base of attempt ``grade-1`` and its flight ECO (run
``grade-1-signoff``, commit ``4e6dee8``). Every check before drc passed on
both, mutants and gate-level runs included, with setup +1.369 ns and hold
+0.024 ns on the base and 381 ECO cells on the flight database. The verdicts
were SIGNOFF FAIL on both, for three reasons beyond the figures that differ from
2.1's in ``runs/signoff.csv`` (setup, synthesized cells, ECO cells)::

   fail rule/npc.2: 3 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (1775.52, 594.52) in rsse, (154.02, 415.00) in rsse, (1716.34, 719.70) in rsse
   fail hold_buffer_excess: the command exited with 2 and did not print 'targets: FAIL: 4022 hold buffers'

- Magic's full rules found 3 npc.2 spacing markers on the base and 4 on the
  flight database (191 and 193 minutes), where the KLayout deck found none.
  The base of 2.1 has none. These would have needed a fix before that base
  could be released.
- The planted fault ``hold_buffer_excess`` expects the count of 2.1's base
  (22 hold buffers and 4,000 planted). A new base needs its own count in
  ``signoff/rsse.toml``.


What was not run
----------------

No whole ``make signoff`` ran in this session, and no release run. The new
order of ``make signoff`` (six sign-offs, the grade runs beside the drc of
the four others) has not run.
