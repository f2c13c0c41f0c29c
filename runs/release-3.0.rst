Release 3.0
===========

Release commit: ``c5afc94``. It was cloned into a new folder beside the
project's other checkouts, with no ``build/`` and an empty ``HOME``, and

::

   make signoff THREADS=8 SIGNOFF_FLAGS=--release

was run once (run ``release-3.0``, 03:48 to 07:35, 3 h 47 min). The four configurations at
75 MHz ran with ``--release``, the release bars and the release-only faults.
The two configurations of the 85 MHz grade ran without it, because a release
run allows no open item and the grade's misses stand in ``signoff/pending``.
They list no fault, release-only or other, so the release bars would add
nothing to them but that rule. All four configurations at 75 MHz gave
SIGNOFF PASS with the release bars, and the ``faults`` check of ``rsse``
caught all nine faults. Both grade configurations gave SIGNOFF OPEN with only
their listed misses, setup at ss and the ``scan_out`` budget. This is
release 3.0: the 75 MHz databases are released again, and the 85 MHz grade is
not met. ``make signoff`` exited with 2, because the project's targets check
fails the ``clk`` insertion at ss on all four databases at 75 MHz and on both
commercial databases at the grade, the listed misses ``clk_insertion_ss`` and
``clk_insertion_ss_f85`` of ``signoff/pending``.

A first start of commit ``69e4702`` was ended by hand in its flow, before
any sign-off had begun, once it was seen that its ``make signoff`` passed
``--release`` to the grade's configurations too, where they could only fail.
Commit ``c5afc94`` gives them the flags without ``--release``.

What changed from 2.1
---------------------

- **Databases:** none. The grade's attempts did not give a base that meets
  every 75 MHz figure of 2.1 (record of the grade attempts), so 2.1's
  databases stand. The flow, back at 2.1's settings, rebuilt them from an
  empty build in this run byte for byte (SHA-256 ``98787a41...``,
  ``62be2458...``, ``f7a6c782...``, ``5c80153b...``, netlist
  ``6377a450...``), as in ``rebuild-3.0-base`` and ``release-2.1b``.
- **RTL, bench, test cases, ECO scripts:** unchanged. The testbench, its
  models, the test cases and the ECO's bench patch are now locked.
- **Constraints:** the ``clk`` period and the crossing and ``rst_n`` bounds
  come from variables that ``constraints/func.sdc`` and ``shift.sdc`` set to
  13.333 ns and ``func_f85.sdc`` and ``shift_f85.sdc`` to 11.764 ns. The
  flow reads the 75 MHz files through ``flow_func_sdc`` and
  ``flow_shift_sdc`` in ``flow/settings.tcl``.
- **Sign-off:** the grade's locked limits and the configurations
  ``signoff/rsse_f85.toml`` and ``rsse_r2_f85.toml`` with their design files
  ``design_f85.json`` and ``eco/rsse_r2_f85.json``.
- **Project checks:** the targets check at the grade compares the period
  with the grade's design file, and the clock targets run at both grades on
  both commercial databases. The hand-off views of both commercial databases
  carry an SDC for each grade, and ``make handoff`` reads them back at both.
- **make signoff:** six sign-offs in the order above the target in the
  Makefile, no more than two before drc at once.
- **Documents:** the grade in the specification, interface page, integration
  notes and review table (R21 to R30).

The grade's attempts
--------------------

All of them are in the record of the grade attempts, with the reading of 2.1's
base at 11.764 ns in ``runs/grade-reading.rst``:

.. list-table::
   :header-rows: 1

   * - Run
     - What it tried
     - Worst setup at ss, 85 MHz
     - Result
   * - ``grade-reading``
     - 2.1's base read at 11.764 ns, split by loop and port
     - -0.816 ns (``scan_in``); trellis -0.670 ns
     - sizes the work
   * - ``grade-1``
     - synthesis and repair against the grade; each ``clk`` chain's ends at
       the flops beside its pins
     - -0.200 ns (``scan_in``, 83.58 MHz); trellis +0.177 ns
     - better than 2.1 in 75 MHz setup, hold and insertion; worse in worst
       slew and flight ECO cells, and 3 npc.2 markers from Magic; not released
   * - ``grade-2``
     - heads of the lane registers without a reset
     - -0.983 ns
     - tree of 13 levels, 4.476 to 4.765 ns
   * - ``grade-3``
     - clock gates at the middle of their registers
     - -0.256 ns
     - tree 4.566 to 4.853 ns

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict in ``release-3.0``
     - Magic, drc check
   * - ``rsse`` (revision 1, commercial), with ``--release``
     - ``SIGNOFF PASS rsse: 32 passed; not applicable: frozen, levels``;
       ``faults`` 9 of 9 caught in 115 s
     - 172 min, no error; drc 10,615 s
   * - ``rsse_eco`` (revision 1, flight), with ``--release``
     - ``SIGNOFF PASS rsse_eco: 31 passed; not applicable: rebuilt, levels, faults``
     - 167 min, no error; drc 10,368 s
   * - ``rsse_r2`` (revision 2, commercial), with ``--release``
     - ``SIGNOFF PASS rsse_r2: 31 passed; not applicable: rebuilt, levels, faults``
     - 178 min, no error; drc 11,056 s
   * - ``rsse_eco_r2`` (revision 2, flight), with ``--release``
     - ``SIGNOFF PASS rsse_eco_r2: 31 passed; not applicable: rebuilt, levels, faults``
     - 177 min, no error; drc 11,002 s
   * - ``rsse_f85`` (revision 1, commercial, 85 MHz)
     - ``SIGNOFF OPEN rsse_f85 (not signed off): 30 passed; open: slack; not applicable: frozen, levels, faults``
     - not run (the GDS of ``rsse``); drc 836 s
   * - ``rsse_r2_f85`` (revision 2, commercial, 85 MHz)
     - ``SIGNOFF OPEN rsse_r2_f85 (not signed off): 30 passed; open: slack; not applicable: rebuilt, levels, faults``
     - not run (the GDS of ``rsse_r2``); drc 783 s

``lock`` and ``record`` passed in all six, the grade's runs now against the
rows that ``grade-f85-21`` and ``grade-r2-f85-21`` wrote into
``runs/signoff.csv``. The KLayout deck and the density deck left no marker on
any of them. The two open items of each grade run are the pending rows::

   fail setup/func/ss_100C_1v60: -0.81597 ns (at least 0), scan_in[3] to u_trellis.near_group[38]$_DFF_P_/SCD; 195 of 9279 endpoints miss
   fail output_setup/func/ss_100C_1v60: -0.68611 ns (at least 0), u_trellis.g_lane[1].u_acs.decision[1]$_DFF_PP0_/Q to scan_out[2]; 6 of 56 endpoints miss

The nine faults of ``rsse`` were each caught by the check that they plant
into, as at 2.1 (``llr_frame is unknown``, ``order differs from the
description``, ``scan: FAIL chain``, ``pins off their edge: hwrite``,
``FAIL: 4022 hold buffers``, ``FAIL: die``, ``FAIL: hclk at ss``,
``rsse_tt_025C_1v80.lib: 0 bytes``, ``FAIL: ECO forecast``).

The project's checks in ``release-3.0``, with the lines that pass on every
database left out (die, utilization, ``hclk``, ``clk`` at tt and ff)::

   == checks of the base
   xcheck: PASS, no control output unknown from the first edge in reset on
   scan: PASS, every chain returns its pattern after its length
   targets: FAIL: clk at ss: insertion 3.885 to 4.177 ns (limit 3.333), skew 0.292 ns (limit 0.333)
   targets: pass: 22 hold buffers (hold*, not in 7_place_detail.def), 121 um2, 0.03 % of cell area (limit 8 %)
   targets: pass: ECO forecast 87 cells (4 hold buffers for 4 endpoints, 83 slow nets), budget 900 (3 % of cells is 1290)
   == clock targets of the base at the 85 MHz grade
   targets: pass: clk period 11.764 ns in constraints/func_f85.sdc, 11.764 ns in design_f85.json, so skew under 0.294 ns and insertion under 2.941 ns
   targets: FAIL: clk at ss: insertion 3.885 to 4.177 ns (limit 2.941), skew 0.292 ns (limit 0.294)
   == checks of the flight ECO
   xcheck: PASS ...   scan: PASS ...
   targets: FAIL: clk at ss: insertion 3.885 to 4.181 ns (limit 3.333), skew 0.295 ns (limit 0.333)
   targets: pass: 26 hold buffers (hold*, not in 7_place_detail.def), 136 um2, 0.03 % of cell area (limit 8 %)
   == checks of revision 2, commercial
   xcheck: PASS ...   scan: PASS ...
   targets: FAIL: clk at ss: insertion 3.896 to 4.191 ns (limit 3.333), skew 0.295 ns (limit 0.333)
   == clock targets of revision 2, commercial, at the 85 MHz grade
   targets: FAIL: clk at ss: insertion 3.896 to 4.191 ns (limit 2.941), skew 0.295 ns (limit 0.294)
   == checks of revision 2, flight
   xcheck: PASS ...   scan: PASS ...
   targets: FAIL: clk at ss: insertion 3.891 to 4.201 ns (limit 3.333), skew 0.310 ns (limit 0.333)
   == hand-off views
   Hand-off build/rsse/handoff/base at the 75 MHz constraints, clk 13.333 ns (75.0 MHz) in rsse_func.sdc: every check passed
   Hand-off build/rsse/handoff/base at the _f85 constraints, clk 11.764 ns (85.0 MHz) in rsse_func_f85.sdc: every check passed
   Hand-off build/rsse/handoff/eco at the 75 MHz constraints, clk 13.333 ns (75.0 MHz) in rsse_func.sdc: every check passed
   Hand-off build/rsse/handoff/r2 at the 75 MHz constraints, clk 13.333 ns (75.0 MHz) in rsse_func.sdc: every check passed
   Hand-off build/rsse/handoff/r2 at the _f85 constraints, clk 11.764 ns (85.0 MHz) in rsse_func_f85.sdc: every check passed
   Hand-off build/rsse/handoff/eco_r2 at the 75 MHz constraints, clk 13.333 ns (75.0 MHz) in rsse_func.sdc: every check passed

The six-run order ran as planned. The flow, the flight ECO, revision 2 of
both steppings and the four sets of hand-off views took 11 minutes of the
clean build. Revision 2's pair started 21 minutes after revision 1's, the
grade run of revision 1 from 04:40 to 04:56 and that of revision 2 from
04:56 to 05:10, each beside the four Magic runs. The machine's memory,
sampled every 30 s, peaked at 39.8 GB used of 47 GB, at 04:59, with revision
2's grade run beside the four Magic runs in their flat part (37.3 GB in
``release-2.1b``, with four Magic runs alone). Neither grade run had to wait
for free memory, since at least 15 GB was free when each was due.

Figures
-------

Sign-off's slack in ns from ``release-3.0``. The sign-offs at 75 MHz give
the figures of ``release-2.1b`` to the picosecond, and those at the grade the
figures of ``grade-f85-21`` and ``grade-r2-f85-21``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rev. 1 commercial
     - Rev. 1 flight
     - Rev. 2 commercial
     - Rev. 2 flight
   * - func setup ss / tt / ff, 75 MHz
     - +0.753 / +1.815 / +2.237
     - +0.319 / +1.599 / +2.110
     - +0.749 / +1.813 / +2.236
     - +0.312 / +1.595 / +2.108
   * - func setup ss / tt / ff, 85 MHz
     - -0.816 / +0.246 / +0.668
     -
     - -0.820 / +0.244 / +0.667
     -
   * - shift setup ss, 75 / 85 MHz
     - +11.160 / +9.591
     - +11.160
     - +10.297 / +8.729
     - +10.278
   * - hold ss / tt / ff, both modes
     - +0.102 / +0.039 / +0.019
     - +0.222 / +0.092 / +0.034
     - +0.104 / +0.040 / +0.019
     - +0.225 / +0.094 / +0.034
   * - worst slew at ss (limit)
     - 0.979 ns (1.5)
     - 0.900 ns (1.0)
     - 0.979 ns (1.5)
     - 0.900 ns (1.0)
   * - IR drop VDD, power at 75 MHz
     - 0.384%, 109.17 mW
     - 0.384%, 109.22 mW
     - 0.384%, 109.20 mW
     - 0.385%, 109.25 mW
   * - IR drop VDD, power at 85 MHz
     - 0.434%, 123.56 mW
     -
     - 0.434%, 123.58 mW
     -
   * - ECO cells (budget)
     - forecast 87 (900)
     - 185: 92 added, 81 resized, 12 moved (1,290)
     - metal only, 29 spares
     - metal only

Setup split into register-to-register and port paths at ss, from
``scripts/slack_split.tcl`` and ``scripts/slack_split.py`` on each DEF of
this build with the parasitics that each sign-off of ``release-3.0``
extracted (run ``split-3.0``; the flight databases with
``constraints/eco_func.sdc``). The worst path is the first column's port or
loop. For each database and grade::

   SPLIT_DEF=build/rsse/final.def SPLIT_SPEF=build/rsse/signoff_f85/parasitics/ss_100C_1v60.spef \
   SPLIT_SDC=constraints/func_f85.sdc SPLIT_SRAM_LIB=build/rsse/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
   SPLIT_OUT=base_f85.json openroad -exit scripts/slack_split.tcl
   python3 scripts/slack_split.py base_f85.json

.. list-table::
   :header-rows: 1

   * - Database, grade
     - Register to register
     - Port paths
   * - Rev. 1 commercial, 75 MHz
     - +0.899 (path metric), tail +0.905
     - +0.753 (``scan_in``), ``scan_out`` +0.883, ``haddr`` +3.840, ``sym_valid`` +4.870, ``llr_data`` +5.390
   * - Rev. 1 commercial, 85 MHz
     - -0.670 (path metric), tail -0.664
     - -0.816 (``scan_in``), ``scan_out`` -0.686, ``sym_valid`` +3.301, ``llr_data`` +3.821
   * - Rev. 1 flight, 75 MHz
     - +0.535 (path metric), tail +0.911
     - +0.319 (``scan_in``), ``scan_out`` +0.897, ``llr_data`` +5.388
   * - Rev. 2 commercial, 75 MHz
     - +0.897 (path metric), tail +0.905
     - +0.749 (``scan_in``), ``scan_out`` +0.877, ``haddr`` +3.025, ``llr_data`` +5.387
   * - Rev. 2 commercial, 85 MHz
     - -0.672 (path metric), tail -0.664
     - -0.820 (``scan_in``), ``scan_out`` -0.692, ``haddr`` +3.025, ``llr_data`` +3.818
   * - Rev. 2 flight, 75 MHz
     - +0.551 (path metric), tail +0.911
     - +0.312 (``scan_in``), ``scan_out`` +0.884, ``llr_data`` +5.379

Each split figure at ss equals sign-off's worst for that group, where
sign-off gives one (``scan_out`` on revision 2 at the grade: -0.692 ns in
both).

Synthesis: 36,811 cells, 343,483 um2 (37,127 cells on revision 2's patched
copy). Die 1,905.3 x 1,202.2 um, 2,290,653 um2, against 2,310,000 um2; start
utilization 45.01%. The highest ``clk`` frequency at which every path of the
commercial base passes is 1000 / (11.764 + 0.816) = 79.49 MHz.

What stays open
---------------

- The 85 MHz grade: setup at ss and the ``scan_out`` output budget on both
  commercial databases, and the ``clk`` insertion and skew at the grade's
  bounds (``signoff/pending``). The best frequency on the released base is
  79.49 MHz. The rebuilt base of attempt ``grade-1`` came to 83.58 MHz but
  was not released (R30).
- The ``clk`` insertion at ss at 75 MHz on all four databases
  (``clk_insertion_ss``), as at 2.1.
- Carried from 2.1 and unchanged, since the testbench is locked through this
  release: the five mutants answered by lockstep runs and not by a port
  test, the ``STATUS.TAP_SET`` copy window, the restart distance at three
  positions, a reset inside the tap copy window, the STIL read only by the
  project's own readers, and the SRAM paths and power, which rest on a
  typical-only view and are estimates.
- Magic's full rules were not run in the grade configurations, which read
  the GDS that the 75 MHz runs checked.
