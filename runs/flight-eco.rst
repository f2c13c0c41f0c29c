Flight ECO
==========

The flight stepping needs 60 ps of hold uncertainty on ``clk`` and ``hclk``
and a 1.0 ns transition limit on every net. ``make eco`` (``flow/eco.tcl``)
makes it from the routed base of the base freeze, with the constraints
``constraints/eco_func.sdc`` and ``constraints/eco_shift.sdc``, and
``signoff/rsse_eco.toml`` signs the result off. This record covers the runs
on the frozen base (``final.def`` as in ``signoff-6`` and ``signoff-7``).
Earlier trials of the stage on the base of commit ``43d0bbe`` are not
repeated here; one of them, with a scratch constraint of 0.22 ns of hold
uncertainty that is not committed, is the only run in which the hold round
had endpoints to fix (192 in each mode, fixed with 397 buffers).

Runs
----

``eco-1`` (commit ``d1757e2``) stopped without a database: slew repair with a
5% margin left a new buffer's input at 1.01 ns once routed and 1.03 ns with the
metal fill. The margin became 12%, which covers that 8% gap.

``eco-2`` (same commit, 12%) passed the stage: 151 cells changed. The whole
sign-off ``signoff-eco-1`` then failed ``electrical``: five pins of the scan
enable's buffer tree (``rebuffer10040/Y`` and the four buffers it drives)
read 1.003 ns at ss in both modes. Both modes hold ``scan_en`` constant, so
the stage's timer neither repaired nor counted these nets, while sign-off
checks every net. OpenROAD's timer, given the stage's own ss extraction,
read the same pin at 1.006 ns, so the miss was the constant and not the
parasitics (design review E1).

``eco-3`` (commit ``d191ea4``) frees ``scan_en`` and ``scan_mode`` for the
slew repair and the count. It found 146 pins over 1.0 ns on the base (29 with
the scan enable held) and left none. ``quick-eco-1`` (slack and electrical)
and the whole sign-off ``signoff-eco-2`` passed.

Stage report of ``eco-3`` (``build/rsse/eco/reports/eco.rpt``)::

   base_cells    43164 standard cells, fill, tap, decap and diode cells left out
   budget        1294 cells, 3% of the base
   cells_added   100
   cells_resized 74
   cells_moved   10
   cells_removed 0
   changed       184 of 1294 (added + resized + moved)
   diodes        0
   nets_torn     149
   route_violations 0
   antenna_nets  0
   hold_area     89 um2 of 410790 um2 of cells (0.02%), 0 um2 added by the ECO
   timing by step (setup and hold slack in ns, failing hold endpoints in brackets, pins over their slew limit)
     base    ss setup +0.318 hold +0.294 (0)  ff setup +2.024 hold +0.045 (0)  ss_shift setup +11.366 hold +0.294 (0)  ff_shift setup +12.761 hold +0.045 (0)  slew 146
     slew    ss setup +0.216 hold +0.308 (0)  ff setup +1.985 hold +0.048 (0)  ss_shift setup +11.375 hold +0.308 (0)  ff_shift setup +12.762 hold +0.048 (0)  slew 0
     hold    ss setup +0.216 hold +0.308 (0)  ff setup +1.984 hold +0.048 (0)  ss_shift setup +11.375 hold +0.308 (0)  ff_shift setup +12.762 hold +0.048 (0)  slew 0
     routed  ss setup +0.216 hold +0.308 (0)  ff setup +1.984 hold +0.048 (0)  ss_shift setup +11.375 hold +0.308 (0)  ff_shift setup +12.762 hold +0.048 (0)  slew 0
     final   ss setup +0.194 hold +0.296 (0)  ff setup +1.981 hold +0.046 (0)  ss_shift setup +11.366 hold +0.297 (0)  ff_shift setup +12.761 hold +0.046 (0)  slew 0

The stage's worst setup at ss is a port path (``scan_out[2]`` in the
functional mode), which this session reads up to 0.4 ns below sign-off
(see ``doc/implementation.rst``); sign-off reads setup at ss +0.414 ns.

Hold
----

At 60 ps no endpoint of either mode fails hold at ff, before or after the
ECO, so the hold round ran and changed nothing, and the ECO added no hold
buffer. The plan expected the hold fixes on the short history-exchange paths
of the survivor lanes. A probe of the 56 history registers'
inputs at ff with 60 ps, with sign-off's parasitics, read +0.197 ns on the
base (``signoff-6`` parasitics) and +0.196 ns on the ECO database
(``signoff-eco-2``): each path is a 0.25 ns clock-to-output and an AND-OR
selection of two cells (design review E2). The worst hold in sign-off lies on
input ports. The probe, run with ``openroad -exit`` and
``PROBE_DEF``, ``PROBE_SRAM_LIB``, ``PROBE_SDC`` (``constraints/eco_func.sdc``)
and ``PROBE_SPEF`` (the ff SPEF of the run) set, was::

   source flow/settings.tcl
   read_lef $tech_lef
   read_lef $cell_lef
   read_lef $sram_lef
   read_def $::env(PROBE_DEF)
   read_liberty $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
   read_liberty $::env(PROBE_SRAM_LIB)
   set ::clock_tree_built 1
   read_sdc $::env(PROBE_SDC)
   set_propagated_clock [all_clocks]
   read_spef $::env(PROBE_SPEF)
   set ends [get_pins -hierarchical u_trellis.g_lane*.u_survivor.history*/D]
   report_checks -path_delay min -to $ends -group_path_count 2 -endpoint_path_count 1

Lane setup paths
----------------

Worst setup paths through the lane region at ss, func mode, as the stage
reads them (``lane_setup_before.rpt`` and ``lane_setup_after.rpt``)::

   before  slack  depth                               after  slack  depth
   scan_out[2] from u_acs.decision[5]  0.318  10              0.193  11
   near_group[110] -> g_group[2].group_value[307]   0.385  24  0.382  24
   near_group[90]  -> g_group[3].group_value[153]   0.406  25  0.406  25
   near_group[110] -> g_group[2].group_value[219]   0.408  24  0.391  24
   near_group[100] -> g_group[2].group_value[98]    0.418  24  0.418  24

The register paths in the lanes moved by at most 17 ps. The port path
``scan_out[2]`` lost 0.125 ns in the stage's reading, where slew repair
buffered the scan output; sign-off's setup at ss stayed at +0.414 ns.

Before and after
----------------

Before is the base of the base freeze (``signoff-7``, commit ``d191ea4``),
after is the flight database (``signoff-eco-2``, same commit). Both are whole
sign-off runs; the base is judged against its own limits (40 ps, 1.5 ns), the
ECO database against the flight's (60 ps, 1.0 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Flight ECO
   * - Hold at ff, func and shift (ns)
     - +0.068, +0.068 (40 ps)
     - +0.049, +0.049 (60 ps)
   * - Hold at ss and tt, both modes (ns)
     - +0.330, +0.137
     - +0.308, +0.117
   * - Worst slew (ns, ss)
     - 1.222, ``u_dbank2.u_sram/addr0[5]`` (limit 1.5)
     - 0.975, ``u_dbank1.u_sram/addr0[2]`` (limit 1.0)
   * - Setup, func, ss / tt / ff (ns)
     - +0.413 / +1.629 / +2.096
     - +0.414 / +1.580 / +2.058
   * - Setup, shift, ss / tt / ff (ns)
     - +11.398 / +12.410 / +12.764
     - +11.398 / +12.410 / +12.764
   * - Cells added, resized, moved
     - 
     - 100, 74, 10: 184 of 1,294 (3% of 43,164)
   * - Hold buffers, area share
     - 20, 89 um2, 0.02%
     - 20, 89 um2, 0.02% (none added)
   * - Cell area (um2)
     - 410,410
     - 410,950
   * - DRC, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0
   * - IR drop, VDD / VSS
     - 0.362% / 0.363% at 106.7 mW
     - 0.362% / 0.362% at 106.7 mW
   * - ``clk`` insertion at ss (ns)
     - 3.245 to 3.503, skew 0.258
     - 3.240 to 3.489, skew 0.249

Sign-off lines::

   SIGNOFF PASS rsse: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS rsse_eco: 30 passed; not applicable: rebuilt, levels, faults, record

In ``signoff-eco-2`` the frozen check kept ports, pins, pin order, outline,
clock tree and logic (0 changes each), and the goal ``eco_changed_cells`` read
184 (at most 1,294). Both runs wrote their figures to ``runs/signoff.csv``
(``--record``). The project's scripts on the ECO database passed the reset
check and the scan check (eight chains), and the targets check passed the
hold-buffer share and the outline; its ``clk`` insertion at ss misses the
project's bound as on the base (``signoff/pending``).

What failed or went unchecked
-----------------------------

- ``signoff-eco-1`` failed ``electrical`` (above) and ``record`` (no row for
  ``rsse_eco`` yet); both are fixed.
- The hold round has had nothing to do on this base; its path through
  ``repair_timing -hold`` and the delay-cell mending was exercised only on the
  scratch run of the earlier base.
- Paths through the SRAMs rest on their typical-only view with a derate.
- Density rules were not checked (sign-off's density deck is off).
