# Kinabalu-RSSE

Kinabalu-RSSE is the soft-output reduced-state sequence estimator of a
satellite downlink modem. It takes one faster-than-Nyquist QPSK sample per
cycle from the prefilter, runs a four-state trellis whose survivors cancel the
channel's tail from their own decision histories, and delivers two 6-bit LLRs
per cycle to the LDPC decoder at 75 Msym/s, with a constant latency of 266
cycles. The commercial stepping is also offered at an 85 MHz speed grade
(85 Msym/s) from the same database, which is not met yet. Firmware sets the channel taps through a 32-bit AHB-Lite slave.
Revision 2 adds a choice of LLR format (two's complement or sign and
magnitude) in `CTRL.LLR_SM`, made in metal only from spare cells. The block
is one flat level, `rsse`, on sky130hd with six SRAM macros, so there is no
hierarchy and no flat-timing step.

![Routed layout](doc/images/layout.png)

## Status

Release 3.0 stands at commit `c5afc94` (run `release-3.0`, record
`runs/release-3.0.rst`). It keeps release 2.1's four databases, which the
flow rebuilds byte for byte, and adds the 85 MHz grade of the commercial
stepping. At 75 MHz all four databases are signed off by the sign-off
command with the release bars, with the `clk` insertion target of the
project's own missed. At 85 MHz the grade is **not met**: both commercial
databases give SIGNOFF OPEN, with setup at ss as the only open item.

| Database | 75 MHz | 85 MHz |
|---|---|---|
| Revision 1, commercial | `SIGNOFF PASS rsse` with the release bars (`release-3.0`) | `SIGNOFF OPEN rsse_f85`, open: setup at ss, -0.816 ns (`release-3.0`) |
| Revision 1, flight | `SIGNOFF PASS rsse_eco` with the release bars (`release-3.0`) | not sold |
| Revision 2, commercial | `SIGNOFF PASS rsse_r2` with the release bars (`release-3.0`) | `SIGNOFF OPEN rsse_r2_f85`, open: setup at ss, -0.820 ns (`release-3.0`) |
| Revision 2, flight | `SIGNOFF PASS rsse_eco_r2` with the release bars (`release-3.0`) | not sold |

At 85 MHz every check of the sign-off command passes on both commercial
databases except setup at ss: 195 endpoints in the trellis and at the scan
inputs, and six scan outputs, miss (`runs/grade-signoff.rst`). The highest
`clk` frequency at which every path passes is 79.49 MHz. Three attempts
rebuilt the base for the grade (`runs/grade-attempts.rst`). Synthesized for
11.764 ns, the trellis passed (+0.177 ns) and the grade came within 0.200 ns,
at the scan inputs, whose 10 ns budget in the functional mode leaves no
window between setup at ss and hold at ff under the OCV share of the `clk`
insertion. That base was better than 2.1 in setup (+1.369 against +0.753 ns
at 75 MHz), hold and `clk` insertion, but worse in worst slew (0.998 against
0.979 ns) and in flight ECO cells (381 against 185), and Magic's full rules
found 3 npc.2 spacing markers on it (`grade-1-signoff`), so by the release rule
that a new base must meet every 75 MHz figure of 2.1 at least as well, 2.1's
databases stand. `signoff/pending` lists the grade's misses with their
figures.

| Judged by | Revision 1, commercial | Revision 1, flight | Revision 2, commercial | Revision 2, flight |
|---|---|---|---|---|
| Sign-off command with the release bars (`release-3.0`) | `SIGNOFF PASS rsse`, 32 passed | `SIGNOFF PASS rsse_eco`, 31 passed | `SIGNOFF PASS rsse_r2`, 31 passed | `SIGNOFF PASS rsse_eco_r2`, 31 passed |
| Sign-off command at 85 MHz (`release-3.0`) | `SIGNOFF OPEN rsse_f85`, 30 passed | | `SIGNOFF OPEN rsse_r2_f85`, 30 passed | |
| drc: KLayout deck, density deck | no marker in either | no marker | no marker | no marker |
| drc: Magic's full rules (`release-3.0`) | no error, 172 min | no error, 167 min | no error, 178 min | no error, 177 min |
| Faults planted by sign-off in the project's own checks | all 9 caught | none listed | none listed | none listed |
| Frozen against its start | | ports, pins, outline, clock tree, logic | base layers, clock tree, ports, pins, outline, met4, via3, met5 | the same |
| Reset check, scan check against the scan description | pass | pass | pass | pass |
| Outline, utilization, hold buffers | met | met | met | met |
| ECO forecast | 87 cells of 900 | | | |
| Hand-off views, read back and compared with sign-off (`release-3.0`) | pass at 75 and 85 MHz | pass | pass at 75 and 85 MHz | pass |
| `clk` insertion at ss, bound 3.333 ns (2.941 ns at 85 MHz) | **missed**: 3.885 to 4.177 ns | **missed**: 3.885 to 4.181 ns | **missed**: 3.896 to 4.191 ns | **missed**: 3.891 to 4.201 ns |

The databases are those of release 2.1: the flow, back at 2.1's settings,
rebuilds them byte for byte (runs `rebuild-3.0-base` and `release-3.0`). All
four pass the sign-off command with the release bars at 75 MHz. The project counts a
database signed off only when, in addition, every target of its own is met,
and the `clk` insertion at ss is not, after four attempts
(`runs/clock-tree-study.rst`). It stands in `signoff/pending`, and the block
is therefore **not signed off**. `make signoff` exits with an error for that
target alone, at both grades.

Release 3.0 adds the grade's configurations, constraints, targets and
hand-off views to 2.1 (review rows R21 to R30). It changes no RTL, test or
database. `make signoff` now runs six sign-offs in one
overlapped order, and in `release-3.0` it took 3 h 47 min with at most
39.8 GB of memory in use.



Release 2.1 (commit `02cc6b6`, run `release-2.1b`) answers four findings on release 2.0 (review rows F7 to F10 in
`doc/design_review.rst`):

- A stream stop is now specified pair by pair, with the least restart
  distance. The RTL changed for it: a stop within two windows of the last
  sample had primed the traceback and given that sample a sign it did not
  support (`runs/stop-1.rst`, `runs/stop-2.rst`).
- Every surviving mutant of three draws is answered: seven are killed by
  new tests, five reach no port in lockstep runs (`runs/mutants-1.rst`,
  `runs/mutants-2.rst`).
- The hand-off SPEF is extracted as sign-off extracts it, and `make handoff`
  compares every port interface with sign-off (`runs/handoff-1.rst`).
- Sign-off's density deck and Magic's full rules are on in all four
  configurations (`runs/decks-1.rst`).

Because the RTL changed, the four databases were built again (run
`rebuild-2.1`, `runs/rebuild-2.1.rst`); `release-2.1b` made them byte for
byte the same. A first candidate, commit `19cf577` (run `release-2.1`), failed
the faults check of `rsse`, because `make signoff` then built the hand-off
views after the sign-offs; commit `6a0b98d` builds them first.

Release 2.0 stands at commit `ffee985` with the databases from before the
stop fix: all four passed the sign-off command with the release bars in a
clean-checkout run (`runs/release-2.0.rst`), with the `clk` insertion at ss
missed. Release 1.1 stands at commit `40db04e` (`runs/release-1.1.rst`) and
release 1.0 at commit `79be97c` (`runs/release-1.0.rst`), both without spare
cells and with the same layouts.

## Steppings and revisions

| Database | Margins | Made by | Sign-off |
|---|---|---|---|
| Revision 1, commercial (base) | 40 ps hold uncertainty, 1.5 ns transition | `make gds`: `build/rsse/final.*` | `signoff/rsse.toml` |
| Revision 1, flight | 60 ps hold uncertainty, 1.0 ns transition | `make eco`: `build/rsse/eco/final.*`, an ECO on the routed base | `signoff/rsse_eco.toml` |
| Revision 2, commercial | as revision 1, commercial | `make r2`: `build/rsse/r2/final.*`, metal only on the base | `signoff/rsse_r2.toml` |
| Revision 2, flight | as revision 1, flight | `make eco-r2`: `build/rsse/eco_r2/final.*`, metal only on the flight database | `signoff/rsse_eco_r2.toml` |
| Revision 1, commercial, 85 MHz grade | as revision 1, commercial, with `clk` at 11.764 ns | the revision-1 commercial database | `signoff/rsse_f85.toml` |
| Revision 2, commercial, 85 MHz grade | as revision 2, commercial, with `clk` at 11.764 ns | the revision-2 commercial database | `signoff/rsse_r2_f85.toml` |

`doc/integration.rst` gives the views of each, the clock insertion per corner,
resets, scan, the masks that revision 2 changes and what was not checked.

## Spare cells

| Figure | Value |
|---|---|
| Clusters | 33 (28 on a 160 um grid, 5 beside the register bank, the tap copy, `llr_data` and the output banks' read-out) |
| Cells | 598: per cluster two `sdfrtp_1` flops, two each of `nand2`, `nor2`, `inv`, `mux2` and `diode_2`, one each of `xor2`, `xnor2`, `a21oi`, `o21ai`, `buf_4` and `conb_1`; two more `xor2` and `xnor2` in each of the two clusters at the output |
| Area | 5,031 um2, 1.2% of the standard cell area |
| Share of the standard cells | 598 against 43,033 others (1.39%) |
| Utilization of the free rows, routed base | 56.1% with the spares, 55.4% without |
| Used by revision 2 | 29 of 598 (`runs/rebuild-2.1.rst`) |

The synthesized count (36,811 cells) is the function's alone. Spares count
neither among the base's standard cells nor in the flight ECO's 3% budget, and
the ECO stops if it would add, remove, resize or move one.

## Targets and results

Figures at 75 MHz and 85 MHz come from the whole sign-offs and the
project's checks of run `release-3.0` (clean clone of the release commit
`c5afc94`, `runs/release-3.0.rst`), unless the source column says otherwise.
Its databases are byte for byte those of `release-2.1b` (commit `02cc6b6`,
`runs/release-2.1.rst`), `rebuild-2.1` and `rebuild-3.0-base`, and its slack
figures equal theirs and those of `grade-f85-21` and `grade-r2-f85-21`
(`runs/grade-signoff.rst`). The grade is judged by its own limits
(`signoff/rsse_f85.limits.toml`) and the project's targets with the grade's
SDC. Runs are listed in
`runs/runs.csv`, with a record of each that decided something.

| Target | Limit | Rev. 1 commercial | Rev. 1 flight | Rev. 2 commercial | Rev. 2 flight | Rev. 1 commercial, 85 MHz | Rev. 2 commercial, 85 MHz | Source |
|---|---|---|---|---|---|---|---|---|
| Setup, func, ss / tt / ff | 13.333 ns, slack at least 0 | +0.753 / +1.815 / +2.237 ns | +0.319 / +1.599 / +2.110 ns | +0.749 / +1.813 / +2.236 ns | +0.312 / +1.595 / +2.108 ns | -0.816 / +0.246 / +0.668 ns at 11.764 ns: **missed** | -0.820 / +0.244 / +0.667 ns: **missed** | sign-off |
| Setup, shift, ss / tt / ff | 40 ns | +11.160 / +12.225 / +12.673 ns | +11.160 / +12.226 / +12.674 ns | +10.297 / +11.869 / +12.461 ns | +10.278 / +11.863 / +12.456 ns | +9.591 / +10.656 / +11.104 ns | +8.729 / +10.300 / +10.892 ns | sign-off |
| Hold, both modes, ss / tt / ff | at least 0 with 40 ps (commercial), 60 ps (flight) | +0.102 / +0.039 / +0.019 ns | +0.222 / +0.092 / +0.034 ns | +0.104 / +0.040 / +0.019 ns | +0.225 / +0.094 / +0.034 ns | +0.102 / +0.039 / +0.019 ns | +0.104 / +0.040 / +0.019 ns | sign-off |
| Worst transition (ss) | 1.5 ns commercial, 1.0 ns flight; clocks 1.0 ns | 0.979 ns (SRAM address pin) | 0.900 ns (SRAM address pin) | 0.979 ns | 0.900 ns | 0.979 ns | 0.979 ns | sign-off electrical |
| Revision 2's new nets at ss, worst slew with its load | 1.5 ns, 1.0 ns | | | 0.592 ns (0.135 pF, the `LLR_SM` copy) | 0.658 ns (0.149 pF) |  |  | revision-2 timing report |
| Revision 2's changed existing nets at ss | 1.5 ns, 1.0 ns | | | 0.822 ns (0.054 pF) | 0.841 ns (0.055 pF) |  |  | revision-2 timing report |
| Clock transition (tt) | 150 ps | 115.8 ps | 115.7 ps | 116.0 ps | 115.9 ps | as at 75 MHz | as at 75 MHz | sign-off clocks |
| ECO changes | at most 3% of 43,033 base cells, spares left out (1,290) | | 92 added, 81 resized, 12 moved: 185 | | none: metal only |  |  | ECO report, sign-off goal and frozen |
| Spares used | | | | 29 of 598 | 29 of 598 |  |  | `runs/rebuild-2.1.rst` |
| Frozen against the start | | ports, pins, pin order, outline, clock tree, logic: 0 changes | | base layers, clock tree, ports, pins, pin order, outline, met4, via3, met5: 0 changes; 56 nets changed | the same |  |  | sign-off frozen |
| Equivalence | | netlist equal to synthesis (4,508 registers) | the same | equal to the patched synthesis (4,510 registers) | the same | as at 75 MHz | as at 75 MHz | sign-off equiv and rtl |
| Hold buffers | under 8% of cell area | 22, 121 um2, 0.03% | 26, 136 um2, 0.03% | 22, 0.03% | 26, 0.03% | as at 75 MHz | as at 75 MHz | targets check |
| ECO forecast at the base freeze | under 900 cells | 87 cells (4 hold endpoints, 83 slow nets) | | | |  |  | targets check |
| Port budgets | `sym_*` 5.3 ns in, `llr_*` 6.0 ns out, AHB 10 ns | met | met | met | met | `scan_in` -0.816 ns, `scan_out` -0.686 ns: **missed**; others met | the same | sign-off |
| Latency | at most 290 cycles, constant | 266 | 266 | 266 | 266 | 266 | 266 | sign-off bench and gate-level runs |
| Throughput | 75 Msym/s | 75.002 Msym/s | 75.002 Msym/s | 75.002 Msym/s | 75.002 Msym/s | 85.005 Msym/s (at least 85) | 85.005 Msym/s | sign-off bench |
| LLR stream | bit-exact with the reference model | every case, stops included, RTL and netlists | every case | both formats, patched RTL and both netlists | both formats | as at 75 MHz | as at 75 MHz | sign-off bench and gatesim |
| Cells | about 37,000 (ceiling 74,000) | 36,811 synthesized; 43,033 placed standard cells and 598 spares | 43,125 and 598 spares | 37,127 synthesized (patched copy); placed as revision 1 | placed as revision 1 flight | as at 75 MHz | as at 75 MHz | sign-off, targets check |
| Outline | at most 2,310,000 um2, about 1.6:1 | die 1,905.3 x 1,202.2 um (2,290,652 um2), 1.585 | same | same | same | as at 75 MHz | as at 75 MHz | sign-off, targets check |
| Utilization | 45% at start | 45.01% at start, 56.07% placed | 56.13% | 56.07% | 56.13% | as at 75 MHz | as at 75 MHz | targets check |
| `clk` insertion at ss | under 3.333 ns, skew under 0.333 ns | 3.885 to 4.177 ns: **missed**; skew 0.292 ns | 3.885 to 4.181 ns: **missed**; 0.295 ns | 3.896 to 4.191 ns: **missed**; 0.295 ns | 3.891 to 4.201 ns: **missed**; 0.310 ns | 3.885 to 4.177 ns against 2.941 ns: **missed**; skew 0.292 ns (0.294) | 3.896 to 4.191 ns: **missed**; skew 0.295 ns: **missed** | targets check |
| IR drop | 3% per rail | 0.384% (6.90 mV) at 109.2 mW | 0.384% at 109.2 mW | 0.384% at 109.2 mW | 0.385% at 109.3 mW | 0.434% at 123.56 mW (6.8 mW per SRAM) | 0.434% at 123.58 mW | sign-off |
| DRC (KLayout deck, density deck), LVS, antennas | clean | 0, 0, clean, 0 | 0, 0, clean, 0 | 0, 0, clean, 0 | 0, 0, clean, 0 | 0, 0, clean, 0 | 0, 0, clean, 0 | sign-off |
| DRC, Magic's full rules | clean | 0 (166 min) | 0 (174 min) | 0 (168 min) | 0 (177 min) | the same GDS as at 75 MHz | the same GDS | sign-off |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 30 of 30, 19 of 20 | same | 100%, 100% (patched RTL); 30 of 30, 20 of 20 | same | as at 75 MHz | as at 75 MHz | sign-off |
| Hand-off views | built, read back and within tolerance of sign-off | every check passed | every check passed | every check passed | every check passed | as at 75 MHz | as at 75 MHz | `make handoff` |

The synthesized count stays well under the specification's ceiling of 74,000
and within 1% of the planned 37,000. Timing through the SRAMs rests on their
typical-only view with a 10% derate, and the SRAM power on their Liberty, so
those figures are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, implementation, integration notes, design review, checks |
| `rtl/` | SystemVerilog, one module per file; top `rtl/rsse.sv` |
| `tb/` | self-checking top-level testbench and simulation models |
| `eco/` | revision 2 as patches to `rtl/` and `tb/`, and the design file of the patched copy |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | generated test cases, unit benches, benches of the project's checks, planted faults |
| `constraints/` | SDC by mode (`func`, `shift`) and stepping |
| `flow/` | layout flow in Tcl, one file per stage, the flight ECO and the revision-2 metal patch |
| `tools/` | every command line of the synthesis, layout, simulation and equivalence tools, with their versions (see `tools/README.rst`) |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The build needs the tools listed in `tools/README.rst`, the sky130A PDK in
`$PDK_ROOT`, `$FLOW_HOME` for the sky130hd platform files, and the installed
`signoff` command, which is the project's sign-off. `build/` holds every
result and can be a link to a cache folder. A stage reruns only when the
content of its inputs changes.

| Command | Does |
|---|---|
| `make ci` | the test command: model checks, `signoff validate` of the six configurations (both grades), sign-off's function checks (bench, coverage, mutants) on the RTL and on revision 2's patched copy, the flow through scan stitching with equivalence, early sign-off and the floorplan check, and the scan shift check |
| `make signoff` | rebuilds the four databases to GDS and their hand-off views, and runs six whole sign-offs: the four at 75 MHz with Magic (`signoff/rsse.toml`, `rsse_eco.toml`, `rsse_r2.toml`, `rsse_eco_r2.toml`), two pairs side by side, then the two commercial databases at the 85 MHz grade without Magic (`rsse_f85.toml`, `rsse_r2_f85.toml`), one at a time beside the four drc runs (the order and its memory are given above the target in the Makefile; `SIGNOFF_FLAGS=--release` makes the four at 75 MHz release runs, as in `release-2.1b`, while the two at the grade run without it, since a release run allows no open item and the grade's misses stand in `signoff/pending`). Then it runs the reset check, the scan check and the targets on each database, the clock targets of both commercial databases at the grade as well, and reads back the hand-off views of all four, the commercial ones at both grades, comparing them with the matching sign-off run |
| `make route`, `make gds` | the revision-1 base through detailed routing, and its GDS |
| `make eco`, `make eco-image` | the flight database, an ECO on the routed base, and the picture of its changed cells (see `doc/implementation.rst`) |
| `make r2-source`, `make r2-synth` | revision 2's sources (the RTL and bench with the patches of `eco/` applied, in `build/rsse/r2/source/`) and their synthesis with the base's settings |
| `make r2`, `make eco-r2` | revision 2 of each stepping, in metal only from the spares of its revision-1 database, with the comparison of the masks and timing before and after (see `runs/revision-2.rst`) |
| `make bench-r2` | sign-off's function checks on revision 2's patched copy |
| `make handoff` | the hand-off views of the four databases (GDS, abstract LEF, Liberty and SPEF at ss, tt and ff, netlist, SDC of each mode, scan chain description), read back in the chip-level timer, with each port interface's slack compared with the database's sign-off run. The commercial views also carry the SDC of each mode at the 85 MHz grade (`rsse_func_f85.sdc`, `rsse_shift_f85.sdc`) and are read back at that grade against `build/rsse/signoff_f85` and `build/rsse/signoff_r2_f85`; the flight views are at 75 MHz only. `make handoff-base`, `handoff-eco`, `handoff-r2` and `handoff-eco_r2` make one set (see `doc/integration.rst`) |
| `make cases` | regenerates `tests/cases/` from the model |
| `make xcheck`, `make scan-check`, `make targets` | the project's own checks (see `doc/checks.rst`) |
| `make clock-entry`, `make port-slack` | reports: the longest way from each candidate `clk` entry to its sinks, and the worst slack of each port interface at ss (see `doc/implementation.rst`, `doc/integration.rst`) |
| `make check-reset`, `check-scan`, `check-floorplan-built`, `check-targets-PART`, `check-handoff-base` | one of the project's own checks on the files already built, with nothing rebuilt; sign-off's `faults` check plants a mistake for each (see `doc/checks.rst`). `TARGETS_SDC_SUFFIX=_f85` judges the targets with the 85 MHz grade's constraints and design file, and `CHECK_GRADE=_f85` reads the base's hand-off views back at that grade; `CHECK_PARASITICS` and `CHECK_SIGNOFF` then name the grade's sign-off run |

## Base freeze

The revision-1 base, with its spare cells, was frozen at release 2.0 and
built again from the stop fix (run `rebuild-2.1`). Revision 2 of each
stepping is made from that base and from its flight ECO. A change to the
base after this point needs new base masks for both revisions.

## RTL freeze

The revision-1 RTL was frozen at commit `43d0bbe`. Its last change is the
stop fix, commit `b5836f5`, whose failing bench run is its reason
(`runs/stop-1.rst`). Revision 2's RTL and bench changes are the patches
`eco/rtl.patch` and `eco/tb.patch`, applied to a copy.

## Open work

- The 85 MHz grade is not met: on 2.1's commercial databases setup at ss
  misses by 0.816 ns (revision 1) and 0.820 ns (revision 2) in the trellis and
  at the scan ports, 79.49 MHz at most (`runs/grade-signoff.rst`). A base
  synthesized for the grade passed in the trellis and missed by 0.200 ns at
  the scan inputs (83.58 MHz) but did not meet every 75 MHz figure of 2.1
  (`runs/grade-attempts.rst`). What remains is a shallower `clk` tree, which
  needs the hypothesis registers and lanes kept together, and a base whose
  flight ECO and worst slew are no worse than 2.1's.
- At 85 MHz the `clk` insertion bound (2.941 ns) is missed on both commercial
  databases, and on revision 2 the skew bound (0.294 ns) by 1 ps.
- At 85 MHz the grade's configurations run without the release bars, since
  a release run allows no open item. They list no fault, so the release bars
  would add only that rule (`runs/release-3.0.rst`).
- The `clk` tree's insertion delay at ss misses the project's bound of
  3.333 ns on all four databases (3.885 to 4.201 ns after the rebuild with
  the stop fix, run `rebuild-2.1`), after four attempts on the release-1.1
  base (`runs/clock-tree-study.rst`). It grew with the spare cells and again
  with the rebuild: the spare flops themselves are not the cause, but the
  placement and repair that follow came out differently and the tree is
  deeper (`runs/spares.rst`). Sign-off's own clock checks and all slack
  pass. Because of it `make signoff` ends with an error.
- Five mutants of the three draws reach no port in a lockstep run of every
  bench run beside the changed copy (`u_trellis.d_valid` and
  `u_traceback.access_step` without reset, the output and decision bank
  read selects stuck at 1, `tag_valid` kept after a stop). This is
  simulation over the bench's stimuli, not a proof; model checks of two of
  them did not decide (`runs/mutants-1.rst`).
- The bench checks the copy window of `SYMBOL_COUNT` and `FRAME_COUNT` on
  every read, but not that of `STATUS.TAP_SET`, and the window's greatest
  age is derived, never reached in simulation (run record mutants-2).
- A restart sooner than the interface page allows (section Stream stop and
  restart) can change the last pairs before a stop. The bench checks the
  least restart distance, and one cycle below it, at three positions of the
  last sample only, and a stop or restart whose `CTRL` write ends within
  1 ns of a `clk` edge is not simulated (run record stop-2,
  `runs/stop-2.rst`).
- A reset asserted inside the setup and hold window of the tap copy's edge
  (R18) is specified but not simulated, and the bench asserts `rst_n` in the
  cycle of a take only for a take at a frame marker.
- The revision-2 configurations plant no faults of their own; the project's
  checks that they run are the same scripts that the base's faults exercise.
  The clocks fault is judged on `hclk` alone while `clk` misses its bound, and
  the timed faults use placement estimates (`doc/checks.rst`).
- The scan chain description has been read only by the project's own two
  readers, not by an outside STIL tool.
- The spare grid is 160 um, not the 250 um first planned, because 250 um left
  rows up to 177 um from a cluster (`runs/spares.rst`).
- A whole sign-off takes about three hours with Magic (167 to 178 minutes
  of it in `release-3.0`, under `patience = 5`), so `make signoff` takes
  nearly four hours (3 h 47 min in `release-3.0`). It starts revision 2's
  pair once revision 1's pair has only drc left, and the grade's two runs
  one at a time beside the four Magic runs; its memory peaked at 39.8 GB of
  the machine's 47 GB in `release-3.0` (`runs/release-3.0.rst`).
- SRAM timing is typical-only; flat chip timing and back-annotated
  simulation were not run (`doc/integration.rst`).
