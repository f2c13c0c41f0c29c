Project checks
==============

Sign-off judges timing, layout, the testbench and equivalence. Six short
checks of the project's own cover what it does not: outputs that stay unknown
after reset, the scan chains in shift, the reach of the scan inputs, the
targets of the specification that sign-off does not measure, the mutants of
the RTL that no port shows, and two crossings watched inside the design. Each
prints its progress, ends with a verdict line and exits non-zero on a miss or
when it cannot run. The make include in ``tools/`` gives the simulator's
command to the four simulations through ``SIMULATE``, a command template in
which ``{files}`` and ``{top}`` stand for the file list and the bench.

Reset check
-----------

``scripts/xcheck.py`` runs ``tests/xcheck_tb.sv`` on the RTL or on a netlist,
in four states. A netlist runs with the PDK's functional cell models, which
supply the clock gate, and the SRAM model from ``tb/models``. Every register
starts unknown. Both clocks run at their functional periods with ``hclk``
offset by 3.1 ns, ``scan_en`` and ``scan_mode`` are 0, and the bus and the
symbol port are idle. ``rst_n`` is asserted from power-up across exactly 3
rising edges of ``clk`` and ``hresetn`` across exactly 4 rising edges of
``hclk``, their minimum lengths on the interface page.

Both resets clear their flops as soon as they are asserted, so the outputs are
judged from the first rising edge of their clock on, including the reset
cycles. Each output is sampled at the falling edge before every rising edge of
its clock, for 315 ``clk`` cycles after release, past the 266-cycle latency.
``scan_out`` is sampled at both clocks.

.. list-table::
   :header-rows: 1

   * - Output
     - Must be
   * - ``llr_valid``
     - 0, since no sample is offered
   * - ``llr_frame``
     - known
   * - ``hreadyout``
     - 1 on the idle bus, in reset too
   * - ``hresp``
     - 0 on the idle bus
   * - ``scan_out[7:0]``
     - known

Run it as follows, with ``SIMULATE`` set as the make include sets it::

    scripts/xcheck.py --rtl --out build/checks/xcheck_rtl
    scripts/xcheck.py --netlist build/rsse/synth/rsse.v --out build/checks/xcheck_synth

Scan shift check
----------------

``scripts/scan_check.py`` reads the stitched netlist and traces each chain from
``scan_in[i]`` through the scan input (``SCD``) of each scan flop to
``scan_out[i]``, through buffers and inverters, and finds the clock port of
each chain through the tree and the clock gates. It stops if a chain branches,
loops, ends elsewhere or mixes clocks. It also stops if a flop of
``u_reset_sync`` is on a chain, or if a chain ends on the first stage of a
synchronizer. The first stage is the flop of a synchronizer whose data input
comes from outside it.

The lengths, polarities and clocks go to ``tests/scan_tb.sv``, which holds
``scan_mode`` and ``scan_en`` at 1 and runs both clocks at 40 ns, ``hclk`` 10 ns
behind ``clk``. Each chain is shifted on its own clock with 0011 repeated over
its length and then the complement, so every flop holds 0 and 1 and every
neighbouring pair holds both orders. Each ``scan_out[i]`` must return exactly
the bit that ``scan_in[i]`` got, a chain length later. The pattern runs twice,
once with the resets released and once with both asserted, which test mode
must hold off.

Given a chain description with ``--chains``, the check also holds the traced
chains to it before the shift starts, and stops at the first difference. Each
chain must start and end at the same ports, shift on the same clock, have the
same length and hold the same flops in the same order, with inversions in
the same places. The description is STIL, as the hand-off's ``rsse_scan.stil``
(written by ``flow/handoff_scan.tcl``), and a statement that the check cannot
read fails it. Without a description two flops swapped in a chain go unseen,
because the pattern still comes back after the chain's length. ``make
check-scan`` and ``make signoff`` compare each routed netlist with the
description from its own database. A swap prints a line such as::

    scan: FAIL, chain 5 order differs from the description at flop 7 of 598: u_trellis.near_group[106]$_DFF_P_ in the netlist, u_branch_hypothesis.g_group[0].group_value[0]$_DFF_P_ in the description

Run it as follows::

    scripts/scan_check.py --netlist build/rsse/5_scan_stitch.v --out build/checks/scan
    scripts/scan_check.py --netlist build/rsse/final.v --out build/checks/scan_final \
        --chains build/rsse/handoff/base/rsse_scan.stil

Scan input reach
----------------

``scripts/scan_reach.py`` traces each ``scan_in`` port of a routed netlist
forward through every combinational cell, and stops at registers, clock gates,
macros and output ports. Each port must reach exactly one pin, the ``SCD``
input of a scan flop, the head of its chain. Antenna diodes drive nothing and
are passed over. With the equivalence of the netlist under ``scan_en`` = 0,
in which the scan inputs are free, this is the reason why the functional
mode's setup from the scan inputs is false. ``make scan-reach`` runs it on the
base, and ``make signoff`` on all four databases. It fails when a flop's D pin
also reads a scan input (run ``base-3.1``)::

    scan_reach: FAIL: scan_in[6] reaches \u_stream_control.symbol_count[20]$_DFF_PP0_/SCD (sdfrtp_1), \u_sova1.rival_state[1]$_DFF_P_/D (sdfxtp_1), ...

Scan enable in scan shift
-------------------------

``scripts/scan_enable_paths.tcl`` is a reading, not a pass or fail check. It
times ``scan_en`` as a ``clk`` input with its 10 ns shift budget in place of
its case analysis, at ss with a sign-off run's parasitics, and prints the
worst setup and hold slack to each clock and the number of endpoints below
zero. It fails only when no path from ``scan_en`` is timed at all. Run it as
follows::

    SCAN_ENABLE_DEF=build/rsse/final.def SCAN_ENABLE_PARASITICS=build/rsse/signoff/parasitics \
    SCAN_ENABLE_SDC=constraints/shift.sdc SCAN_ENABLE_OUT=build/checks/scan_enable \
    SCAN_ENABLE_SRAM_LIB=build/rsse/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
        openroad -exit scripts/scan_enable_paths.tcl

Targets outside sign-off
------------------------

``scripts/check_targets.tcl`` runs in OpenROAD on a placed or routed DEF with
the project's LEFs. ``TARGETS_CHECKS`` selects the parts below, all four by
default. A part that is selected and cannot run fails.

.. list-table::
   :header-rows: 1

   * - Part
     - Bound
     - Inputs
   * - ``outline``
     - die aspect 1.60 +- 0.05, wider than high, and the start and placed
       utilization of the floorplan check
     - ``TARGETS_DEF``, ``TARGETS_FLOORPLAN_DEF``
   * - ``clocks``
     - at ss, tt and ff, skew under 2.5% and insertion delay under 25% of the
       clock's period (0.333 and 3.333 ns for ``clk``, 0.5 and 5.0 ns for
       ``hclk``)
     - a layout with a clock tree
   * - ``hold_buffers``
     - hold buffers under 8% of the standard cell area
     - ``TARGETS_START_DEF``, the database before hold repair
   * - ``eco_forecast``
     - hold endpoints plus slow nets at most 900
     - the base database

The utilization is that of ``scripts/check_floorplan.tcl``, which the script
runs and whose two utilization lines it keeps. The skew and insertion bounds
come from the budget of 5% of the period between placed and routed timing.
Half of it goes to skew, and half to the 5% derates, which act on the
insertion delay on both the launch and the capture side. Skew and insertion
are taken over every register and macro clock pin of the clock, with the
derates taken off. With them on, the early and late derates would add 5% of
the insertion to the spread a second time, since the slack that sign-off
judges already holds them. Fill, decap
and tap cells count in no area, and the spare cells (``spare_*``) count in
neither the standard cells nor their area, nor as hold buffers.

A hold buffer is a buffer or delay cell that is absent from the start database
and is named by the hold repair (``hold*``, or ``TARGETS_HOLD_PATTERN``). Other
added buffers are counted and printed apart.

The ECO forecast counts the endpoints whose hold slack at ff is below 0 once
the hold uncertainty is raised from 40 to 60 ps, in the functional mode and,
in a second session started by the script, in the shift mode. An endpoint
short by up to 0.1 ns (about the least delay of a delay cell at ff) counts one
buffer, and one more for each further 0.1 ns, so the count is an upper bound
where a buffer serves several endpoints. Each net with a transition at ss above
the ECO's repair target counts one added or resized cell. The target is 0.88 ns,
the 1.0 ns limit less the ECO's slew margin of 12% (``eco_slew_margin`` in
``flow/settings.tcl``), because the ECO repairs every net above it. The slow
nets are counted with ``scan_en`` and ``scan_mode`` free, as the ECO repairs
them, and again with them held, and the script names the slow nets of the two
straps' buffer trees. The ECO may add, resize or move 3% of the standard
cells, and the forecast is held to about 900, well under that, because cells
moved by legalization count too.

Timing reads ``constraints/func.sdc`` (and ``constraints/shift.sdc`` for the
forecast's second session, or whichever ``TARGETS_MODE`` names), or the 85 MHz
grade's ``func_f85.sdc`` and ``shift_f85.sdc`` with ``TARGETS_SDC_SUFFIX=_f85``.
At a grade the script first compares each clock's period in the SDC with the
grade's design file and fails where they differ or the SDC is missing (seen
failing on a grade SDC set to 13.333 ns and on a suffix with no SDC, run
``plumb-1``). The skew and insertion bounds follow the SDC's period, so at
85 MHz they are 0.294 and 2.941 ns. Timing also reads the ss and ff
cell Liberty and the SRAM's typical Liberty (``TARGETS_SRAM_LIB``, by default
the PDK's). Parasitics are estimated from placement, or read for each corner
from the folder ``TARGETS_PARASITICS`` (``ss_100C_1v60.spef`` and
``ff_n40C_1v95.spef``, as in sign-off's ``parasitics`` folder), which ``make
signoff`` passes.
Clocks are propagated when a tree is found, that is, when no clock port drives
more than 16 clock pins directly. ``TARGETS_CLOCKS`` limits the clock part to
the clocks it names (``clk hclk`` by default). Reports go to ``TARGETS_OUT``
(``build/checks/targets`` by default).

::

    TARGETS_DEF=build/rsse/7_place_detail.def TARGETS_FLOORPLAN_DEF=build/rsse/1_floorplan.def \
    TARGETS_CHECKS="outline eco_forecast" openroad -exit scripts/check_targets.tcl

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads the floorplan DEF and a placed DEF and
holds them to the floorplan and scan targets: the start and placed
utilization, each macro's row, column and orientation, the halos, the
blockages over the outer margins, the column gaps and the channel mouths, the
edge of every signal pin, the routing layers, and the scan chains' count and
their split between the clocks. It also checks that every spare cell is fixed
in place and that every spare flop on ``hclk`` lies within 20 um of the
register bank's flops. CI runs it on the stitched layout
(``make check-floorplan``).

Hand-off read-back
------------------

``flow/handoff_check.tcl`` reads each set of hand-off views back in OpenROAD
and OpenSTA (``make handoff-base``, ``handoff-eco``, ``handoff-r2`` and
``handoff-eco_r2``). It fails when a
view is missing or malformed (the GDS stream and its pin layers, the LEF's
outline, ports and supplies, each Liberty file's ports and clock arcs, the
netlist's ports, each SPEF's nets, each mode's SDC, and the scan chain
description's chains, whose lengths must add up to the scan flops of the
netlist view). It also fails when the worst setup or hold slack of a port
interface (``sym_*``, ``llr_*``, AHB in, AHB out, scan in, scan out), timed
from the netlist, SPEF and hand-off SDC in either mode at ss, tt or ff,
differs from the database's sign-off run by more than the arrival separation
of the two reference registers plus 1 ps, and when sign-off's report or timer
facts are missing, unreadable, of another layout or without an interface. The
Integration notes derive that tolerance (section Hand-off views). In the
functional mode the scan ports' setup is false, so there each reading must
find no setup path from ``scan_in`` or to ``scan_out`` and writes them as
untimed. The check passes an untimed interface only when both readings and
sign-off's facts agree, and a hand-off SDC that lost the false path fails it
(run ``base-3.1``).

Checks on a finished build
--------------------------

The make targets below run one check on the files already in ``build/``, with
no prerequisites, so nothing is rebuilt first. They suit a copy of the build
and a check after ``make signoff``. The targets parts read the routed
``final.def`` with ``1_floorplan.def`` and ``7_place_detail.def``. The timed
parts estimate parasitics from placement unless ``CHECK_PARASITICS`` names the
``parasitics`` folder of a sign-off run, such as
``build/rsse/signoff/parasitics``.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``check-reset``
     - the reset check on the RTL
   * - ``check-scan``
     - the scan shift check on ``final.v``, against
       ``handoff/base/rsse_scan.stil``, which must already be made
   * - ``check-floorplan-built``
     - the floorplan check on ``1_floorplan.def`` and ``5_scan_stitch.def``
   * - ``check-targets-outline``, ``-clocks``, ``-hold_buffers``,
       ``-eco_forecast``
     - one part of the targets check
   * - ``check-handoff-base``
     - the read-back of the base's hand-off views, compared with sign-off
       when ``CHECK_SIGNOFF`` names the base's sign-off run

Mutant survivors
----------------

Sign-off's mutant check draws 30 mutants over all modules and 20 more in the
control logic, and runs every bench run against each. A mutant that no run
catches is a survivor, and you answer it with a better test. Where no input
sequence within the interface page's conditions can show the mutant at a
port, ``make lockstep`` gives the evidence instead. ``scripts/lockstep.py``
builds the RTL twice with every module renamed, applies the change to one
copy, and runs every bench run with the unchanged copy on the ports. Every
output of the changed copy is compared 1 ns after each edge of ``clk`` and
``hclk``. A run passes when the bench passes and no output differs. The
check also counts the samples at which a register or net inside the design
differs between the copies, and fails when a change never showed there,
because such a run tests nothing. It runs on the RTL and on revision 2's
patched copy. Before the survivors, it runs a change that the bench catches
(``start_with_take``) and stops unless an output differs.

Note that the lockstep runs are simulation over the bench's stimuli, not a
proof. A model check of two of the changes did not decide (run
``mutants-1``), so none of them is proved.

The table lists every survivor of the draws with the default seed,
``--seed 2`` and ``--seed 3``, which were the same on both configurations,
with the answer that decides it. The counts before and after are in runs
``mutants-1`` and ``mutants-2``.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Draw
     - Survivor
     - Answer
   * - default
     - ``u_trellis.d_valid`` never reset
     - Lockstep ``d_valid_no_reset``. The flag keeps a 1 from before an
       ``rst_n`` until the first edge inside the reset, which loads the
       survivors' branch metrics once more. They are read only in a step,
       and every step follows a load, so no port shows it.
   * - 2
     - ``'!before_b'`` stuck at 0 in ``u_trellis.second``
     - Killed by case ``sparse_ends`` (``+test=cases``)
   * - 2
     - ``scan_mode`` stuck at 0 in ``hresetn | scan_mode``
     - Killed by test ``scan_hold``
   * - 2
     - the take stuck at 0 in the stream start condition
     - Killed by test ``apply_start``
   * - 2
     - ``u_reorder.rd_sel[0]`` stuck at 1
     - Lockstep ``output_bank0_always_read``. Each output bank is written or
       read in every cycle out of reset, so bank 0 differs only by reads
       during a reset and the cycle after, which no output selects.
   * - 2
     - ``count[5:0] == 6'd0`` stuck at 1 in ``u_traceback``
     - Killed by case ``sparse_ends``
   * - 2
     - ``rd_sel[0]`` stuck at 1 in the decision bank select
     - Lockstep ``decision_bank0_always_read``. Decision bank 0 is also read
       while it is neither written nor read, and that data is never steered
       to a pointer.
   * - 3
     - ``clk`` inverted at the clock gate of ``TAP[7]`` bits 15:8
     - Killed by test ``late_wdata``
   * - 3
     - ``snapshot_request`` inverted in ``snapshot_load``
     - Killed by test ``copy_window`` (``+test=gaps,copy_window``, run
       ``mutants-2``). The copy is loaded until the acknowledge is seen
       rather than at the edge that raises the request, so the counters read
       up to three samples fresher than the least age of the copy window on
       the interface page (Registers). The bench checks both bounds of that
       window on every counter read.
   * - 3
     - ``u_traceback.access_step`` never reset
     - Lockstep ``access_step_no_reset``. The first output bank write after
       a reset goes to slot 1 instead of slot 2, and that slot is written
       again before any pair of a taken sample is read from it.
   * - 3
     - ``'shift_pending && !shift_load'`` stuck at 0
     - Killed by test ``apply_gap``
   * - default, after the crossing repair
     - ``u_stream_control.snapshot_request`` never reset
     - ``make probes``, copy ``snapshot_request_without_reset``: the copy
       monitor sees the copy loaded while the ``hclk`` side still holds its
       acknowledge. No port shows it without delays.
   * - 3
     - ``in_run`` stuck at 1 in the clear of ``u_trellis.tag_valid``
     - Lockstep ``tag_kept_after_stop``. A tag left after a stop only makes a
       tap group load the staged set, which the idle stream has already
       loaded.

Probe runs
----------

Two crossing repairs cannot be seen at the ports in a simulation without
delays: the stream start that waits for an apply written with ``ENABLE``, and
the status copy that ``rst_n`` leaves in hand. ``make probes`` runs
``scripts/probes.py``, which simulates the bench tests ``apply_enable`` and
``reset_copy`` under ``tests/probe_tb.sv``, a top that instantiates the bench
and reads the design inside. Sign-off's bench may not reach inside the
design, so it does not read this top.

.. list-table::
   :header-rows: 1

   * - Probe
     - Fails when
   * - Copy monitor, in every run
     - the ``clk`` side's copy of the counters and ``TAP_SET`` changes while
       the ``hclk`` side's synchronizer or acknowledge is not idle, or the
       ``hclk`` side takes the copy over less than one ``clk`` period after
       it changed, or no take-over was checked
   * - Late request, with ``+request_late``
     - no request was delayed. Each rise of the apply request reaches the
       ``clk`` side's first stage one edge late, as a late resolution would,
       and the bench then expects the copy edge one edge later.

A run passes when the bench passes and no probe fails. Before the three runs
on the RTL, the script takes each repair back in a copy of the RTL and
requires the run beside it to fail there:

.. list-table::
   :header-rows: 1

   * - Copy
     - Run that must fail
   * - ``snapshot_cleared_on_reset``: ``rst_n`` clears the snapshot request
     - ``reset_copy``
   * - ``snapshot_request_without_reset``: the request keeps its value
       through ``rst_n``
     - ``reset_copy``
   * - ``enable_hold_one_cycle``: ``ENABLE`` held one ``hclk`` cycle only
     - ``apply_enable +request_late``
   * - ``enable_without_hold``: ``ENABLE`` passed on at once
     - ``apply_enable +request_late``

It runs in ``make ci``. Run ``repair-tests`` saw every copy fail and the three
runs pass (``runs/repair-3.2.rst``).

Planted faults
--------------

Each check above must catch the mistake that it is there for. The
``[[fault]]`` entries of ``signoff/rsse.toml`` plant one such mistake for each
check in a copy of the project and its build, and sign-off's ``faults`` check
requires the check's make target to pass on the clean copy and to fail on the
faulted one with the given text. The patch and the scripts that damage a built
file are in ``tests/faults/``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Planted
     - Caught by
   * - ``frame_line_reset``
     - the frame flag's delay line without reset (RTL patch)
     - reset check: ``llr_frame is unknown``
   * - ``scan_reset_bypass``
     - one scan flop reset from the synchronizer ahead of the ``scan_mode``
       hold-off, in ``final.v``
     - scan check, in the pass with the resets asserted
   * - ``scan_order_swap``
     - two neighbouring flops of a chain exchanged in ``final.v``, so the
       chain still shifts
     - scan check, against the chain description: ``order differs from the
       description``
   * - ``pin_off_edge``
     - ``hwrite`` moved to the south edge of ``5_scan_stitch.def``
     - floorplan check: ``pins off their edge``
   * - ``outline_aspect``
     - the die of ``final.def`` made taller, to an aspect of 1.3
     - targets, ``outline``
   * - ``hclk_leaf_delay``
     - one ``hclk`` leaf buffer of ``final.def`` made a delay cell
     - targets, ``clocks``, judged on ``hclk``
   * - ``hold_buffer_excess``
     - 4,000 delay cells named ``hold_extra*`` added to ``final.def``
     - targets, ``hold_buffers``
   * - ``eco_forecast_over``
     - every other ``clk`` leaf buffer of ``final.def`` made a delay cell, which
       leaves hold short at ff across neighbouring leaves
     - targets, ``eco_forecast``
   * - ``handoff_missing_view``
     - the typical Liberty view deleted from ``handoff/base``
     - hand-off read-back

The clock fault is judged on ``hclk`` alone, because the ``clk`` tree misses
its insertion bound at ss on the clean build (an open item in
``signoff/pending``). Sign-off copies no run folder of its own into the
copies, so the clock and forecast faults are timed with parasitics estimated
from placement. The three faults that time the layout or read back the views
take about a minute or more each and are planted only at a release
(``signoff run --release``).

Latest figures
--------------

These come from run ``release-3.3``, one ``make signoff`` with the release
bars, with the parasitics of each database's sign-off run for the clock and
forecast parts (``runs/release-3.3.rst``). Timing through the SRAMs
rests on their typical view, so the timing figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Check
     - Database
     - Result
   * - Sign-off
     - the six configurations
     - ``SIGNOFF PASS`` for all six with the release bars, Magic's full rules
       included in the four at 75 MHz
   * - Reset check
     - ``final.v``, ``eco/final.v``, ``r2/final.v``, ``eco_r2/final.v``
     - pass on each: no control output unknown from the first edge in reset
       on, with ``hresetn`` held 4 ``hclk`` cycles
   * - Scan shift
     - the same four netlists
     - pass on each: every chain equal to its database's ``rsse_scan.stil``,
       and every bit back after its chain's length
   * - Scan input reach
     - the same four netlists
     - pass on each: 8 of 8 scan inputs reach one SCD pin only
   * - Outline
     - all four
     - pass: 1,915.0 x 1,205.0 um, aspect 1.589, start utilization 44.52%,
       placed 54.37% (flight 54.41%)
   * - Clock tree, ``clk``
     - all four
     - **fail** at ss on each, with the insertion over its bound of 3.333 ns
       (base 3.576 to 3.853 ns), and over 2.941 ns at the grade on both
       commercial databases. The skew, 0.278 ns on the base, meets both
       bounds. tt and ff pass.
   * - Clock tree, ``hclk``
     - all four
     - pass: base ss 1.439 to 1.530 ns, skew 0.091 ns
   * - Hold buffers
     - all four
     - pass: 4 cells, 33 um2, 0.01% of the cell area
   * - ECO forecast
     - ``final.def``
     - pass: 35 cells against 900 (0 hold endpoints under 60 ps at ff, 35
       nets over 0.88 ns at ss)
   * - Probe runs
     - the RTL
     - pass in CI on commit ``86b4afb``: four copies with a repair taken back
       fail, three runs pass
   * - Hand-off read-back
     - all four sets of views
     - pass, the commercial sets at both grades
   * - Planted faults
     - copies of the project
     - all nine caught in ``rsse``, the three kept for a release among them
