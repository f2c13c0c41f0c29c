Attempts at the 85 MHz grade
============================

Three attempts were made at the grade after the reading of the 2.1 base
(run record ``grade-reading``). Each rebuilt the base from synthesis to the
routed layout with ``make gds THREADS=8`` and was judged by sign-off's
``slack`` and ``electrical`` checks of ``signoff/rsse_f85.toml`` and
``signoff/rsse.toml``, by the project's clock targets and, for the kept
attempt, by the slack split at both grades.

.. list-table::
   :header-rows: 1

   * - Run (commit)
     - Change
     - Setup at 85 MHz, ss (ns)
     - Setup at 75 MHz, ss (ns)
     - Hold, ff (ns)
     - clk insertion at ss (ns)
   * - ``grade-reading`` (``02cc6b6``)
     - release 2.1 base
     - -0.816 (``scan_in``), trellis -0.670
     - +0.753
     - +0.019
     - 3.885 to 4.177
   * - ``grade-1`` (``10d0cf0``)
     - synthesis and repair against the grade's constraints, each clk chain's
       ends at the ungated flops nearest its pins
     - -0.200 (``scan_in``), trellis +0.177
     - +1.369
     - +0.024
     - 3.300 to 3.568
   * - ``grade-2`` (``90a6447``)
     - grade-1 with chain heads that have no reset (0.26 ns less setup on
       the scan input)
     - -0.983 (``scan_in``)
     - +0.586
     - +0.047
     - 4.476 to 4.765
   * - ``grade-3`` (``3f25344``)
     - grade-2 with each clock gate moved to the middle of its registers
       before legalization
     - -0.256 (``scan_in``)
     - +1.313
     - +0.030
     - 4.566 to 4.853

Attempt 1: synthesis for the grade and scan ends at the pins
------------------------------------------------------------

Synthesis builds its adders after the clock it is given. At 11.764 ns the
path metric compare is no longer a ripple of full-adder cells, and the whole
trellis passes the grade at ss with sign-off's parasitics (slack split of
``grade-1``)::

   path metric        +0.177   g_lane[1].u_survivor.metric[45] -> g_lane[3].u_acs.decision[6]
   hypothesis         +0.204   u_input.in_data[1] -> u_branch_hypothesis.g_group[2].group_value[318]
   branch metric      +0.265   g_lane[1].u_acs.path_metric[9] -> g_lane[1].u_survivor.metric[15]
   tail               +0.362   g_lane[2].u_survivor.stepping -> g_lane[3].u_survivor.lookahead[12]
   memory read        +3.088   u_dbank2.u_sram/dout0[7] -> u_traceback.captured[71] (typical-only memory view)
   scan_out           +0.306   u_stream_control.frame_count[0] -> scan_out[7]
   scan_in            -0.200   scan_in[6] -> u_stream_control.symbol_count[20] (SCD)

Synthesis gives 39,515 cells and 351,605 um2 of standard cells, 2.4% more
than the 343,483 um2 of 2.1 (36,817 cells), a little over the 2% that the
die bound leaves room for. The outline follows the 45% rule (44.5% of the free
rows) and the die is 1,915.90 x 1,204.96 um, 2,308,563 um2 against the bound
of 2,310,000 um2. The chain ends now lie 23 to 58 um from their pins.

The six ``scan_in`` endpoints still miss. The worst path::

   10.000   13.590  input external delay, from the mean clk arrival (3.590 ns, late)
    0.233   13.862  scan_in_buffer_6 (buf_2)
    0.156   14.018  hold31699 (clkbuf_1), added by hold repair at ff
            15.005  capture clock at u_stream_control.symbol_count[20] (3.241 ns, early)
   -0.400           clock uncertainty
   -0.787           library setup time of the scan input (sdfrtp_1)
   -0.200           slack

The budget leaves 1.364 ns between pin and flop. The OCV derates take 5% of
the mean arrival from each side, about 0.35 ns at 3.4 ns of insertion, and
hold at ff takes the same share from the other side, so the hold buffer that
ff needs costs more than twice its ff delay at ss.

Attempts 2 and 3: the clock tree decides
----------------------------------------

A head flop without a reset needs 0.26 ns less setup on its scan input
(``sdfxtp_1`` 0.551 ns against ``sdfrtp_1`` 0.813 ns in the ss view, at the
smallest slew), so attempt 2 took heads without a reset. The layout that
followed had a tree of 13 levels with 4.476 to 4.765 ns of insertion, hold
repair turned the port buffer into a ``dlygate4sd3_1`` of 1.184 ns, and
``scan_in`` missed by 0.983 ns. The 75 MHz setup also fell to +0.586 ns.

The tree of attempt 3 shows why. Counted from ``final.def``, the branches
behind the four hypothesis clock gates (352 flops each, spread over about
1,020 x 640 um) need 9 buffer levels of their own, and every other branch is
padded with chains of ``clkbuf_4`` cells driving 3 to 5 fF to meet the skew
bound of 0.15 ns, up to 14 levels. Global placement put these gates up to
513 um from their registers, so attempt 3 moved each gate to the middle of
its registers. The tree came out as deep (4.566 to 4.853 ns) and ``scan_in``
missed by 0.256 ns with two hold buffers. The gate's place is not what sets the
depth. The spread of the hypothesis registers, which follow the four lanes
across the west region and into the channel, is.

The tree of attempt 1 has no padding chains and 11 levels at most. Small
changes upstream move the tree builder between these outcomes, so attempt 1
is kept among the attempts, and the flow went back to its scripts (commit
``7500820``).

Result
------

At ss the grade is limited by the ``scan_in`` budget on the base of attempt 1
(the worst of six endpoints -0.200 ns), so the highest clk frequency at which
every path of that base passes is 1000 / (11.764 + 0.200) = 83.58 MHz. What
limits it is the 10 ns budget of the scan inputs in the functional mode
against the clk insertion delay, whose OCV share at ss and ff closes the
window between setup and hold. A shallower tree needs the hypothesis
registers and lanes kept together, which none of these attempts reached.
That base was not released (below), so the misses in ``signoff/pending`` are
those of 2.1's base: the trellis and the scan ports, and 79.49 MHz.

Against release 2.1 at 75 MHz
-----------------------------

The kept base is released in place of 2.1 only if it meets every 75 MHz
target at least as well as 2.1. From the ``slack`` and ``electrical`` checks of
``signoff/rsse.toml`` on it and the flight ECO's report (run ``grade-1``, with
the flight ECO and revision 2 made again by their scripts):

.. list-table::
   :header-rows: 1

   * - Figure at 75 MHz
     - Release 2.1
     - Rebuilt base
   * - Setup, func, ss (ns)
     - +0.753
     - +1.369
   * - Hold, ff (ns)
     - +0.019
     - +0.024
   * - Worst slew at ss (ns, limit 1.5)
     - 0.979
     - 0.998 (``u_dbank2.u_sram/addr0[7]``)
   * - ECO forecast (cells, at most 900)
     - 87
     - 158
   * - Flight ECO (cells of the budget)
     - 185 of 1,290
     - 381 of 1,370
   * - Flight setup, ss (ns)
     - +0.319
     - +0.313
   * - clk insertion at ss (ns)
     - 3.885 to 4.177
     - 3.300 to 3.568

The flight ECO spends most of its cells on slew: 201 pins of the base are over
its 0.88 ns repair target at ss, and their repair takes the flight setup from
+1.374 to +0.038 ns before setup repair wins it back.

The base's slew repair margin sets how many nets the flight ECO must bring
under 1.0 ns (review row R7), so three trials raised it on the kept flow
(runs ``base-slew-20``, ``base-slew-30`` and ``base-slew-40``, scratch
checkouts of commit ``7500820`` with only that setting changed). Each
brought the flight ECO under 2.1's count, and each lost 75 MHz setup or the
tree, because the repair buffers the long lane nets that the trellis paths
run through:

.. list-table::
   :header-rows: 1

   * - Margin
     - Setup 75 / 85 MHz, ss (ns)
     - Hold, ff (ns)
     - Worst slew at ss (ns)
     - Flight ECO (cells)
     - clk insertion at ss (ns)
   * - 5% (``grade-1``)
     - +1.369 / -0.200
     - +0.024
     - 0.998
     - 381 of 1,370
     - 3.300 to 3.568
   * - 20%
     - +0.461 / -1.108
     - +0.031
     - 1.005
     - 176 of 1,382
     -
   * - 30%
     - +0.385 / -1.184
     - +0.047
     - 1.038
     - 181 of 1,392
     -
   * - 40%
     - +1.174 / -0.395
     - +0.022
     - 1.158
     - 164 of 1,403
     - 4.178 to 4.510 (skew 0.332)

Decision
--------

No rebuilt base meets every 75 MHz figure of 2.1. The kept one is better in
setup (+1.369 against +0.753 ns), hold (+0.024 against +0.019 ns) and clk
insertion, and worse in worst slew (0.998 against 0.979 ns), flight ECO cells
(381 against 185) and flight setup (+0.313 against +0.319 ns), and Magic's
full rules later found 3 npc.2 markers on it (run ``grade-1-signoff``, record
of the sign-off at the grade). Release 2.1's
databases therefore stand, and the flow is back at 2.1's constraints, scan
stitching and revision-2 patch (commit after ``4e6dee8``). The grade is
judged on 2.1's base, where the reading gives -0.670 ns in the trellis and
-0.816 ns at ``scan_in``. The rebuilt base stays in the history at commit
``e9d6004`` (flow ``7500820`` with the revision-2 fixes that its synthesis
needed), with sign-off's whole run at 75 MHz in run ``grade-1-signoff``.
