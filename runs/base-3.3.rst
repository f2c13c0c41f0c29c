Clock balance of the base for release 3.3
=========================================

The base of release 3.2 (run ``base-3.2``) met every target of the 75 MHz
configurations but one of the 85 MHz grade: ``clk`` skew at ss was 0.314 ns
against the grade's 0.294 ns. Its three earliest sinks were unused spare
flops at the west edge, ``spare_x00y03_flop_0`` and ``_1`` on
``clkbuf_leaf_122_clk`` (a ``clkbuf_16``) and ``spare_x00y04_flop_0`` on
``clkbuf_leaf_123_clk`` (a ``clkbuf_4``), 3.541 to 3.550 ns, where the
functional sinks started at 3.583 ns. Each leaf drives one or two flops a few
um away, so once routed it switches early, where the tree builder's estimate
had it level with the loaded leaves. Both leaves hang on
``clkbuf_9_1__f_clk`` with ``clkbuf_leaf_121_clk``, which clocks the four
``reloading`` flops of the lanes, the earliest functional sinks.

Attempts
--------

All figures are at ss without derates, from sign-off's extraction of the
routed layout unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - ``detach``
     - spare flops off the clock nets while the tree is built, then hung on
       the nearest leaf with a register
     - the builder made another tree: 4.408 to 5.249 ns at placement with the
       derates, against 3.126 to 3.742 ns on release 3.2's base; a spare flop 281 um from its
       leaf's nearest register. Stopped at the tree stage.
   * - ``merge``
     - after the tree, each leaf of spare flops alone with a register within
       100 um hands its flops to that leaf and is removed
     - only ``clkbuf_leaf_122_clk`` qualified; its flops reached 3.582 ns, but
       ``spare_x00y04_flop_0`` moved to 3.476 ns, since its parent lost a
       load: skew 0.335 ns
   * - ``pair``
     - ``merge``, and the two flops of a cluster on two leaves put on the
       later one, nine leaves removed
     - the ``reloading`` flops moved to 3.397 ns: skew 0.413 ns; revision 2
       first found a spare repeater's output shut in by the base's wires
   * - STA on release 3.2's routed base
     - one leaf buffer swapped at a time, on sign-off's parasitics
     - ``clkbuf_leaf_123_clk`` as ``clkdlybuf4s15_1`` brings its flop to
       3.656 ns and leaves its neighbours (0.304 ns). Every buffer in place of
       ``clkbuf_leaf_122_clk`` that delays its flops loads the parent less,
       so the ``reloading`` flops move early (0.299 ns at best)
   * - ``balance``
     - a stage on the routed and filled base: extract as sign-off does, and
       give each early leaf of spare flops alone another buffer in place, or
       a delay buffer after it, whichever leaves the least skew; place and
       route that change alone
     - adopted

The tree builder is left as it was, and so is every stage up to the fill: the
routed DEF before the new stage is byte for byte that of run ``base-3.2``.

The balance stage
-----------------

``flow/clock_balance.tcl`` (stage ``12_clock_balance``) reads the filled
database, gives the cuts the kit's resistance and extracts with the kit's
rules for the slow corner, as sign-off does. It read the tree at 3.525 to
3.833 ns, skew 0.308 ns, against sign-off's 3.541 to 3.854 ns on the same
layout. Of the two early leaves, ``clkbuf_leaf_123_clk`` took a
``clkdlybuf4s15_1`` in its place (0.298 ns by the stage's reading), and no
change of ``clkbuf_leaf_122_clk`` left less skew than none. The stage took out
the filler cells and the metal fill, placed the new buffer with every other
cell locked, routed its two nets again (``clknet_9_1__f_clk`` and
``clknet_leaf_123_clk``) with no violation and no antenna, and filled again.

.. list-table:: ``clk`` at ss on the routed base, sign-off's parasitics
   :header-rows: 1

   * - Figure
     - Release 3.2 (``base-3.2``)
     - Release 3.3 (``base-3.3``)
   * - Insertion
     - 3.540 to 3.853 ns
     - 3.576 to 3.853 ns
   * - Skew
     - 0.314 ns
     - 0.278 ns
   * - Earliest sinks
     - three spare flops, 3.541 to 3.550 ns
     - ``spare_x00y03_flop_0`` and ``_1``, 3.577 ns, then the ``reloading``
       flops at 3.611 ns
   * - Setup at ss, 85 MHz (``--only slack``)
     - +0.310 ns
     - +0.310 ns
   * - Hold at ff
     - +0.046 ns
     - +0.054 ns

The flight ECO and revision 2 were made again on the balanced base by their
scripts (``make eco r2 eco-r2 THREADS=8``). The flight ECO changed 102 cells
of its budget of 1,377 (68 added, 33 resized, 1 moved). Revision 2 used 29
spares on the base, after three rounds that added two spare diodes, and 28 on
the flight database, after two rounds and one diode, and no spare was left
out as unreachable.
