Design review
=============

Before any design work, concrete cases were worked through the plan against the
requirements: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Cases S1 to S5 came from a second pass over the plan, B1 and B2
from the closure of the base layout, which changed the clock gating of the
branch hypothesis register, and E1 and E2 from the flight ECO. F1 to F10 came from reading the
releases. R11 to R20 come from the review of the metal-only change of
revision 2. R13, R15, R16 and R20 are answered by the revision-1 base with
spare cells, the others by revision 2 itself. R21 to R30 come from the review of
the 85 MHz speed grade. F11 to F15 come from reading release 3.0, and R31 to
R39 from the review of the plan change that followed it. C1 to C5 come from the review of the repair of two
crossings, the stream start against a pending apply and the status copy under ``rst_n``. Every finding below held for the plan or the layout
as it stood, and the specification, RTL or flow carries the fix. The last
column names the test or run that covers the case, and says so where that is
still open.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A toggle apply handshake, after a completed apply, sees a reset of
       ``hresetn`` alone as a new request and copies the just-reset taps into
       the stream. A ``clk``-only reset leaves the ``hclk`` side waiting.
     - Serious
     - Four-phase level handshake. Tap registers, ``SHIFT`` and the staged
       copy have no reset. An ``hclk``-only reset cancels an apply not yet
       taken, a ``clk``-only reset keeps the tap set and completes a pending
       request.
     - Bench runs ``reset_clk``, ``reset_ahb`` and ``reset_both``, each with
       a reset in every phase of an apply and the taps in use checked by a
       bit-exact stream
   * - R2
     - A two-stage synchronizer on ``hresetn`` drops the first AHB transfer
       after reset while answering OKAY.
     - Serious
     - ``hresetn`` is used directly as the AHB system reset. A transfer in the
       first cycle after its release is served.
     - Bench run ``first_cycle`` (a write and reads in that cycle)
   * - R3
     - A ``sym_valid`` gap stepped as a zero sample shifts every survivor's
       history against the channel.
     - Serious
     - A gap holds the trellis through clock gates and writes a null word, so
       the latency stays constant.
     - Bench runs ``gaps`` and ``gap_hazards``, bit-exact with latency
       checked on every sample
   * - R4
     - Shifting a 0 into the reset synchronizer's last stage clears its
       domain in mid-shift.
     - Serious
     - ``scan_mode`` holds every internal reset inactive, the synchronizer
       stays off the chains, and no chain ends on a synchronizer's first
       stage.
     - Scan shift simulation of every chain (``make scan-check``), with the
       reset synchronizer checked off every chain
   * - R5
     - An SRAM clock pin tied low fails the constrained check, and the top
       edge pins ``clk1`` and ``addr1[0]`` sit on the core edge.
     - Serious
     - ``clk1`` on the ``clk`` tree with ``csb1`` high, and a routing margin
       under a placement blockage at each macro row's outer edge.
     - Early sign-off on the placed database, then routing (open until
       routing)
   * - R6
     - A one-step tail sum needs about 14.3 ns with OCV against 12.45 ns.
     - Serious
     - Two-step tail: carry-save vectors one step ahead, resolved by the
       successor.
     - Placed timing at ss, and the bench bit-exact against the model's
       direct tail computation
   * - R7
     - A base closed exactly to its own limits leaves more ECO work than the
       3% budget allows.
     - Serious
     - The ECO's work is forecast from the base database and base slew
       margins are set to keep it under about 900 cells.
     - ECO forecast on the routed base at the base freeze (run
       ``signoff-6``): 17 cells of the 900, and the ECO itself changed 184
       (run ``eco-3``)
   * - R8
     - The SRAM address and mask pins carry a 0.04 ns transition limit that
       no cell meets.
     - Minor
     - The pins are listed as macro pins held to the SDC limit, and repair
       runs against a copy of the view without that limit.
     - Sign-off electrical check
   * - R9
     - The outline left out the halos, giving 54.7% utilization.
     - Minor
     - The core is sized from the measured cell area, macros, halos and kept
       gaps.
     - Floorplan check script in CI
   * - R10
     - A merge pointer one cycle late asks a bank for a write and a read in
       one cycle.
     - Minor
     - The first merge read and the first output read come exactly one cycle
       after the last write, and an RTL assertion checks every bank in every
       bench run.
     - Assertion in ``rsse_traceback``, every bench run
   * - S1
     - After a gap the lookahead branch metrics belong to the wrong sample,
       or the step waits and misses its slot.
     - Serious
     - Each lane keeps the tail of its selected survivor. In the cycle before
       a step that follows a gap, every lane reloads its branch metrics from
       its own history, that tail and the new sample, without a select.
     - Bench run ``gap_hazards`` (case ``gap_before``), trellis unit bench
   * - S2
     - A symbol before a long gap leaves with magnitude 31 because the
       competitor tracers age on null words, or because a pass has no
       competitor at all.
     - Serious
     - Competitors age only on steps, and each pass is seeded with the
       second-best end state and its metric difference.
     - Bench run ``gap_hazards`` (case ``gap_before``), trellis unit bench
   * - S3
     - A tap change mixes old and new taps in one sample's metric, because
       the tail is built over three steps.
     - Serious
     - Each tap group is loaded when it first serves sample *m* + 3, so that
       sample is the first with the new set.
     - Bench run ``apply`` (cases ``apply_frame`` and ``apply_once``),
       trellis unit bench
   * - S4
     - ``CTRL.SHIFT`` and ``ENABLE`` have no defined crossing, and a
       multi-bit change can be seen torn.
     - Serious
     - ``SHIFT`` travels with the taps through the apply handshake, from a
       register without reset. ``ENABLE`` is reset by ``hresetn`` and crosses
       by a synchronizer, so an ``hclk``-only reset stops the stream.
     - Bench runs ``apply`` (``SHIFT`` change) and ``reset_ahb``
   * - S5
     - The result of a ``TAP`` write during a pending apply is open, and one
       reading hangs the bus.
     - Serious
     - The write gets the two-cycle ERROR response and the tap keeps its
       value. No wait state is ever inserted for the handshake.
     - Bench run ``ahb``
   * - B1
     - The base was repaired to the flight stepping's figures (hold to 100 ps,
       slew to 0.98 ns), so the flight ECO had nothing to do and the
       commercial part carried its buffers.
     - Serious
     - Hold is repaired to the constraints' 40 ps plus the 30 ps by which
       sign-off's extraction read the fast corner worse than the repair, with
       the router's own padding of narrowly met endpoints left out. The slew
       margin is set from the ECO forecast.
     - Run record Base closure (forecast, before and after), whole sign-off
       of the base
   * - B2
     - One clock gate drove the 1,408 hypothesis flops spread over the lane
       region, so the ``clk`` tree ran 13 levels deep and reached its sinks
       4.35 to 4.57 ns after the pin at ss.
     - Serious
     - One gate for each lane's share of the entries, and leaf clusters sized
       from the leaf slew target. The bench, equivalence and coverage ran
       again on the new RTL.
     - Clock tree study (three attempts). The insertion bound is still
       missed and stands in the pending list.
   * - E1
     - Both modes hold ``scan_en`` constant, so the ECO's timer neither
       repaired nor counted the transition on the scan enable's buffer tree,
       which sign-off checks in both modes: five pins read 1.003 ns at ss
       against the flight's 1.0 ns.
     - Serious
     - The ECO frees ``scan_en`` and ``scan_mode`` for its slew repair and
       its count of pins over the limit, as the base flow does for its
       repairs.
     - Runs ``signoff-eco-1`` (failed), ``eco-3`` and the whole sign-off of
       the flight database
   * - E2
     - The plan expected the flight's 60 ps of hold to fall on the short
       history-exchange paths of the survivor lanes. On the routed base these
       paths keep 0.197 ns of hold at ff with 60 ps, since each crosses an
       AND-OR selection of two cells after a 0.25 ns clock-to-output, and no
       endpoint of either mode is short of 60 ps.
     - Minor
     - None needed: the ECO's hold round runs and finds nothing to fix. It was
       exercised on a scratch constraint with 0.22 ns of hold uncertainty on
       an earlier base.
     - Hold probe on the base (run record Flight ECO), ECO forecast at the
       base freeze
   * - F1
     - The ``clk`` pin stood where the pin region put it, at the east end of
       the west part of the north edge, although the ungated sinks centre at
       x = 1,441 um; the insertion at ss stayed 0.17 ns over its bound.
     - Serious
     - The entry was chosen by query on the placed database (``make
       clock-entry``): over the first column gap the longest way to a sink
       falls from 2,729 to 2,188 um. Built and routed, that entry was 0.77 to
       1.03 ns worse, because the port's ``buf_2`` drives 460 um of trunk
       before the first buffer can sit. The pin stays at x = 277 um and the
       bound stays open with its best figure.
     - Clock tree study, fourth attempt (``cts-a4`` to ``cts-a4r``)
   * - F2
     - The ECO forecast was thought to miss the scan enable's buffer tree,
       because it reads the functional mode with the test straps held.
     - Minor
     - The forecast counts slow nets with the straps free and with them
       held, against the ECO's repair target of 0.88 ns, and names those of
       the straps' trees. On the release-1.0 base it sees 16 such nets among
       76, and the same with the straps held, since OpenROAD's timer checks
       transition on constant nets as sign-off does. The difference was the
       ECO's own timer, which does not, and its extraction.
     - ECO forecast on the release-1.0 base (``forecast-1.0``) and at the
       base freeze of release 1.1
   * - F3
     - No check that the project wrote had been seen to fail on a bad input
       in a recorded run.
     - Serious
     - Each own check has a ``[[fault]]`` entry in ``signoff/rsse.toml`` with
       the mistake it is there to catch (``doc/checks.rst``).
     - Sign-off's faults check in the release runs of release 1.1
   * - F6
     - The hand-off had no scan chain description, and the scan check traced
       the chains from the netlist, so two flops swapped in a chain passed
       unseen.
     - Serious
     - Each routed database writes ``rsse_scan.stil`` (ports, shift clock,
       length and flop order of every chain) into its hand-off views, and the
       scan check compares the netlist's chains with it.
     - Fault ``scan_order_swap`` in sign-off's faults check, and the scan
       check of all four databases in ``release-2.0``
   * - F7
     - A stop within two windows of the last sample primed that window's
       traceback from state 0, so the last pair left as I +1, Q +31 whatever
       its sample said, and the interface page said only that such samples
       leave normally.
     - Serious
     - The trellis keeps the window-end order of the last running step while
       the stream is stopped, so every pair of a sample taken before a stop is
       that of the stream continued with empty slots. The specification and
       the interface page give the rule and the least restart distance, and
       the model computes both.
     - Bench run ``stop`` on the RTL and in run ``format`` on the patched
       copy, bit for bit (runs ``stop-1`` and ``stop-2``); the RTL without the
       fix fails at ``stop_0`` pair 228
   * - F8
     - Twelve mutants of three draws survived the bench, among them
       ``u_trellis.d_valid`` never reset and the take stuck at 0 in the stream
       start condition.
     - Minor
     - Six are killed by a new case and four new tests. Five reach no port in
       a lockstep run of every bench run beside the changed copy. The
       snapshot load inverted is killed by test ``copy_window``, against the
       copy window that the interface page now states.
     - Runs ``mutants-1`` and ``mutants-2``, and ``make lockstep``
   * - F9
     - The read-back of the hand-off views gave the AHB input setup at ss
       126 to 150 ps below ``make port-slack``, with no known cause, so an
       integrator could not tell which figure to use.
     - Serious
     - The hand-off SPEF had come from the router's own extractor, with 7.7%
       more wire capacitance at ss than sign-off's, so the views were
       pessimistic. They are now extracted as sign-off extracts, and ``make
       handoff`` compares every port interface at every corner with the
       database's sign-off run. ``make port-slack`` now reads the parasitics
       before its constraints and sorts both clock groups.
     - Run ``handoff-1``, and the check seen failing on an edited SDC and on
       damaged sign-off facts in its run record
   * - F10
     - The GDS carried metal fill on met3 to met5 that no density rule had
       read, and only the KLayout deck ran.
     - Minor
     - Sign-off's density deck and Magic's full rules are turned on in all
       four configurations. Neither finds a marker, and the layers stay under
       the deck's maximum density, so the fill is unchanged. Magic reported
       an unknown layer, the placement blockages that the GDS merge had
       streamed onto 14/0, which the merge now leaves out.
     - Run ``decks-1``, the GDS merge's layer check seen failing on the
       old merge (``gds-blk``), and the whole sign-offs of ``release-2.1``
       and ``release-2.1b`` on the new merge (no marker; Magic 150 to 177
       minutes)
   * - R11
     - With ``LLR_SM`` reset by ``hresetn``, a reset one cycle after an
       apply at once clears the field while the ``clk`` side still copies
       the set, and a read-modify-write after ``hresetn`` alone switches the
       format in mid-stream.
     - Serious
     - ``LLR_SM`` has no reset, like ``SHIFT``. It is unknown until written
       and keeps its value through ``hresetn``.
     - Revision-2 bench run ``reset_ahb`` (``hresetn`` alone at 32 points of
       an apply that changes the format, then a tap update by
       read-modify-write of ``CTRL`` with the format kept), bit-exact
   * - R12
     - Copying the fan-in cones of the changed ``hrdata`` bits needs about
       200 gates over 1.5 mm, and cutting the old cones breaks ``hrdata``,
       ``hreadyout`` and ``hresp``.
     - Serious
     - The patch is the difference at the changed registers' D pins on
       existing nets: XOR at ``llr_data`` bits 4:1 and 10:7, AND-OR terms and
       muxes on the existing read selects, a recirculating mux2 at each new
       flop. Old gates stay connected.
     - Sign-off ``equiv`` against the patched synthesis and ``rtl`` against
       the patched RTL on both revision-2 databases, and the cell list by
       kind in the revision-2 run record
   * - R13
     - Eight XOR functions sit in front of ``llr_data``, where the east
       clusters held four, and XORs taken from 250 to 750 um away break the
       slew and load limits. The new ``LLR_SM`` copy drives about 1.6 mm from
       the west region.
     - Serious
     - The clusters beside ``llr_data`` and beside the output banks' capture
       flops carry two ``xor2`` and two ``xnor2`` each, eight in all. Every
       cluster has a ``buf_4`` for repeaters, and a cluster stands beside the
       tap copy.
     - Spare clusters in run ``spares-2``. The revision-2 timing report of
       each stepping lists every changed net's slew and load at ss and fails
       on a net over the stepping's limit (``make r2``, ``make eco-r2``, run
       ``release-2.0``), and sign-off's electrical check holds every net
   * - R14
     - A detailed route of the whole database moves neighbouring wires and
       clock trunks, and the flight ECO stage strips fill and adds diodes, so
       the frozen masks fail and flight hold at ff moves.
     - Serious
     - The changed nets are routed in a scratch session from the DEF with
       every other net held as special wires, on met1 to met3, and spliced
       into the patched DEF. Fill is taken out and put back only around the
       new wires, and antennas are cured by bridges, repeaters and spare
       diodes.
     - Sign-off ``frozen`` with ``base_layers``, the clock tree, ports, pins,
       pin order, outline, met4, via3 and met5 on both revision-2 databases,
       the project's metal comparison (``metal_patch.pass``), and hold at ff
       in both modes
   * - R15
     - A ``dont_touch`` spare flop stops the clock tree builder (ODB-0370), so
       no base with spares can be built.
     - Serious
     - Only spare gates, diodes, tie cells and tie nets are ``dont_touch``.
       Spare flops are sinks of their domain's tree, locked in place and held
       out of repair by name only while a repair runs. Every stage stops if a
       spare is not locked or a spare flop is still held.
     - Base with spares built to GDS and signed off, with its flight ECO
       (run ``spares-2``)
   * - R16
     - The spare quantity contradicted itself: a cluster per 250 um of every
       row would be about 1,100 clusters.
     - Minor
     - About 30 clusters, 1.2% of the cells. A 250 um grid leaves only 12
       points on this floorplan's rows, so the grid is 160 um: 28 grid
       clusters and five at queried registers.
     - ``reports/spares.rpt`` of run ``spares-2``
   * - R17
     - The revision-2 configurations would read the frozen RTL, and the new
       crossing would have no listed scheme.
     - Minor
     - ``eco/rsse_r2.json`` names the patched copy that ``make r2-source``
       builds, and both revision-2 configurations list ``u_regbank.llr_sm``
       to ``u_tap_set.staged_llr_sm`` as a qualified crossing with the taps.
     - Sign-off ``design``, ``bench`` and ``crossings`` of ``rsse_r2`` and
       ``rsse_eco_r2``
   * - R18
     - The taps copy on a gated clock and ``LLR_SM`` through a multiplexer,
       so a ``rst_n`` assertion inside the copy edge's window can take one
       and not the other.
     - Minor
     - The interface states the outcome of each reset before, after and
       inside the copy edge's window.
     - Revision-2 bench run ``reset_clk`` asserts ``rst_n`` in the cycle of
       the take and after the copy edge. An assertion inside the window is
       not simulated.
   * - R19
     - "Stream stopped and last LLR out" gave firmware no wait to count.
     - Minor
     - Firmware waits at least 266 ``clk`` cycles after ``STREAM_ACTIVE``
       falls before it changes the format.
     - Revision-2 bench run ``format`` (stopped changes in both directions
       with ``AT_FRAME`` 0 and 1, and an apply while the last pairs leave)
   * - R20
     - Whether spares count in the flight ECO's 3% budget was open.
     - Minor
     - They do not count among the base's standard cells, and the ECO may
       not add, remove, resize or move one; it stops if it does. The budget
       is 3% of the 42,883 other standard cells, 1,286.
     - ECO stage report and sign-off goal of run ``spares-2``
   * - R21
     - The slack that the grade was planned from is a scan port path
       (``scan_in`` +0.753 ns at 75 MHz). At 11.764 ns it reads -0.816 ns,
       and no trellis change reaches it.
     - Serious
     - The reading splits register-to-register from port paths, and each
       ``clk`` chain starts and ends at the flops nearest its own pins. The
       scan budget stays at 10 ns.
     - Runs ``grade-reading`` (trellis -0.670 ns, ``scan_in`` -0.816 ns) and
       ``grade-1`` (trellis +0.177 ns, ``scan_in`` -0.200 ns). That base was
       not released (R30), so the misses of 2.1's base at the grade stay open
       in the pending list (run ``grade-f85-21``).
   * - R22
     - A denser trellis region takes the flight ECO's room, and shorter
       exchange nets cut their hold margin at ff with 60 ps.
     - Serious
     - The lane padding stays. No region was changed, because the trellis
       passed at the grade without one. The rebuilt base was read for
       global-route overflow, the ECO forecast and exchange-path hold at ff
       with the flight uncertainty.
     - Run ``grade-1``: 79 gcell edges over the adjusted capacity, all with
       free tracks, and 0 router violations; forecast 158 cells of 900;
       exchange-path hold at ff with 60 ps +0.070 ns (tail loop), against
       +0.069 ns at 2.1; flight ECO 381 of 1,370 cells
   * - R23
     - Including both limits files sets values twice, and a 13.333 ns period
       read first would bind. The SDC wrote 13.333 ns into the bounds.
     - Serious
     - Each grade configuration includes only the grade's limits. The SDC
       takes the clk period, the crossing bound and the ``rst_n`` bound from
       variables that ``func.sdc``, ``shift.sdc``, ``func_f85.sdc`` and
       ``shift_f85.sdc`` set.
     - ``make validate`` of all six configurations, and the constraints as
       read in each grade sign-off (``period_ns=11.764`` in run ``grade-1``)
   * - R24
     - The project's clock bounds scale with the period, so the grade's are
       0.294 and 2.941 ns.
     - Serious
     - The targets check runs with each grade's SDC on both commercial
       databases.
     - Runs ``grade-f85-21``, ``grade-r2-f85-21`` and ``release-3.0`` on 2.1's databases:
       insertion 3.885 to 4.191 ns at ss against 2.941 ns, skew 0.292 and
       0.295 ns against 0.294 ns, listed as pending (3.300 to 3.568 ns and
       0.268 ns on the base of ``grade-1``)
   * - R25
     - Synthesis for speed can break the 45% rule or the die bound.
     - Serious
     - The outline follows the 45% rule, and synthesized area and die are
       given at each synthesis.
     - Run ``grade-1``: 351,605 um2 of cells, 2.4% over 2.1 and a little over
       the 2% aimed at; die 2,308,563 um2 against 2,310,000 um2. No area was
       recovered elsewhere.
   * - R26
     - The interface page gave the copy window at 75 MHz only.
     - Minor
     - The window, reset window and waits are given at each grade.
     - Interface specification
   * - R27
     - The memory read capture has 5.882 ns at the grade, on a typical-only
       view.
     - Minor
     - Its figures are marked as estimates from that view.
     - Run ``grade-1`` (+3.088 ns, estimate)
   * - R28
     - Four sign-offs side by side reached the machine's memory.
     - Minor
     - No more than two sign-offs run their checks before drc at once.
     - ``make signoff`` orders the six runs so. Run ``release-3.0`` ran
       them whole in 3 h 47 min, with at most 39.8 GB of 47 GB in use, when
       revision 2's grade run stood beside the four Magic runs
   * - R29
     - Revision 2 at the grade needs its own design file.
     - Minor
     - ``design_f85.json`` and ``eco/rsse_r2_f85.json`` carry the bench runs
       of their 75 MHz files at 11.764 ns.
     - Run ``bench-f85`` (85.005 Msym/s, 266 cycles)
   * - R30
     - The fallback did not name its base.
     - Minor
     - The rebuilt base is released only if it meets every 75 MHz target at
       least as well as 2.1, otherwise 2.1's databases stand.
     - Record of the grade attempts: the rebuilt base is better in setup,
       hold and clk insertion, and worse in worst slew (0.998 against 0.979
       ns) and flight ECO cells (381 against 185)
   * - F11
     - The scan ports kept their 10 ns budget in the functional mode, where
       ``scan_en`` is 0 and no scan flop selects its scan input; on the base of
       ``grade-1`` ``scan_in[6]`` missed the grade by 0.200 ns on a path that
       carries nothing.
     - Serious
     - The locked limits budget the scan ports in scan shift only. In the
       functional mode the SDC keeps their delays and hold checks and declares
       their setup false. ``scripts/scan_reach.py`` shows each ``scan_in``
       reaching one SCD pin, and the equivalence under ``scan_en`` = 0 shows
       that the scan inputs change no register.
     - Runs ``base-3.1`` and ``release-3.1``: 8 of 8 scan inputs reach one
       SCD pin on all four databases; both grade configurations SIGNOFF PASS
       with the release bars, setup at ss +0.235 and +0.234 ns
   * - F12
     - The release rule compared figures, not targets, and kept a better
       base out for 19 ps of worst slew under a 1.5 ns limit.
     - Serious
     - The rule of R32 below.
     - Record of run ``release-3.1``: every bar met, the rebuilt base
       replaces 2.1's
   * - F13
     - Magic's npc.2 markers on the rebuilt base had no cause.
     - Serious
     - Each marker lies where an ``and2_0`` abuts a cell whose npc rises
       above the common band, leaving a 0.16 um notch. ``and2_0`` is kept out
       of synthesis and every repair; ``conb_1``, the only other such cell,
       keeps its padding.
     - Run ``release-3.1``: Magic's full rules find no error on any of the
       four GDS
   * - F14
     - The ``clk`` tree fell into 11 or 13 to 14 levels after small upstream
       changes, padded to the branches behind the hypothesis gates.
     - Serious
     - The hypothesis gates group their entries by the lane that reloads them,
       so each gate's registers lie within about 450 x 380 um, and the tap set
       is fenced in the west region, so that its staged copy stays together.
     - Run ``base-3.1``: 11 levels, 3.621 to 3.865 ns at ss, skew 0.243 ns;
       insertion still listed
   * - F15
     - ``scan_en`` is timed in no mode.
     - Minor
     - Read in scan shift first (R33). Its ``hclk`` endpoints miss the
       crossing bound by 5.6 and 7.2 ns, so it stays held, and the finding
       stays open.
     - Run ``base-3.1``, ``scripts/scan_enable_paths.tcl``
   * - R31
     - A looser tree target would raise measured skew over both bounds.
     - Serious
     - The builder's 0.15 ns target stays; the depth is attacked at the
       spread of the gated registers (F14).
     - Run ``base-3.1``: skew 0.243 ns at ss, under 0.294 and 0.333 ns
   * - R32
     - The rule of F12 could admit a worse base.
     - Serious
     - A rebuilt base replaces 2.1's only when the four 75 MHz configurations
       pass with the release bars, the project's target scripts pass apart
       from the listed insertion, each listed miss is no worse than 2.1's,
       skew meets its bound, setup at the grade is no worse, Magic is clean,
       the flight ECO stays within half its budget and hold buffers under 8%.
     - Record of run ``release-3.1``: the comparison table, every bar met
   * - R33
     - Timing ``scan_en`` in shift meets the ``clk`` to ``hclk`` crossing
       bound, not the shift period.
     - Serious
     - Its paths were read under both shift SDCs before any change (F15).
     - Run ``base-3.1``
   * - R34
     - The release's base must be a new attempt, read before adoption.
     - Serious
     - Five attempts were built; the adopted one was read for its slack
       split at both grades, tree, ECO forecast and exchange hold at ff with
       60 ps.
     - Record of the release 3.1 base
   * - R35
     - The 2% growth is a guide; the die bound and the 45% rule are the bars.
     - Minor
     - Synthesis builds for area beside the clock: 352,572 um2 of cells,
       2.6% over 2.1, and 2,301,931 um2 of die at 45.03%.
     - Run ``base-3.1``
   * - R36
     - The project's copies of the limits must be replaced by the locked ones.
     - Minor
     - Done in the first commit of the release.
     - Check ``lock`` in CI
   * - R37
     - The pending rows described 2.1's base.
     - Minor
     - Rewritten for the new base; the grade's slack rows removed.
     - ``signoff/pending``, run ``release-3.1``
   * - R38
     - The npc.2 fix must hold in the flight ECO too.
     - Minor
     - ``and2_0`` is kept out of the ECO's repairs, and its legalization
       pads ``conb_1``.
     - Run ``release-3.1``: Magic clean on both flight databases; the ECO
       changed 117 cells of 1,369
   * - R39
     - Timing ``scan_en`` in shift adds hold checks at ff from a 0 ns minimum
       delay.
     - Minor
     - ``scan_en`` stays held (F15), so no check is added.
     - Run ``base-3.1``, read at ss only: its ``clk`` endpoints would hold
       +1.082 ns there
   * - C1
     - ``ENABLE`` and ``APPLY`` in one ``CTRL`` write after a long stop: the
       two synchronizers resolve on the same edge, the stream starts one edge
       before the take is armed, and samples *m* to *m* + 2 of the first
       window use the old taps and ``SHIFT``. With ``APPLY`` one transfer
       before ``ENABLE``, a late resolution does the same.
     - Serious
     - ``ENABLE`` is passed to the ``clk`` side only once a request raised
       with it or before it has been up for three ``hclk`` cycles, so the
       request is always seen first and taken with the stream stopped.
     - Bench test ``apply_enable`` (bit for bit, first sample at *c* + 8),
       and its probe run with the request resolved one edge late
   * - C2
     - ``rst_n`` alone while the ``hclk`` side is taking over the status
       copy: the reset cleared the request, the copy was loaded again at the
       next edge, and the take-over could read a mix of old counts and zeros.
     - Serious
     - ``rst_n`` sets the snapshot request without a load, so the copy in
       hand stays until the handshake has run out. After ``hresetn`` the
       ``hclk`` side answers a request that it has not seen low without
       taking the copy, which was never loaded at power-up.
     - Probe run of bench test ``reset_copy``: no copy change while the
       ``hclk`` side is busy, no take-over within a ``clk`` period of one
   * - C3
     - A ``hresetn`` of 2 ``hclk`` cycles lets the acknowledge of an apply
       taken before it reach the ``hclk`` side after the release, when both
       crossings take about 11 ns or more at 75 MHz. It cancels a request
       written in the first cycle after the release, and ``ENABLE`` then
       passes after one cycle, so the stream starts with the old set.
     - Serious
     - The minimum length of ``hresetn`` is 4 ``hclk`` cycles. The stale
       acknowledge reaches the ``hclk`` side at most 66.7 ns after the
       assertion at 75 MHz, and the first edge that samples it after a
       release of at least 80 ns comes later.
     - By reasoning and by a scratch simulation with crossing delays up to
       the bound; the bench holds ``hresetn`` for 4 cycles
   * - C4
     - The copy edge after the ``APPLY`` write is the third ``clk`` edge
       after the first one that follows the write only when the crossing has
       no delay; with the delay it comes up to two edges later.
     - Minor
     - The interface page gives that edge as the earliest, and the first
       sample at *c* + 8 from the real copy edge.
     - Interface page, Resets
   * - C5
     - The hold on ``ENABLE`` was argued with 40 ns for the request's
       crossing, which counts a metastable edge twice. The request is held by
       its first stage within 26.7 ns at 75 MHz and 23.5 ns at 85 MHz.
     - Minor
     - The three cycles stay, with 33.3 and 36.5 ns of margin, and the
       implementation page gives the corrected figures.
     - Implementation page, Crossings and resets
