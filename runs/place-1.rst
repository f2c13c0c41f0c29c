Placement run place-1
=====================

The first runs of the whole RTL through detailed placement, at ``TAIL_LEN`` =
10, missed the placed setup target of -0.67 ns at ss in ``func``. The worst
paths all lay in the lane recursion, from ``lookahead`` or ``history`` in one
lane to ``metric`` in another, 29 to 40 cells deep. The first run gave
-1.0 ns on a ripple of eleven full-adder cells at about 0.9 ns each, and the
scan swap added about 0.3 ns of setup time to every flop.

Two changes brought the block inside the target. Synthesis now builds with a
late derate 5% above the layout's, so it maps the lane adders for speed, which
alone gave -0.80 to -0.95 ns over four runs (``place-0``). The remaining paths
showed weak ``_1`` scan flops and ``fa_1`` cells driving 0.05 to 0.17 pF of
wire, which one setup repair pass after placement resizes. A trial that guided
the lane cells into the west region made things worse (-2.67 ns, with cells
moved up to 1.3 mm in legalization) and was dropped.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-0
     - place-1
   * - Worst setup slack, ss, func
     - -0.80 to -0.95 ns
     - -0.20 ns
   * - Total negative slack, ss
     -
     - -1.19 ns
   * - Worst setup slack, ff
     -
     - +1.98 ns
   * - Cells after placement
     -
     - 42,096
   * - Utilization of the free rows
     -
     - 52.6%

Worst path in place-1::

   u_trellis.g_lane[0].u_survivor.lookahead[14] -> u_trellis.g_lane[2].u_survivor.metric[8]
   34 cells, slack -0.202 ns at ss

The stitched netlist was proved equal to the RTL, the floorplan check passed
and early sign-off gave PARTIAL with lock, placement, constrained, exceptions
and sdc passing. Hold was not judged before the clock tree, and the placer's
routing estimate (1.15 of capacity in the worst 1%) was not yet checked by
global routing.
