# Kinabalu-RSSE

Kinabalu-RSSE is the soft-output reduced-state sequence estimator of a
satellite downlink modem. It takes one faster-than-Nyquist QPSK sample per
cycle from the prefilter, runs a four-state trellis whose survivors cancel the
channel's tail from their own decision histories, and delivers two 6-bit LLRs
per cycle to the LDPC decoder at 75 Msym/s, with a constant latency of 266
cycles. The commercial stepping is also offered at an 85 MHz speed grade
(85 Msym/s) from the same database. Firmware sets the channel taps through a 32-bit AHB-Lite slave.
Revision 2 adds a choice of LLR format (two's complement or sign and
magnitude) in `CTRL.LLR_SM`, made in metal only from spare cells. The block
is one flat level, `rsse`, on sky130hd with six SRAM macros, so there is no
hierarchy and no flat-timing step.

![Routed layout](doc/images/layout.png)

## Status

Release 3.3 is commit `86b4afb`, signed off in run `release-3.3` (records
`runs/base-3.3.rst` and `runs/release-3.3.rst`). Its layout is that of run
`base-3.3`, which the flow rebuilt from an empty build folder for the run.
It carries the RTL of release 3.2, with its two repairs of the crossings between the clock domains (the first sample after
`ENABLE` with `APPLY`, and the status copy through `rst_n`,
`runs/repair-3.2.rst`), on a base whose `clk` tree is balanced after
routing. Every earlier release carries both crossing faults.

All six databases are signed off by the sign-off command with the release
bars, in one `make signoff THREADS=8 SIGNOFF_FLAGS=--release`. The project's own checks pass, but for the `clk` insertion at
ss, which misses the project's bound at both grades (see Open work), so
`make signoff` ends with an error.

| Database | 75 MHz (`release-3.3`) | 85 MHz (`release-3.3`) |
|---|---|---|
| Revision 1, commercial | `SIGNOFF PASS rsse`, 32 passed, 9 of 9 planted faults caught | `SIGNOFF PASS rsse_f85`, 31 passed |
| Revision 1, flight | `SIGNOFF PASS rsse_eco`, 31 passed | not sold |
| Revision 2, commercial | `SIGNOFF PASS rsse_r2`, 31 passed | `SIGNOFF PASS rsse_r2_f85`, 31 passed |
| Revision 2, flight | `SIGNOFF PASS rsse_eco_r2`, 31 passed | not sold |

The run took 5 hours 6 minutes on this machine, most of it in sign-off's
Magic run, which reads the layout flattened into one cell for about three
hours and then checks it. Its four runs went side by side and took 242 to
256 minutes each. The hand-off views took 7 minutes, the two grade runs
about 20 minutes each, and the project's checks and the read-back of the
hand-off views 13 minutes. The build before it took 12 minutes.

Release 3.2 stands at commit `49043be` (run `release-3.2`), release 3.1 at
`45c7763` (run `release-3.1`), release 3.0 at `c5afc94`, release 2.1 at
`02cc6b6` (run `release-2.1b`), release 2.0 at `ffee985`, release 1.1 at
`40db04e` and release 1.0 at `79be97c`, each with its record in `runs/`.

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
| Clusters | 32 (on a 160 um grid, and beside the register bank, the tap copy, `llr_data` and the output banks' read-out) |
| Cells | 580: per cluster two `sdfrtp_1` flops, two each of `nand2`, `nor2`, `inv`, `mux2` and `diode_2`, one each of `xor2`, `xnor2`, `a21oi`, `o21ai`, `buf_4` and `conb_1`; two more `xor2` and `xnor2` in each of the two clusters at the output |
| Area | 4,880 um2, 1.2% of the standard cell area |
| Share of the standard cells | 580 against 45,922 others (1.26%) |
| Utilization of the free rows, routed base | 54.4% with the spares, 53.8% without |
| Used by revision 2 | 29 on the release 3.3 base, two spare diodes among them, and 28 on its flight database, one diode among them (run `base-3.3`) |

The synthesized count (39,330 cells) is the function's alone. Spares count
neither among the base's standard cells nor in the flight ECO's 3% budget, and
the ECO stops if it would add, remove, resize or move one.

## Targets and results

Every figure comes from run `release-3.3` on the four databases that it
built (`runs/release-3.3.rst`): sign-off's figures from its six
configurations, and the targets, reset, scan and reach figures from the
project's checks in the same run. The grade is judged by its own limits
(`signoff/rsse_f85.limits.toml`) and the project's targets with the grade's
SDC. Runs are listed in `runs/runs.csv`, with a record of each that decided
something.

| Target | Limit | Rev. 1 commercial | Rev. 1 flight | Rev. 2 commercial | Rev. 2 flight | Rev. 1 commercial, 85 MHz | Rev. 2 commercial, 85 MHz | Source |
|---|---|---|---|---|---|---|---|---|
| Setup, func, ss / tt / ff | 13.333 ns (11.764 ns), slack at least 0 | +1.879 / +5.003 / +5.299 ns | +1.866 / +5.005 / +5.300 ns | +1.878 / +5.003 / +5.299 ns | +1.865 / +5.005 / +5.300 ns | +0.310 / +4.219 / +4.515 ns | +0.309 / +4.219 / +4.515 ns | sign-off |
| Setup, shift, ss / tt / ff | 40 ns | +11.120 / +12.224 / +12.683 ns | +11.120 / +12.224 / +12.683 ns | +10.580 / +12.065 / +12.593 ns | +10.629 / +12.089 / +12.608 ns | +9.551 / +10.655 / +11.114 ns | +9.011 / +10.496 / +11.024 ns | sign-off |
| Hold, both modes, ss / tt / ff | at least 0 with 40 ps (commercial), 60 ps (flight) | +0.295 / +0.124 / +0.054 ns | +0.275 / +0.104 / +0.034 ns | +0.296 / +0.124 / +0.054 ns | +0.277 / +0.104 / +0.034 ns | +0.295 / +0.124 / +0.054 ns | +0.296 / +0.124 / +0.054 ns | sign-off |
| Worst transition (ss) | 1.5 ns commercial, 1.0 ns flight; clocks 1.0 ns | 0.923 ns (SRAM address pin) | 0.881 ns (SRAM address pin) | 0.923 ns | 0.881 ns | 0.923 ns | 0.923 ns | sign-off electrical |
| Clock transition (tt) | 150 ps | 113.7 ps | 113.7 ps | 113.8 ps | 113.8 ps | 113.7 ps | 113.8 ps | sign-off clocks |
| ECO changes | at most 3% of 45,922 base cells, spares left out (1,377) | | 68 added, 33 resized, 1 moved: 102 | | none: metal only | | | ECO report, sign-off goal and frozen |
| Spares used | | | | 29 of 580 | 28 of 580 | | | revision-2 patch log |
| Frozen against the start | | | ports, pins, pin order, outline, clock tree, logic: 0 changes | base layers, clock tree, ports, pins, pin order, met4, via3, met5: 0 changes | the same | | the same | sign-off frozen |
| Equivalence | | netlist equal to synthesis (4,514 registers) | the same | equal to the patched synthesis (4,516 registers) | the same | as at 75 MHz | as at 75 MHz | sign-off equiv and rtl |
| Hold buffers | under 8% of cell area | 4, 33 um2, 0.01% | 4, 0.01% | 4, 0.01% | 4, 0.01% | as at 75 MHz | as at 75 MHz | targets check |
| ECO forecast at the base freeze | under 900 cells | 35 cells (0 hold endpoints, 35 slow nets) | | | | | | targets check |
| Port budgets | `sym_*` 5.3 ns in, `llr_*` 6.0 ns out, AHB 10 ns; scan ports 10 ns in scan shift | met | met | met | met | met | met | sign-off, `make port-slack` |
| Latency | at most 290 cycles, constant | 266 | 266 | 266 | 266 | 266 | 266 | sign-off bench and gate-level runs |
| Throughput | 75 Msym/s (85 at the grade) | 75.002 Msym/s | 75.002 Msym/s | 75.002 Msym/s | 75.002 Msym/s | 85.005 Msym/s | 85.005 Msym/s | sign-off bench |
| LLR stream | bit-exact with the reference model | every case, stops and starts with an apply included, RTL and netlists | every case | both formats, patched RTL and both netlists | both formats | as at 75 MHz | as at 75 MHz | sign-off bench and gatesim |
| Cells | about 37,000 (sign-off bound 55,500, 1.5 times the plan) | 39,330 synthesized; 45,922 placed standard cells and 580 spares | placed as the base with 68 added | 39,662 synthesized (patched copy); placed as revision 1 | placed as revision 1 flight | as at 75 MHz | as at 75 MHz | sign-off, targets check |
| Outline | at most 2,310,000 um2, about 1.6:1 | die 1,915.0 x 1,205.0 um (2,307,473 um2), 1.589 | same | same | same | same | same | sign-off goal, targets check |
| Utilization | 45% at start | 44.52% at start, 54.37% placed | 54.41% | 54.37% | 54.41% | as at 75 MHz | as at 75 MHz | targets check |
| `clk` insertion at ss | under 3.333 ns (2.941 ns), skew under 0.333 ns (0.294 ns) | 3.576 to 3.853 ns: **missed**; skew 0.278 ns | 3.580 to 3.858 ns: **missed**; 0.278 ns | 3.577 to 3.856 ns: **missed**; 0.279 ns | 3.586 to 3.863 ns: **missed**; 0.278 ns | 3.576 to 3.853 ns: **missed**; skew 0.278 ns | 3.577 to 3.856 ns: **missed**; skew 0.279 ns | targets check |
| IR drop | 3% per rail | 0.367% (6.61 mV) at 107.3 mW | 0.368% | 0.367% | 0.368% | 0.416% at 121.5 mW (6.8 mW per SRAM) | 0.416% at 121.5 mW | sign-off |
| DRC (KLayout deck, density deck), LVS, antennas | clean | 0, 0, clean, 0 | 0, 0, clean, 0 | 0, 0, clean, 0 | 0, 0, clean, 0 | 0, 0, clean, 0 | 0, 0, clean, 0 | sign-off |
| DRC, Magic's full rules | clean | 0 | 0 | 0 | 0 | the same GDS as at 75 MHz | the same GDS as at 75 MHz | sign-off drc |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 30 of 30, 19 of 20 | same | 100%, 100% (patched RTL); 30 of 30, 19 of 20 | same | as at 75 MHz | as at 75 MHz | sign-off |
| Hand-off views | built, read back and within tolerance of sign-off | pass at both grades | pass | pass at both grades | pass | | | `make handoff` |

The synthesized count is 6% over the planned 37,000, because the base is
synthesized at the grade's period, and sign-off's size check accepts up to 1.5
times the plan (55,500). Timing through the SRAMs rests on their typical-only
view with a 10% derate, and the SRAM power on their Liberty, so those figures
are estimates.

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
| `make signoff` | rebuilds the four databases to GDS and their hand-off views, and runs six whole sign-offs: the four at 75 MHz with Magic's full rules (`signoff/rsse.toml`, `rsse_eco.toml`, `rsse_r2.toml`, `rsse_eco_r2.toml`), two pairs side by side, then the two commercial databases at the 85 MHz grade without them (`rsse_f85.toml`, `rsse_r2_f85.toml`), one at a time beside the four Magic runs (the order and its memory are given above the target in the Makefile; `SIGNOFF_FLAGS=--release` makes all six release runs, as in `release-3.3`). It takes about 5 hours on this machine, most of it in Magic. Then it runs the reset check, the scan check, the scan input reach and the targets on each database, the clock targets of both commercial databases at the grade as well, and reads back the hand-off views of all four, the commercial ones at both grades, comparing them with the matching sign-off run |
| `make route`, `make gds` | the revision-1 base through detailed routing, and its GDS |
| `make eco`, `make eco-image` | the flight database, an ECO on the routed base, and the picture of its changed cells (see `doc/implementation.rst`) |
| `make r2-source`, `make r2-synth` | revision 2's sources (the RTL and bench with the patches of `eco/` applied, in `build/rsse/r2/source/`) and their synthesis with the base's settings |
| `make r2`, `make eco-r2` | revision 2 of each stepping, in metal only from the spares of its revision-1 database, with the comparison of the masks and timing before and after (see `runs/revision-2.rst`) |
| `make bench-r2` | sign-off's function checks on revision 2's patched copy |
| `make handoff` | the hand-off views of the four databases (GDS, abstract LEF, Liberty and SPEF at ss, tt and ff, netlist, SDC of each mode, scan chain description), read back in the chip-level timer, with each port interface's slack compared with the database's sign-off run. The commercial views also carry the SDC of each mode at the 85 MHz grade (`rsse_func_f85.sdc`, `rsse_shift_f85.sdc`) and are read back at that grade against `build/rsse/signoff_f85` and `build/rsse/signoff_r2_f85`; the flight views are at 75 MHz only. `make handoff-base`, `handoff-eco`, `handoff-r2` and `handoff-eco_r2` make one set (see `doc/integration.rst`) |
| `make cases` | regenerates `tests/cases/` from the model |
| `make xcheck`, `make scan-check`, `make scan-reach`, `make targets` | the project's own checks (see `doc/checks.rst`) |
| `make handoff-views` | the hand-off views of the four databases, without the read-back |
| `make clock-entry`, `make port-slack` | reports: the longest way from each candidate `clk` entry to its sinks, and the worst slack of each port interface at ss (see `doc/implementation.rst`, `doc/integration.rst`) |
| `make check-reset`, `check-scan`, `check-floorplan-built`, `check-targets-PART`, `check-handoff-base` | one of the project's own checks on the files already built, with nothing rebuilt; sign-off's `faults` check plants a mistake for each (see `doc/checks.rst`). `TARGETS_SDC_SUFFIX=_f85` judges the targets with the 85 MHz grade's constraints and design file, and `CHECK_GRADE=_f85` reads the base's hand-off views back at that grade; `CHECK_PARASITICS` and `CHECK_SIGNOFF` then name the grade's sign-off run |

## Base freeze

The revision-1 base, with its spare cells, was built for release 3.3 from
the repaired RTL of release 3.2, with the clock balance stage after fill (run
`base-3.3`). Up to the fill it is release 3.2's base byte for byte, and the
balance changed one leaf buffer and two nets of its tree. Revision 2 of each
stepping is made from that base and from its flight ECO. A change to the base
after this point needs new base masks for both revisions.

## RTL freeze

The revision-1 RTL was frozen at commit `43d0bbe`. Its changes since are the
stop fix, commit `b5836f5`, whose failing bench run is its reason
(`runs/stop-1.rst`), and the regrouping of the hypothesis clock gates by the
lane that reloads each entry, commit `9db4dea`, which keeps every register,
its function and the latency, and passed the locked bench unchanged, and the
crossing repairs, commit `5e8bd38`, whose failing bench and probe runs are
their reason (`runs/repair-3.2.rst`). Revision 2's RTL and bench changes are
the patches `eco/rtl.patch` and `eco/tb.patch`, applied to a copy.

## Open work

- The `clk` tree's insertion delay at ss misses the project's bound of
  3.333 ns, and 2.941 ns at the grade: 3.576 to 3.853 ns on the release 3.3
  base (run `release-3.3`), 12 levels deep. The latest sinks are the decision
  banks' `clk0` pins and the flag delay line at the east end, about 2,400 um
  from the pin, and each gated branch adds its gate and a local tree. Because
  of it `make signoff` ends with an error.
- The stale acknowledge after a short `hresetn` (review row C3) and the
  three-cycle hold on `ENABLE` rest on the crossing bound. They were checked
  by reasoning and by scratch simulations with crossing delays, not by a
  committed test, and the probe runs simulate the RTL only.
- Release 3.1's commit, built on this machine, gave 39,620 synthesized cells
  against the 39,614 of its release, and other layouts, so results are
  reproduced exactly only on one machine (`runs/repair-3.2.rst`).
- `scan_en` is timed in no mode (review row F15). Timed as a `clk` input with
  its shift budget, its paths to chain 0 and the register bank's clock gates
  on `hclk` miss the crossing bound by 5.6 ns at 75 MHz and 7.2 ns at 85 MHz
  (run `base-3.1`), so it stays held in both modes.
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
- SRAM timing is typical-only; flat chip timing and back-annotated
  simulation were not run (`doc/integration.rst`).
