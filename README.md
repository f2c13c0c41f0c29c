# Kinabalu-RSSE

Kinabalu-RSSE is the soft-output reduced-state sequence estimator of a
satellite downlink modem. It takes one faster-than-Nyquist QPSK sample per
cycle from the prefilter, runs a four-state trellis whose survivors cancel the
channel's tail from their own decision histories, and delivers two 6-bit LLRs
per cycle to the LDPC decoder at 75 Msym/s, with a constant latency of 266
cycles. Firmware sets the channel taps through a 32-bit AHB-Lite slave. The
block is one flat level, `rsse`, on sky130hd with six SRAM macros, so there is
no hierarchy and no flat-timing step.

![Routed layout](doc/images/layout.png)

**Status: base database passes the sign-off command; the block is not yet
signed off.** The whole sign-off run `signoff-4`, on a full rebuild of commit
`43d0bbe`, gave `SIGNOFF PASS rsse: 30 passed`, and the project's reset and
scan checks pass on the routed netlist. One of the project's own targets, the
`clk` tree's insertion delay at the slow corner, still misses its bound and
stands in `signoff/pending`. The ECO for the flight stepping has not been
started. Open items are listed at the end.

## Targets and results

Figures come from the whole sign-off run `signoff-4` on the layout rebuilt
from commit `43d0bbe`, unless the source column says otherwise. Runs are
listed in `runs/runs.csv`, with a record of each that decided something.

| Target | Limit | Result | Source |
|---|---|---|---|
| Symbol clock, setup at ss, ff (func) | 13.333 ns, slack at least 0 | +0.503 ns, +2.090 ns | `signoff-4` |
| AHB clock and scan shift | 20 ns; 40 ns | met; shift setup +10.65 ns at ss | `signoff-4` |
| Hold, both modes, ss to ff | at least 0 with 40 ps uncertainty | +0.091 ns (ff) | `signoff-4` |
| Transition | 1.5 ns data, 1.0 ns clocks | met (electrical check) | `signoff-4` |
| Port budgets | `sym_*` 5.3 ns in, `llr_*` 6.0 ns out, AHB 10 ns | met; port registers within 70 ps of the mean clock | `signoff-4` |
| Latency | at most 290 cycles, constant | 266 on every sample of every run | `signoff-4` bench |
| Throughput | 75 Msym/s | 75.002 Msym/s over 3,584 back-to-back samples | `signoff-4` bench |
| LLR stream | bit-exact with the reference model | every case, every sample | `signoff-4` bench |
| Cells | about 37,000 | 37,155 synthesized at `TAIL_LEN` 10, 43,282 placed | `signoff-4` |
| Outline | about 1.6:1, long west to east | 1,904.9 x 1,202.2 um die, 1.58 | `signoff-4` |
| Start utilization | 45% without macros and halos | 45.0%, 54.1% after routing | `signoff-4` targets |
| Pin edges | symbols west, LLRs east, rest north | met | floorplan check |
| Routing layers | signals met1 to met4, power met4 and met5 | met | `signoff-4` routing |
| IR drop | 3% per rail, 6 mW per SRAM | 0.35% (6.4 mV) at 105 mW | `signoff-4` |
| DRC, LVS, antennas | clean | 0, clean, 0 | `signoff-4` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 30 of 30, 19 of 20 | `signoff-4` |
| `clk` tree at ss | insertion under 25% and skew under 2.5% of the period | insertion 4.35 to 4.57 ns: **missed**; skew 0.224 ns | targets check, `runs/clock-tree-study.rst` |
| Hold buffers after ECO | under 8% of cell area | ECO not run; forecast 0 cells of the 900 budget | `signoff-4` targets |

Timing through the SRAMs rests on their typical-only view with a 10% derate,
and the SRAM power on their Liberty, so those figures are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, implementation, integration notes, design review, checks |
| `rtl/` | SystemVerilog, one module per file; top `rtl/rsse.sv` |
| `tb/` | self-checking top-level testbench and simulation models |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | generated test cases, unit benches, benches of the project's checks |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout flow in Tcl, one file per stage |
| `tools/` | every command line of the synthesis, layout, simulation and equivalence tools, with their versions (see `tools/README.rst`) |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The build needs the tools listed in `tools/README.rst`, the sky130A PDK in
`$PDK_ROOT`, `$FLOW_HOME` for the sky130hd platform files, and the installed
`signoff` command, which is the project's sign-off. `build/` holds every
result and can be a link to a cache folder. A stage reruns only when the
content of its inputs changes.

| Command | Does |
|---|---|
| `make ci` | the test command: model checks, sign-off's function checks on the RTL (bench, coverage, mutants), the flow through scan stitching with equivalence, early sign-off and the floorplan check, and the scan shift check |
| `make signoff` | rebuilds to GDS, runs the whole sign-off, then the reset check, the scan check and the targets |
| `make route`, `make gds` | the layout through detailed routing, and the GDS |
| `make eco`, `make eco-image` | the flight database, an ECO on the routed base, and the picture of its changed cells (see `doc/implementation.rst`) |
| `make handoff` | the hand-off views of the base and the ECO database (GDS, abstract LEF, Liberty and SPEF at ss, tt and ff, netlist, SDC of each mode), read back in the chip-level timer; `make handoff-base` and `make handoff-eco` make one set (see `doc/integration.rst`) |
| `make cases` | regenerates `tests/cases/` from the model |
| `make xcheck`, `make scan-check`, `make targets` | the project's own checks (see `doc/checks.rst`) |

## RTL freeze

The RTL is frozen at commit `43d0bbe`; its last change was commit `5a69c18`.
A later RTL change needs a reason from a report, a review or a failing test.

## Open work

- The `clk` tree's insertion delay at ss (4.35 to 4.57 ns) misses the
  project's bound of 3.33 ns. One clock gate drives the 1,408 flops of the
  hypothesis register across the lane region, so the tree is 13 levels deep
  (`runs/clock-tree-study.rst`). Splitting that gate by region is an RTL
  change. Sign-off's own clock check and all slack pass.
- The ECO for the flight stepping (60 ps hold uncertainty, 1.0 ns transition)
  with its own sign-off configuration and database.
- The last surviving mutant, `u_trellis.d_valid` without reset, differs only
  before the first clock edge inside a reset and is read only while stepping,
  so no port shows it.
