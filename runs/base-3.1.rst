Base of release 3.1
===================

Release 3.1 builds the commercial base again for the 85 MHz grade, as
attempt ``grade-1`` did (synthesis at 11.764 ns, each ``clk`` chain's ends
beside its pins, revision 2's spare inverter and repeater), with the scan
ports budgeted in scan shift only and three causes mended: Magic's npc.2
markers, the depth of the ``clk`` tree and the area of a synthesis aimed at
the grade. Each attempt below was one ``make gds eco r2 eco-r2 THREADS=8`` in
the main checkout, judged by sign-off's ``slack``, ``electrical`` and
``clocks`` checks at both grades and, for the kept one, by the readings the
plan asks for before a base is adopted.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells, die (um2)
     - ``clk`` tree after the builder
     - Outcome
   * - ``base-3.1-a``
     - hypothesis gates regrouped, ``and2_0`` kept out, balanced synthesis
     - 357,311, 2,317,127
     - 12 levels, 3.434 to 3.609 ns, skew 175 ps
     - die over the 2,310,000 um2 bound; 85 MHz +0.349 ns, 75 MHz +1.918 ns;
       revision 2 found no CTRL word select
   * - ``base-3.1-b``
     - synthesis for area beside the clock
     - 352,572, 2,301,931
     - 13 levels, 3.554 to 3.784 ns, skew 229 ps
     - the staged tap copy's branch 12 stages deep; flight ECO stopped with
       4 pins over 1.0 ns
   * - ``base-3.1-c``
     - the tap set fenced in the whole west region
     - as b
     - not built
     - global placement stopped (GPL-0301): a fence that holds cells is
       closed to all others, and the rest read 103.7% of their rows
   * - ``base-3.1-d``
     - the fence as a band of 15 rows across the west region
     - as b
     - 12 levels, 4.147 to 4.392 ns, skew 245 ps
     - the scan swap had dropped the fenced flops from the fence; the GDS
       stopped on the fence's shape (layer 14/0)
   * - ``base-3.1``
     - the scan swap keeps each flop in its fence, the GDS leaves fences out,
       the flight ECO repairs slew once more on routed wires
     - 352,572, 2,301,931
     - 11 levels, 3.444 to 3.678 ns, skew 234 ps
     - adopted (below)

The tree columns are the builder's own estimates (``8_clock_tree.log``). The
adopted base was read at ss with sign-off's parasitics by
``scripts/check_targets.tcl``: 3.621 to 3.865 ns, skew 0.243 ns.

npc.2
-----

On the base of ``grade-1`` Magic's markers at (1775.52, 594.52),
(154.02, 415.00) and (1716.34, 719.70), and the flight database's fourth at
(209.22, 237.87), each lie where an ``and2_0`` abuts another cell in its row:
``o21ai_0`` twice, ``and3b_1`` and, on the flight database, an ECO ``buf_1``.
``and2_0`` has an npc tab 0.16 um inside its west edge, rising 0.55 um above
the band that every cell's npc shares, and a neighbour whose npc rises above
that band at the common edge leaves a notch 0.16 um wide, under the 0.27 um
rule. The KLayout deck does not check it.

Two scratch readings, not committed, found the cause: a flat npc spacing
check of 0.27 um in KLayout gave exactly Magic's markers on the ``grade-1``
base and its flight database and none on release 2.1's, and placing every
pair of the 230 cells that the block uses side by side, in each flip, gave
notches only beside ``and2_0`` (36 pairs) and ``conb_1`` (20 pairs). The tie
cell was padded already. ``and2_0`` is now kept out of synthesis and of every
repair, the flight ECO's included, and ``and2_1`` takes its place with the
same footprint. No marked instance was moved.

On ``base-3.1`` the same scratch check finds no npc spacing under 0.27 um on
the base or the flight database. Magic's full rules run in the release.

The clk tree
------------

On ``grade-1`` each hypothesis gate drove the entries D(b, a, p) of one p,
whose registers placement spreads over 1,020 x 640 um, since each entry sits
beside lane a, which reloads it. The gates now group the entries by a, with
the same registers and function. Their registers lie within about 450 x 380 um
(run ``base-3.1-a``), and the hypothesis branches are no longer the deepest
by far.

On ``base-3.1-b`` the deepest branch was the staged tap copy's. Three of its
196 registers, ``staged_shift[0,1,3]``, followed their reader
``u_trellis.shift_group``, which follows ``shift_last`` in the traceback
region, to x = 1,211 to 1,217 um, while the rest stay within 280 um of the
west edge. The tap set is now fenced in a band across the west region below
the register bank, sized for two and a half times its synthesized area. Its
flops are made anew by the scan swap, which now puts each new flop in the old
one's fence (on ``base-3.1-d`` only the 9 cells of logic stayed fenced).

.. list-table::
   :header-rows: 1

   * - ``clk`` tree at ss (ns)
     - Release 2.1 (``release-3.0``)
     - ``base-3.1``
   * - Levels, buffers, of them driving one load
     - 14, 896, 93
     - 11, 618, 87
   * - Insertion, skew at ss
     - 3.885 to 4.177, 0.292
     - 3.621 to 3.865, 0.243
   * - Insertion, skew at tt
     -
     - 2.012 to 2.131, 0.119
   * - Insertion, skew at ff
     -
     - 1.322 to 1.415, 0.093

The builder's skew target stays 0.15 ns. Insertion still misses 3.333 ns at
75 MHz and 2.941 ns at the grade (``signoff/pending``). Skew meets 0.333 ns
and the grade's 0.294 ns.

Area
----

Synthesis at the grade's period gave 357,311 um2 of cells on the regrouped
RTL (run ``base-3.1-a``) and 352,456 um2 on the RTL before it, with the same
settings: the synthesis draws its cells anew on any change of the text, by
some 2% either way. The outline at 45% of the free rows then needs
2,317,127 um2 of die, over the bound. Built for area beside the clock, the
same RTL takes 352,572 um2 (39,620 cells) with the clock met, a die of
2,301,931 um2 and 45.03% start utilization. Against 2.1's 343,483 um2 that is
2.6% more, over the 2% guide and inside both bars.

Scan ports and scan_en
----------------------

``scripts/scan_reach.py`` traces each ``scan_in`` of the routed netlist
through every combinational cell to the registers, macros and ports it
reaches. On ``base-3.1``::

   scan_reach: 8 of 8 scan inputs reach one SCD pin only

It fails on a copy in which one flop's D pin reads ``scan_in[6]``, and it
passes on release 2.1's databases. With that, the equivalence of the
scan-inserted netlist with the RTL under ``scan_en`` = 0 and free scan inputs
(``make equivalence``, in CI) shows that the scan inputs change no register in
the functional mode, which is the reason for their false setup.

``scripts/scan_enable_paths.tcl`` reads ``scan_en`` as a ``clk`` input with
its 10 ns shift budget in place of its case analysis, at ss with sign-off's
parasitics::

   shift.sdc      setup to clk  +16.739 ns, 0 of 4,268 endpoints below zero
                  setup to hclk  -5.631 ns, 346 of 346 endpoints below zero
   shift_f85.sdc  setup to hclk  -7.200 ns, 346 of 346 endpoints below zero
                  hold to clk    +1.082 ns; no hold check to hclk

The ``hclk`` endpoints, chain 0 and the register bank's clock gates, meet the
crossing bound, which counts from the ``clk`` reference's 3.8 ns of insertion
plus the 10 ns budget, and the enable's tree adds up to 7.7 ns, since it is
timed in no mode. They cannot meet 13.333 or 11.764 ns without a new
exception, so ``scan_en`` stays held in both modes (F15 stays open).

Readings before adoption
------------------------

At ss with sign-off's parasitics, split by ``scripts/slack_split.py``:

.. list-table::
   :header-rows: 1

   * - Setup at ss (ns)
     - 75 MHz
     - 85 MHz
   * - Register to register, worst (branch hypothesis)
     - +1.804
     - +0.235
   * - Path metric, tail, branch metric
     - +1.886, +1.943, +2.011
     - +0.317, +0.374, +0.442
   * - Memory read capture (typical-only view, estimate)
     -
     - +3.293
   * - Port paths, worst (``haddr``)
     - +3.535
     - +3.535
   * - ``sym_``, ``llr_`` worst
     - +5.462, +5.368
     - +3.893, +3.799

Hold at ff with the flight stepping's 60 ps: +0.028 ns worst; the exchange
paths between lanes into D pins +0.217 ns at worst. ECO forecast 60 cells.
Global route left 22 gcell edges over their adjusted capacity by 23 tracks
in all, each with free tracks, so no overflow (release 2.1's base: 50 edges by
50 tracks). Hold buffers 7 (53 um2, 0.01%). The
flight ECO changed 117 cells of its budget of 1,369 (66 added, 48 resized,
3 moved), with setup at ss +0.295 ns on its own extraction. Revision 2 was
made by its script on both steppings: 55 nets changed, metal only.

Still unchecked here: Magic's full rules, the whole sign-off of all six
configurations and the hand-off read-back, which run in the release.
