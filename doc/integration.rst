Integration notes
=================

Kinabalu-RSSE is delivered as one hardened block, ``rsse``, on sky130hd. This
page tells you what the block needs from the chip around it. Ports and
registers are in the Interface page, the floorplan and clocking in the
Implementation page.

Placing the block
-----------------

The block is a rectangle of 1,914.98 x 1,204.96 um, long west to east. The
symbol port enters on the west edge and the LLR port leaves on the east edge,
along the central channel between the two macro rows, so place the prefilter
to the west and the LDPC decoder to the east. The AHB port, both clocks, both
resets and the scan ports are on the west part of the north edge. The clock
pins are met2 pins of 0.14 x 0.485 um on the north edge, at these centres
from the die's south-west corner:

.. list-table::
   :header-rows: 1

   * - Pin
     - x (um)
     - y (um)
   * - ``clk``
     - 284.510
     - 1,204.717
   * - ``hclk``
     - 187.910
     - 1,204.717

``clk`` sits at the east end of the pin region, over the last rows under the
north edge, and the first buffer of its tree (``clkbuf_0_clk``) stands about
110 um below the pin and 60 um west of it. Drive the pin from the chip's clock
tree at that point. The outline and pins are those of all four databases,
read from the routed DEF of the base.

Signals use met1 to met4 inside the block. Its supply nets ``VDD`` and ``VSS``
run on met5 straps across the whole width, and the block expects to be fed at
both ends of every met5 strap, on its west and east edges. The static IR-drop
limit of 3% per rail covers the block alone. Sign-off's analysis takes each
SRAM macro at its full-rate power, 6 mW at 75 MHz and 6.8 mW at 85 MHz,
the 75 MHz figure scaled with the clock. In a hierarchy the drops of the
levels add, so the chip's own grid must keep its share within what is left
of the chip-level budget.

Steppings and databases
-----------------------

The block comes in two steppings from one RTL, floorplan, power grid and
clock tree, and each stepping in two revisions (see Revision 2 below), so
there are four databases. Use the database and views of the stepping and
revision that the chip is built for.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Stepping
     - Timing margins
     - Database
     - Views and sign-off
   * - Commercial (base)
     - 40 ps of hold uncertainty, 1.5 ns transition on data nets
     - ``build/rsse/final.odb`` and ``final.gds``, made by ``make gds``
     - ``build/rsse/handoff/base/``; ``signoff/rsse.toml`` (level ``rsse``)
   * - Flight (ECO)
     - 60 ps of hold uncertainty, 1.0 ns transition on every net
     - ``build/rsse/eco/final.odb`` and ``final.gds``, made by ``make eco``
       from the routed base
     - ``build/rsse/handoff/eco/``; ``signoff/rsse_eco.toml`` (level
       ``rsse_eco``)

The flight database differs from the base only by 68 added cells, 33
resized cells and 1 moved cell, 102 changes against a budget of 1,377
(``build/rsse/eco/reports/eco.rpt``, run ``base-3.3``). Ports, pins,
outline, clock tree and logic are the same, which sign-off's frozen check
confirms with 0 changes in each (run ``signoff-3.3``, ``rsse_eco``). The pin positions and
the abstract are therefore the same for both, and a chip floorplan made with
one fits the other.

Speed grades
~~~~~~~~~~~~

The commercial stepping is sold at two speed grades, 75 MHz and 85 MHz, and
the flight stepping at 75 MHz only. Both commercial grades ship from the same
database in each revision, so the layout, abstract and pins are the same, and
each grade is judged with its own constraints.

.. list-table::
   :header-rows: 1
   :widths: 20 12 34 34

   * - Grade
     - ``clk`` period
     - Constraints
     - Sign-off of revision 1 and revision 2
   * - 75 MHz, commercial
     - 13.333 ns
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - ``signoff/rsse.toml``, ``signoff/rsse_r2.toml``
   * - 85 MHz, commercial
     - 11.764 ns
     - ``constraints/func_f85.sdc``, ``constraints/shift_f85.sdc``
     - ``signoff/rsse_f85.toml``, ``signoff/rsse_r2_f85.toml``
   * - 75 MHz, flight
     - 13.333 ns
     - ``constraints/eco_func.sdc``, ``constraints/eco_shift.sdc``
     - ``signoff/rsse_eco.toml``, ``signoff/rsse_eco_r2.toml``

The 85 MHz constraints differ from the 75 MHz ones only in the ``clk`` period
of the functional mode and in the ``set_max_delay`` bound of one functional
``clk`` period on the paths between the two clock domains in both modes and on
``rst_n`` in the functional mode. ``hclk`` at 50 MHz, both clocks at 25 MHz in
scan shift, the clock uncertainty and every port budget are the same at both
grades. The 85 MHz configurations read the design files ``design_f85.json``
and ``eco/rsse_r2_f85.json`` and the grade's limits in
``signoff/rsse_f85.limits.toml``. They leave out Magic's full rules, which
read the GDS that both grades share and run in the 75 MHz configuration of the
same database.

Both commercial databases of release 3.3 give ``SIGNOFF PASS`` at the 85 MHz
grade with the release bars (run ``signoff-3.3``). Setup at ss leaves
+0.310 ns at 11.764 ns on the base and +0.309 ns on revision 2, and every port
budget is met. The ``clk`` skew at ss, 0.278 ns on the base and 0.279 ns on
revision 2, meets the project's bound of 0.294 ns, and the insertion misses
its bound of 2.941 ns (``signoff/pending``). The README gives the status of
each database at each grade.

Clock insertion
---------------

Insertion delay from the clock port to the register clock pins, without the
on-chip-variation derates, and the spread between the earliest and latest
pin (skew), from the targets check with the parasitics of each database's
sign-off run (run ``signoff-3.3``, reports in ``build/rsse/checks/targets*/``
of a build). Figures in ns.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Database
     - Clock
     - ss (100 C, 1.60 V)
     - tt (25 C, 1.80 V)
     - ff (-40 C, 1.95 V)
   * - Base
     - ``clk``
     - 3.576 to 3.853, skew 0.278
     - 1.956 to 2.102, skew 0.145
     - 1.294 to 1.378, skew 0.084
   * - Revision 2 commercial
     - ``clk``
     - 3.577 to 3.856, skew 0.279
     - 1.957 to 2.103, skew 0.146
     - 1.294 to 1.378, skew 0.084
   * - Base, revision 2 commercial
     - ``hclk``
     - 1.439 to 1.530, skew 0.091
     - 0.784 to 0.834, skew 0.050
     - 0.520 to 0.552, skew 0.032
   * - Flight
     - ``clk``
     - 3.580 to 3.858, skew 0.278
     - 1.959 to 2.104, skew 0.145
     - 1.296 to 1.381, skew 0.085
   * - Revision 2 flight
     - ``clk``
     - 3.586 to 3.863, skew 0.278
     - 1.962 to 2.108, skew 0.145
     - 1.298 to 1.383, skew 0.085

The project bounds the ``clk`` insertion at ss to 25% of the period and the
skew to 2.5% of it, which gives 3.333 ns and 0.333 ns at 75 MHz and 2.941 ns
and 0.294 ns at 85 MHz. The insertion at ss exceeds both bounds on all four
databases, which stays open. The skew meets both bounds on every database.
The tree is 12 levels deep. Its earliest sinks are two unused spare flops at
the west edge, 3.577 ns at ss on the base, and the latest the decision banks'
``clk0`` pins.

The chip's tree must balance the block's ``clk`` against the prefilter and
the decoder at each corner. The latest arrival moves by 2.475 ns between ss
and ff on the base, so balance with a tree whose delay tracks the corners, or
check the crossing paths at each corner. The hand-off views carry the same
latency: their read-back prints it at each corner, with the derates.

Port paths
----------

Worst slack of each interface's paths at ss in the functional mode at 75 MHz,
against the port budgets of each stepping's constraints
(``constraints/func.sdc`` or ``constraints/eco_func.sdc``), from ``make
port-slack`` with the parasitics of each database's sign-off run (run
``signoff-3.3``).
Figures in ns, setup then hold. The scan ports have no setup check in the
functional mode.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Interface
     - Base
     - Flight
     - Revision 2, commercial
     - Revision 2, flight
   * - ``sym_*`` in
     - +5.026, +0.465
     - +5.027, +0.445
     - +5.025, +0.466
     - +5.025, +0.445
   * - AHB in
     - +3.591, +0.295
     - +3.589, +0.275
     - +2.888, +0.296
     - +2.910, +0.277
   * - ``scan_in``, ``scan_en``, ``scan_mode``
     - untimed, +0.385
     - untimed, +0.365
     - untimed, +0.386
     - untimed, +0.366
   * - ``llr_*`` out
     - +5.590, +0.987
     - +5.590, +0.966
     - +5.583, +0.988
     - +5.582, +0.968
   * - AHB out
     - +7.921, +0.958
     - +7.921, +0.938
     - +7.921, +0.958
     - +7.920, +0.939
   * - ``scan_out`` out
     - untimed, +0.833
     - untimed, +0.814
     - untimed, +0.840
     - untimed, +0.821

At 85 MHz the commercial databases read ``sym_*`` +3.457 ns and ``llr_*``
+4.021 ns (revision 2 +3.456 and +4.014 ns) of setup, and every other figure
as at 75 MHz.

Revision 2 leaves the AHB inputs 0.70 ns less setup slack on the commercial
stepping and 0.68 ns less on the flight stepping. The AHB inputs here leave out ``hresetn``, whose paths end in recovery and
removal checks.

The hand-off views give these figures within a few picoseconds (section
Hand-off views). Before run ``handoff-1`` they did not. Their SPEF came from
the router's own extractor, which gave 7.7% more wire capacitance than
sign-off's at ss and took the cuts' resistance from the technology LEF, which
gives none. The read-back of the views therefore put the AHB input setup 119
to 145 ps below sign-off's at ss, 45 to 58 ps below at tt and 23 to 24 ps
below at ff. That reading was pessimistic, and the
timing models, which were written from the same SPEF, were pessimistic too.
The other interfaces were off by up to 30 ps either way. ``make port-slack``
was close to sign-off but not equal. It chose its reference registers before
it read the parasitics, which moved its figures by up to 19 ps, and it missed
the scan input hold of ``scan_in[0]``. The run record Hand-off port slack
gives the figures before and after.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Port
     - Requirement
     - Notes
   * - ``clk``
     - 75 MHz, or 85 MHz in the commercial 85 MHz grade
     - symbol clock, shared with the prefilter and the decoder
   * - ``hclk``
     - 50 MHz
     - AHB fabric clock, asynchronous to ``clk``
   * - ``rst_n``
     - low for 3 ``clk`` cycles or more
     - may be asserted and released asynchronously
   * - ``hresetn``
     - low for 4 ``hclk`` cycles or more
     - must be released synchronously to ``hclk``, as an AHB system reset

Port budgets count from the mean arrival of the block's clock at its
registers, so the chip's clock tree must deliver ``clk`` to the block with the
same insertion delay as to the prefilter and the decoder, within the skew that
the chip's own timing allows. The budgets are 5.3 ns of input delay on
``sym_*``, 6.0 ns of output delay on ``llr_*`` and 10 ns each way on the AHB
port, the same in ns at both grades. The scan ports have 10 ns each way in
scan shift only. In functional mode their setup is not timed and their hold
is, so the chip must not sample ``scan_out`` there, and may let ``scan_in``
toggle. The delays of the
prefilter and the decoder do not shrink with the block's clock, so at 85 MHz
the block's own share of each ``sym_*`` and ``llr_*`` path is 1.569 ns
shorter.

Reset lengths are counted on running clocks: ``rst_n`` enters a two-stage
synchronizer, so keep ``clk`` running while it is low, and ``hresetn`` is
sampled by ``hclk``. The project's reset check (``scripts/xcheck.py``)
asserts both resets at time 0, releases ``rst_n`` after 3 ``clk`` edges and
``hresetn`` after 4 ``hclk`` edges, their minimum lengths, and found no
unknown control output on any of the four routed netlists of release 3.3
(run ``signoff-3.3``).

In scan shift, hold ``scan_mode`` and ``scan_en`` at 1 and drive both clocks
at 25 MHz, at either grade. Chain 0 shifts on ``hclk`` and chains 1 to 7 on
``clk``. The chain lengths are the same in all four databases, spare flops
included.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0
     - ``hclk``
     - 328
   * - 1, 2, 3, 5, 6, 7
     - ``clk``
     - 607 each
   * - 4
     - ``clk``
     - 606

In run ``signoff-3.3`` the project's scan check shifted a pattern through
every chain of the four routed netlists of release 3.3, with the resets
released and asserted, and found each chain in the order of its database's
description. The order of the flops in each chain is in the
hand-off's ``rsse_scan.stil``.

Bringing the block up
---------------------

1. Release both resets.
2. Write ``TAP[0]`` to ``TAP[TAIL_LEN+1]`` and ``CTRL.SHIFT``, then write
   ``CTRL`` with ``APPLY`` set. With the stream off, the set is taken at
   once.
3. Poll ``STATUS.APPLY_PENDING`` until it is 0.
4. Set ``CTRL.ENABLE`` and wait for ``STATUS.STREAM_ACTIVE``.
5. Start the symbol stream. LLRs follow 266 cycles after each sample.

You can also set ``ENABLE`` in the ``APPLY`` write of step 2. The block then
takes the set before the stream starts, and the first sample uses it.

To change the channel profile later, follow the apply sequence of the
Interface page, section Tap apply. Never write a tap while ``APPLY_PENDING``
is set: the write gets an ERROR response and is dropped.

The LDPC decoder can count on ``llr_valid`` marking exactly the cycles that
carried a taken sample, 266 cycles earlier, and on ``llr_frame`` marking the
first LLR pair of each frame. Frame sync therefore sees a constant latency.

Revision 2
----------

Revision 2 adds a second LLR format. ``CTRL.LLR_SM`` selects two's
complement (0, as in revision 1) or sign and magnitude (1), is taken with the
tap set at an apply, and acts in front of the ``llr_data`` register, so the
decoder sees the format of the set in use. ``ID[15:8]`` reads 2. Ports, pins,
latency, throughput and every other register are those of revision 1, and
the Interface page gives both revisions bit by bit.

Firmware that knows revision 2 reads ``ID``, then follows the format change
procedure of the Interface page (section Format change): it stops the stream,
waits at least 266 ``clk`` cycles after ``STATUS.STREAM_ACTIVE`` falls,
applies a set with the new ``LLR_SM`` and restarts the stream. ``LLR_SM`` has
no reset, so write it in every ``CTRL`` write. Revision-1 firmware writes bit
3 as 0 and therefore gets two's complement LLRs from revision 2.

Revision 2 is made in metal only, from the spare cells that the revision-1
base carries, on both steppings. The base layers (cells, fill cells and
their places), the clock tree, ports, pins and outline are those of the
revision-1 database of the same stepping, and so are the met4, via3 and met5
masks, which sign-off's frozen check confirms. The new wires are on met1 to
met3, so the masks that change are met1 to met3 and the cuts from mcon to
via2, with the metal fill around the new wires. The abstract and pin positions of
revision 1 serve revision 2 unchanged.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Stepping
     - Revision-2 database, made from
     - Views and sign-off
   * - Commercial
     - ``build/rsse/r2/final.*`` (``make r2``), from ``build/rsse/final.*``
     - ``build/rsse/handoff/r2/``; ``signoff/rsse_r2.toml``
   * - Flight
     - ``build/rsse/eco_r2/final.*`` (``make eco-r2``), from
       ``build/rsse/eco/final.*``
     - ``build/rsse/handoff/eco_r2/``; ``signoff/rsse_eco_r2.toml``

The spare cells used, the nets rerouted and the timing before and after are
in the run record Revision 2 in metal (``runs/revision-2.rst``).

Hand-off views
--------------

``make handoff`` writes four sets of views that chip integration reads, one
for each database. The base set in ``build/rsse/handoff/base/`` comes from the
routed and filled base database (``final.odb``, ``final.def`` and the merged
GDS), and the
ECO set in ``build/rsse/handoff/eco/`` comes from the ECO's database in
``build/rsse/eco/`` with the constraints ``constraints/eco_func.sdc`` and
``constraints/eco_shift.sdc``. The revision-2 sets in
``build/rsse/handoff/r2/`` and ``build/rsse/handoff/eco_r2/`` come from
``build/rsse/r2/`` and ``build/rsse/eco_r2/`` with the constraints of their
stepping. ``make handoff-base``, ``handoff-eco``, ``handoff-r2`` and
``handoff-eco_r2`` make one set alone. Each set is remade only when its own
database, constraints or scripts change. Note that each stage's stamp holds
its command line, thread count included, so make the target with the
``THREADS`` value that built the database, or make will rebuild the flow from
synthesis first.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``rsse.gds``
     - merged layout with the cells and memories, pin shapes on datatypes 16
       and 20
   * - ``rsse.lef``
     - abstract with every port as a pin, the supplies on the met5 strap ends
       and each layer in use obstructed over the whole block
   * - ``rsse.v``
     - final netlist without supply pins, fill cells and taps
   * - ``rsse_ss_100C_1v60.lib``, ``rsse_tt_025C_1v80.lib``,
       ``rsse_ff_n40C_1v95.lib``
     - timing models at the slow, typical and fast corners, functional mode
   * - ``rsse_ss_100C_1v60.spef``, ``rsse_tt_025C_1v80.spef``,
       ``rsse_ff_n40C_1v95.spef``
     - parasitics extracted from the routed DEF with the sky130A maximum,
       nominal and minimum rules and the kit's cut resistances, the same
       files that sign-off extracts
   * - ``rsse_func.sdc``, ``rsse_shift.sdc``
     - constraints of each mode as plain SDC, at 75 MHz
   * - ``rsse_func_f85.sdc``, ``rsse_shift_f85.sdc``
     - the same at the 85 MHz grade, in the commercial sets (base and
       revision 2) only
   * - ``rsse_scan.stil``
     - scan chains as an IEEE 1450 STIL ``ScanStructures`` block: for each
       chain its ``scan_in`` and ``scan_out`` ports, shift clock, length,
       inversion and flop instances in shift order from ``scan_in``

The scan chain description is traced in the routed database itself, from each
``scan_in`` port through every flop's ``SCD`` and ``Q`` pins and the buffers
and inverters between them to its ``scan_out`` port. A ``!`` in front of a
cell marks an inversion between it and the cell before, and ``ScanInversion``
gives that of the whole chain. None of the four databases has one. Neither the
flight ECO nor revision 2 changes the order, so the four files differ only in
their ``Source`` line. Cell names are the netlist's instance names without the
escape, such as ``u_trellis.near_group[106]$_DFF_P_``.

Each timing model is written in a session that has only its own corner
loaded, with the parasitics of its SPEF. With several corners loaded, the fast
model would take the slow clock-to-output delays and hide hold misses at the
top. The models are written from the functional constraints without their
``set_driving_cell`` line, because a driver on the clock ports would be counted
into every arc, and the top adds its own drivers. The SDC files keep that line
for the block's own timing.

The project's constraints count each port budget from the mean clock arrival
at the block's registers, which sign-off's ``at_mean_arrival`` command
measures on the layout. The hand-off SDC files carry the result instead of
that command, so a timer reads them alone. They propagate both clocks, and every ``set_input_delay`` and
``set_output_delay`` names as ``-reference_pin`` the clock pin of the register
whose arrival lies nearest the mean at all three corners. Timed from the
netlist and a SPEF, each budget then counts from that register's arrival at
the corner in use. The timing models already contain the block's clock tree,
so time a top that uses them with propagated clocks. With ideal clocks the
timer takes the tree's delay off the arcs.

The target reads each set back every time it is made, and fails on a missing
or short view, on an error, and on any warning of a reader, among them a name
in the SDC that matches nothing. It reads the block twice:

- as a macro, from the abstract and the three timing models under a top that
  holds one instance of the block. It reports setup and hold at ``sym_valid``
  and ``hsel`` and the clock-to-output delay of ``llr_valid`` and
  ``hreadyout`` at each corner, and the clock-to-output delay must fall from
  ss to tt to ff.
- from its netlist, SPEF and SDC with the cells' and the memories' Liberty,
  one corner a session for each mode. It reports the clock latency at the
  registers and the worst setup and hold path of ``sym_*``, of ``llr_*``, of
  the AHB inputs and outputs, and of the scan inputs and outputs.

Each netlist session is run a second time with the project's constraints as
sign-off reads them. The two readings must give the same clock latency and the
same constraints apart from the reference registers. Sign-off picks its
reference register at each corner alone, so a small difference remains: each
session also reports the clock arrival at its reference registers, and every
reported slack must agree within the two readings' reference arrivals apart
plus 1 ps. A fixed 5 ps bound, used before, failed on the rebuilt base by 0.2
ps, and the check failed while the reference arrivals could not be read.

Each reading is then compared with the sign-off run of its database
(``build/rsse/signoff``, ``signoff_eco``, ``signoff_r2`` and
``signoff_eco_r2``). The run is taken only if its report names the database's
configuration and lists the database's DEF with its present checksum, and if
the worst setup and hold slack of each mode and corner in its timer facts
(``timing/MODE/CORNER/sta.tsv``) equal the report's figures. Those facts hold
the worst path into every endpoint. Sign-off's figure for an output interface
is the worst of its ports, and for an input interface the worst of the
endpoints whose worst path starts at one of its ports. For an input interface the read-back's worst endpoint
must be among them, or sign-off's figure could hide a worse path behind
another start. The check fails on a missing report or facts file, a line that
it cannot read, and an interface without a figure.

The tolerance follows from what is left to differ. The netlist, SPEF and cell
views are those that sign-off times, so the only difference is the reference
register. The hand-off SDC names one register for all three corners, and
sign-off picks the one nearest the mean at each corner alone. A budget that
counts from another register moves the slack by the difference of the two
registers' clock arrivals. Each session therefore also times the clock arrival
at sign-off's reference registers, and every slack read from the hand-off SDC
must lie within the largest late or early difference between its reference
registers and sign-off's, plus 1 ps for rounding. The reading with the
project's constraints is held to the same rule with its own references.

In run ``signoff-3.3`` all four sets passed, the commercial ones at both
grades. In run ``handoff-1`` all four sets passed too. On the base the hand-off SDC's
references lay 0.7 ps from sign-off's at ss, 2.6 ps at tt and 3.4 ps at ff,
and its largest slack difference was exactly that separation at each corner
(tolerances of 1.7, 3.6 and 4.4 ps). The reading with the project's constraints
lay within 0.3 ps of sign-off's. The other sets gave the same within 0.4 ps.
Each set's table of figures is printed by the target, and the logs and results
are in its ``work/readback/``.

``make check-handoff-base`` runs the same check on the base's views as they
stand, and compares with sign-off only if ``CHECK_SIGNOFF`` names the base's
sign-off run. Otherwise it prints a note that the port slack was not
compared.

What was not checked
--------------------

- The SRAM macros have a typical-only timing view, so every figure that
  rests on their timing is an estimate until slow and fast views of the
  macros exist. Sign-off derates the memories by 10% at every corner. The
  read data, given by the memory at a falling ``clk`` edge, has half a
  period to reach its capture register, 6.667 ns at 75 MHz and 5.882 ns at
  85 MHz.
- Inside the SRAMs, LVS treats the kit's macros as black boxes.
- Timing with the block inside a chip: no flat timing of a top was run. The
  views were read back under a one-instance top only.
- Netlist simulation is zero-delay (sign-off's gate-level runs); no run with
  back-annotated delays was made.
- IR drop is static, with the grid fed at the met5 strap ends; dynamic drop
  was not analysed.
- The ``clk`` insertion bound at ss (above) is missed on all four
  databases.
- The timing models are not compared with sign-off interface by interface.
  One reading of the base's ss model by hand (run ``handoff-1``), under a top
  with the SDC's clocks, uncertainty, 5% derates and driving cells and the AHB
  input budgets counted from the hand-off SDC's reference arrival, gave
  +2.585 ns of setup and +0.401 ns of hold on the AHB inputs, within 2 ps of
  sign-off's. Without the derates the top's own clock driver came out 9 to 11
  ps faster, and the reading 13 ps optimistic on setup, so time a top that
  uses the models with the same derates. No tolerance for such a reading was
  derived.
- ``hresetn`` is left out of the interface comparison, since its paths end
  in recovery and removal checks, which sign-off's slack check judges.
