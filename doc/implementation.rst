Implementation
==============

Kinabalu-RSSE is implemented flat, as one level named ``rsse``, on sky130hd.
A partition would cut either the all-to-all survivor lanes or the bank buses,
and the block lays out flat in minutes. This page gives the floorplan,
clocking, power and scan structure and derives their main sizes. The flow
scripts in ``flow/`` build exactly this, and ``tools/README.rst`` says which
tool runs each step.

Floorplan
---------

The six SRAM macros (479.78 x 397.5 um each, 1,144,275 um2 in all) dominate
the outline, and the stream runs west to east past them. The macros stand in
two rows of three, with a channel between the rows:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Instance
     - Column
     - Row, orientation
     - Use
   * - ``u_dbank0``, ``u_dbank2``
     - 0 (west)
     - north N, south FS
     - decision banks D0, D2
   * - ``u_dbank1``, ``u_dbank3``
     - 1
     - north N, south FS
     - decision banks D1, D3
   * - ``u_obank0``, ``u_obank1``
     - 2 (east)
     - north N, south FS
     - output banks O0, O1

The north row is upright and the south row mirrored, so that the port-0 pins
on every macro's bottom edge (met4) face the channel. The region west of the
macros spans the full height and holds the input register, the branch
hypothesis unit and the four lanes with their ACS units. The register bank
sits under the AHB pins in the north-west corner. Traceback and SOVA follow
in the channel, and the output reorder ends at the east edge beside the output
banks.

Sizing
~~~~~~

The core is sized so that the synthesized cells fill 45% of the rows that the
macros and their keep-outs leave free:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Synthesized cell area (39,336 cells)
     - 350,987 um2
   * - Macro halo, gap between macro columns, outer routing margin
     - 30 um, 60 um, 20 um
   * - Free row area (core less macros, halos, gaps and margins)
     - 788,462 um2
   * - Start utilization of the free rows
     - 44.5%
   * - Core, 435 rows of 4,119 sites
     - 1,894.74 x 1,183.20 um (2,241,856 um2), aspect 1.60
   * - Die (core plus a ring of about 10 um for pins and strap ends)
     - 1,914.98 x 1,204.96 um (2,307,473 um2, under the 2,310,000 um2 bound)

The flow computes these figures from the netlist on every run, so they follow
the RTL. Those above are from run ``base-3.2``
(``build/rsse/1_floorplan.log``). The sizing loop settles on whole rows and
sites, which left the start at 44.5% on this netlist. Each macro row's top
edge lies 0.8 um above a multiple of 6.9 um, where the macro's pins meet the routing grid cleanly.
Between each row's outer edge and the core edge a 20 um margin stays under a
placement blockage, so that ``clk1`` and ``addr1[0]`` on the macro top edges
can be routed (design review R5). The gaps between macro columns are blocked
too, for the met3 pins on each macro's left edge. Soft blockages cover the
channel mouths in front of each macro's left edge. Every lane cell gets one
site of padding on each side, which lowers the density of the lane region and
leaves room for the ECO's hold buffers.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Ports
   * - North, west part
     - ``clk``, ``hclk``, ``rst_n``, ``hresetn``, the AHB ports, ``scan_*``
   * - West, along the channel
     - ``sym_valid``, ``sym_frame``, ``sym_data``
   * - East, along the channel
     - ``llr_valid``, ``llr_frame``, ``llr_data``

Signals route on met1 to met4 only. met5 carries power.

Cell placement rules
~~~~~~~~~~~~~~~~~~~~

Two cells of the library break Magic's npc.2 rule (nitride poly cut spacing
of 0.27 um) when they abut some neighbours, because their npc shapes leave a
notch at the common edge. Every pair of the cells that the block uses,
abutted in each flip in a scratch session, showed it only beside ``and2_0`` and
``conb_1`` (run record of the release 3.1 base). ``and2_0`` is
kept out of synthesis and repair (``and2_1`` has the same footprint), and each
``conb_1`` gets one site of padding on each side in every legalization, the
flight ECO's included. The base of attempt ``grade-1`` had three such markers,
each at an ``and2_0``, and its flight database a fourth.

Clocking
--------

``clk`` and ``hclk`` (20 ns) are asynchronous, and each has its own tree. The
commercial base is judged at both of its speed grades, ``clk`` at 13.333 ns
(75 MHz) and 11.764 ns (85 MHz), and the flight stepping at 75 MHz only.
Synthesis and every layout stage of the base work to the 85 MHz grade's
constraints (``constraints/func_f85.sdc`` and ``shift_f85.sdc``, named in
``flow/settings.tcl``), the tighter of the two, and sign-off judges the base
at both grades. Synthesis builds for area beside the clock, so that the
outline's 45% rule stays inside the die bound (run record of the release 3.1
base).

The ``clk`` tree reaches every flop of the datapath and both clock pins of all
six macros. Port 1 of each macro is idle (``csb1`` high), but its
``clk1`` stays on the tree because an unclocked register clock pin fails the
constrained check. The ``hclk`` tree stays in the register bank's corner.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind the ``clock_gate``
wrapper, with their test enable on ``scan_en``. They gate the tap registers by
byte lane, the staged tap copy, the branch hypothesis register and the trellis
registers, which hold during a gap in the stream.

Each of the four hypothesis gates drives 352 registers, and the tree builder
must reach all of them from the gate before it can balance the other
branches, so their spread sets the depth of the tree. The hypothesis entries
D(b, a, p) are grouped by a, the lane that reloads them. Placement puts each
entry beside that lane, so the registers of one gate lie within about
450 x 380 um. Grouped by p, as before release 3.1, each gate's registers
spread over 1,020 x 640 um. The tap set's 213 cells are fenced in a band across
the west region below the register bank (``flow/floorplan.tcl``), because its
staged shift otherwise follows its reader 1,000 um into the channel, and the
staged copy's gate then drives a branch across the die. The tree of run
``base-3.1`` was 11 levels deep, and that of release 3.3 is 12.

The ``clk`` pin enters at x = 285 um on the north edge, the east end of the
pin region and the last point of the edge with rows under it, and the tree's
first buffer sits about 110 um below the pin. On the base of release 3.3 the
ungated sinks centre at x = 932 um, and the longest way from this entry to a
sink is 2,734 um (``make clock-entry`` gives it for each candidate entry). An
entry over the gap between the first two macro columns would shorten that way
to 2,193 um,
but no cell can sit in the gap or above the macros, so the first buffer would
stand 460 um down the gap at the channel mouth. The port's specified driver,
a ``buf_2``, then charges 0.108 pF of trunk with a 0.82 ns edge at ss, and the
first buffer's output comes 0.50 ns later than from the present pin. Routed
on release 1.1's base, that entry gave 4.271 to 4.526 ns of insertion at ss
against 3.245 to 3.503 ns from here, so the pin stays (fourth attempt of the
clock tree study). The base with spare cells gave 3.641 to 3.887 ns from the
same pin (run ``release-2.0``), and the base rebuilt with the stop fix 3.885
to 4.177 ns (run ``rebuild-2.1``), since its ``clk`` tree came out deeper
after the placement and repair that follow the spares. The base of release
3.1, with its gated registers kept together, gave 3.621 to 3.865 ns with
0.243 ns of skew (run ``base-3.1``). The base of release 3.3 gives 3.576 to
3.853 ns with 0.278 ns of skew (run ``signoff-3.3``), and the bound of
3.333 ns stays missed.

A leaf buffer that drives only one or two spare flops is lightly loaded, so
once routed it switches before the loaded leaves, where the tree builder's
estimate had it level with them. The stage ``flow/clock_balance.tcl``
(``12_clock_balance``, after fill) therefore extracts the routed and filled
base as sign-off does, with the kit's cut resistance, and reads the arrival
of ``clk`` at every sink at ss. Each leaf of spare flops alone that switches
before every functional sink is given another clock buffer in its place, or
a delay buffer after it, whichever leaves the least skew over all sinks. A
buffer in place changes the load on the leaf's parent, and so moves its
neighbouring leaves too, which the choice sees because every candidate is
timed on the extracted wires. The stage takes out the filler cells and the
metal fill, places the changed buffers with every other cell locked, routes
their nets again and fills again. On the release 3.3 base it gave
``clkbuf_leaf_123_clk``, which clocks ``spare_x00y04_flop_0`` alone, a
``clkdlybuf4s15_1`` in place of its ``clkbuf_4``, and skew at ss went from
0.314 to 0.278 ns (``runs/base-3.3.rst``).

Crossings and resets
~~~~~~~~~~~~~~~~~~~~

Every crossing between the domains goes through a two-flop synchronizer
(``sync_bit``) or is qualified by one:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Signal
     - Direction
     - Scheme
   * - ``CTRL.ENABLE``
     - hclk to clk
     - synchronizer; the level passed on rises three ``hclk`` cycles after
       an apply request raised with it or before it, so the ``clk`` side
       sees the request first
   * - Apply request, acknowledge
     - both
     - four-phase level handshake, a synchronizer each way
   * - Tap registers, ``SHIFT``, ``AT_FRAME``
     - hclk to clk
     - held while the request is up, copied once it is seen
   * - ``LLR_SM`` in revision 2 (``u_regbank.llr_sm`` to
       ``u_tap_set.staged_llr_sm``)
     - hclk to clk
     - held while the request is up, copied at the take through a
       multiplexer on ``clk``, like the taps
   * - Status snapshot request, acknowledge
     - both
     - four-phase level handshake, a synchronizer each way
   * - Counters, ``TAP_SET``
     - clk to hclk
     - loaded only at the edge that raises the snapshot request and held
       until the acknowledge has returned to idle; ``rst_n`` sets the request
       without a load, and after ``hresetn`` the ``hclk`` side answers a
       request that it has not seen low without taking the copy
   * - Stream run state
     - clk to hclk
     - synchronizer
   * - ``rst_n``
     - asynchronous
     - reset synchronizer (``reset_sync``)

Every crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of
one ``clk`` period. The hold of three ``hclk`` cycles (60 ns) on ``ENABLE``
rests on that bound. The request reaches its synchronizer at most one ``clk``
period after it rises, and the first stage holds it one period later at the
most, within 26.7 ns at 75 MHz and 23.5 ns at 85 MHz, whether or not an
earlier edge went metastable on it. ``ENABLE``'s first stage cannot capture
before 60 ns, so the request is seen first with 33.3 ns (36.5 ns) to spare.
Two cycles would be enough, and the third is margin.

``hresetn`` is the AHB system reset and is used directly, its release timed
against ``hclk`` with the AHB input budget. ``scan_mode``
holds both internal resets inactive.

Power
-----

The grid has met1 rails under every row, met4 straps up (1.6 um wide, 27.2 um
pitch) and met5 straps across (3.2 um wide, 54.4 um pitch). The met5 straps
cross the macros and land on their met4 rings. The block is fed at both ends
of every met5 strap, on the west and east edges, and these points are the
sources of sign-off's static IR-drop analysis.

The drop budget is 3% of 1.8 V, 54 mV per rail. It is the block's whole
share, since the block is not placed in a hierarchy here. The plan's estimate
is about 36 mW of macros (6 mW each at full rate) and 40 mW of logic, about
42 mA. Half of it enters at each edge over 22 straps, so each strap carries
about 1 mA over at most 950 um of met5.

Scan
----

Every flop except the two of the reset synchronizer is a scan flop, in eight
chains that never mix the two domains. The split follows the flop counts:
chain 0 holds the ``hclk`` domain (328 flops, 4 of them spares) and chains 1
to 7 the ``clk`` domain (607 flops each, 606 in chain 4, 60 spares among them),
as the scan check found them on all four databases of release 3.3 (run
``signoff-3.3``). Flops are
swapped to their scan twins after the floorplan and stitched by location after
a first global placement. Each ``clk`` chain starts and ends at the
ungated flops nearest its own ``scan_in`` and ``scan_out`` pins (18 to 64 um
away in run ``base-3.1``), and the rest of the chain runs by location between
them. No chain ends on a synchronizer's
first stage. ``scan_en`` reaches its loads through a buffer tree.

Spare cells
-----------

The base carries spare cells for a later change of the function that is made
in metal only. They stand in clusters, and each cluster holds the cells below:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Kind
     - Cell
     - Per cluster
   * - Scan flop with reset
     - ``sdfrtp_1``
     - 2
   * - NAND, NOR, inverter, multiplexer
     - ``nand2_1``, ``nor2_1``, ``inv_1``, ``mux2_1``
     - 2 each
   * - XOR, XNOR
     - ``xor2_1``, ``xnor2_1``
     - 1 each, 2 each in ``llr`` and ``readout``
   * - AND-OR-invert, OR-AND-invert
     - ``a21oi_1``, ``o21ai_1``
     - 1 each
   * - Repeater
     - ``buf_4``
     - 1
   * - Antenna diode
     - ``diode_2``
     - 2
   * - Tie
     - ``conb_1``
     - 1

The tie cell's low output holds every gate input, the flops' data inputs and
the diodes. Its high output holds the flops' ``RESET_B`` inactive. The gates'
outputs are left open. The spare flops clock on the port net of their domain,
so that each is a sink of that domain's ungated tree, and their scan enable is
the one of the other scan flops. They are stitched into the chains of their
domain like any other flop.

The stage ``flow/spares.tcl`` (``4_spares``, between global placement and
scan stitching) puts a cluster on each point of a 160 um grid that falls on a
free row and outside every blockage. The rows cover 765,000 um2 in an L, the
west region and the channel. A 250 um grid leaves 12 points on them and parts
of the rows up to 177 um from a point, beyond the reach of a single-drive
spare. The 160 um grid gives 32 points, and no row lies more than 113 um from
one. Five clusters are then set at the centroid of the flops that the change
is expected to reach. Each takes the place of the nearest grid cluster within
one pitch, or is added where none is left:

.. list-table::
   :header-rows: 1
   :widths: 15 40 20 25

   * - Cluster
     - Flops queried
     - Spare flops on
     - Position (um), replaces
   * - ``regbank0``
     - ``u_regbank.hrdata*`` (read-out)
     - ``hclk``
     - 128, 1166; ``x00y06``
   * - ``regbank1``
     - ``u_regbank.shift*`` (``CTRL``)
     - ``hclk``
     - 230, 1098; ``x01y06``
   * - ``tapcopy``
     - ``u_tap_set.staged*`` (tap copy)
     - ``clk``
     - 167, 1051; added
   * - ``readout``
     - ``u_reorder.captured*`` (output banks' capture flops)
     - ``clk``
     - 1633, 581; ``x09y03``
   * - ``llr``
     - ``u_reorder.llr_data*``
     - ``clk``
     - 1769, 604; ``x10y03``

Only the two register bank clusters have ``hclk`` flops. The stage legalizes
the spares among the placed cells with the padding of detailed placement,
puts every other cell back where global placement left it, locks every spare
and prints the clusters to ``reports/spares.rpt``.

Each spare is named ``spare_CLUSTER_KIND_N`` (for example
``spare_x03y04_nand2_1``), and the tie cell ``spare_CLUSTER_tie`` with the nets
``spare_CLUSTER_low`` and ``spare_CLUSTER_high``. Grid clusters are named
``xCCyRR`` by grid column and row, counted from the south-west corner.

Spare gates, diodes, tie cells and the tie nets are ``dont_touch``, so
repair neither sizes them nor splits the tie nets. A ``dont_touch`` register
stops the clock tree builder (ODB-0370), so the spare flops stay free. The
repair steps of ``6_repair``, ``8_clock_tree``, ``9_global_route`` and the
flight ECO set ``dont_touch`` on them only while they run. Every stage stops
before it saves if a spare is not locked or a spare flop is still
``dont_touch``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Clusters
     - 32
   * - Spare cells
     - 580 (64 flops, 34 XOR and 34 XNOR, 64 diodes, 32 ties)
   * - Spare cell area
     - 4,880 um2
   * - Share of the routed base's standard cells (45,922)
     - 1.26% by count, 1.2% by area
   * - Utilization of the free rows, routed base
     - 54.4% with the spares, 53.8% without

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Budget
   * - Setup uncertainty
     - 0.4 ns on ``clk``, 0.6 ns on ``hclk``
   * - Hold uncertainty
     - 40 ps (60 ps after the ECO)
   * - On-chip variation
     - 5% early and late on cells and nets, 10% on the macros, which have a
       typical view only
   * - Input delay
     - ``sym_*`` 5.3 ns, AHB 10 ns, scan 10 ns, from the mean clock arrival
   * - Output delay
     - ``llr_*`` 6.0 ns, AHB 10 ns, scan 10 ns
   * - Transition
     - 1.5 ns on data (1.0 ns after the ECO), 1.0 ns on clocks
   * - Placed setup slack at ss
     - no worse than -0.67 ns (5% of the period) before routing

Every port is registered at the boundary. The symbol port's flags reach only
the input register, from which the tap set, the trellis and the counters take
them.

The SRAMs' address and mask pins carry a 0.04 ns transition limit that no
cell meets (design review R8). The flow repairs against a run-time copy of the
memory's view without that limit, and the pins are held to the SDC's limit.

Flight ECO
----------

The flight stepping is made from the signed-off, routed base by an ECO. The
RTL, floorplan, macros, pins, power grid and clock tree stay as they are. The
constraints ``constraints/eco_func.sdc`` and ``constraints/eco_shift.sdc``
read the base modes and then raise the hold uncertainty on both clocks to
60 ps and lower the transition limit on every net to 1.0 ns.

Run ``make eco`` to build the flight database from ``build/rsse/final.odb``.
The stage ``flow/eco.tcl`` writes ``build/rsse/eco/final.odb``, ``.def`` and
``.v``, and the GDS follows as for the base. Its log is
``build/rsse/eco/eco.log``, and its reports in ``build/rsse/eco/reports`` are
the summary ``eco.rpt``, the list of changed cells, the worst setup paths
through the lane region at ss before and after the ECO, and the route's DRC
and antenna reports. ``make eco-image`` draws the added cells in green and the
resized ones in yellow into ``doc/images/eco.png``. The flight database is
signed off with ``signoff/rsse_eco.toml``, whose own limits in
``signoff/rsse_eco.limits.toml`` bind the 60 ps ahead of the locked 40 ps.

The stage times both modes at both corners on wires that it extracts with the
kit's rules, max RC at ss and min RC at ff, and works in up to four rounds:

1. Slew and load are repaired against 1.0 ns, with a 12% margin. With 5%, a
   new buffer's input that the repair had put at 0.95 ns read 1.03 ns once
   routed, extracted and filled (run ``eco-1``). Where a pin still reads
   over 1.0 ns once the round is routed, the repair runs once more on the
   routed wires. On the release 3.1 base a buffer of the first round drove
   the next one at 1.07 ns (run ``base-3.1-b``).
2. Where setup at ss ends under 50 ps after the first round, cells are sized
   on the routed and extracted wires (``repair_timing -sequence size``). The
   slew repair times a new buffer's net without its wire, so a chain of slew
   buffers on a long lane net can cost a path more than it foresaw. On one
   base with spares the first round left a lane path at -0.339 ns, and six
   resized cells brought it to +0.054 ns.
3. Hold is repaired in both modes to 20 ps above zero, without breaking a
   setup check. An endpoint that the repair leaves gets a ``dlygate4sd1_1``
   in front of it if its setup slack exceeds 1 ns.

Each round is legalized with every other cell locked, so that only the new
and resized cells move, and these take the gaps that the lane padding left.
The wires of each net whose pins changed or moved are then torn up, routed
again on the incremental global route, and extracted, and setup at ss is
checked. Antennas are cured with metal bridges. A net that still fails gets a
diode or a load gate from a second route. Filler cells and metal fill are
taken out before the first round and put back at the end.

The stage stops without a database if setup at ss fails after a round, or if
at the end hold fails, a pin exceeds its transition limit, the router's check
or the antenna check finds a fault, hold buffers take 8% of the cell area, or
the changes exceed the budget.

The stage's timing reads setup at ss lower than sign-off does. In run
``release-2.0`` it read the base at +0.381 ns, where sign-off reads +0.606 ns,
and its own result at +0.125 ns, where the flight sign-off reads +0.576 ns. On
the base of ``signoff-4`` the worst lane paths read 0.25 to 0.36 ns lower,
mostly because its extraction gives the wires 8% more capacitance at ss (523
against 485 pF). Port paths read up to 0.4 ns lower, because with both
corners loaded the register nearest the mean clock arrival is not the one that
sign-off takes at each corner alone. Hold at ff read +0.046 ns at the end of
the stage in run ``release-2.0``, against +0.049612 ns in the flight
sign-off, and the 20 ps margin covers the difference in either direction.

Change budget
~~~~~~~~~~~~~

The ECO may add, resize or move 3% of the base's standard cells. Fill, tap,
decap and antenna diode cells are not counted, and a cell that is both resized
and moved counts twice, as in sign-off's frozen figures. The spare cells are
not counted either, because they serve no function until a metal-only change
uses them, and the ECO may not use them: it stops if a spare is added,
removed, resized or moved, and it holds the spare flops out of its repairs by
name. The base of release 3.3 holds 45,922 standard cells, which gives a
budget of 1,377. The stage prints the count as ``base_cells`` in ``eco.rpt``, and the
goal in ``signoff/rsse_eco.toml`` must be set from it again whenever the base
changes.
