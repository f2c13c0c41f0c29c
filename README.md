# Kinabalu-RSSE

Kinabalu-RSSE is the soft-output reduced-state sequence estimator of a
satellite downlink modem. It takes one faster-than-Nyquist QPSK sample per
cycle from the prefilter, runs a four-state trellis whose survivors cancel the
channel's tail from their own decision histories, and delivers two 6-bit LLRs
per cycle to the LDPC decoder at 75 Msym/s, with a constant latency of 266
cycles. Firmware sets the channel taps through a 32-bit AHB-Lite slave. The
block is one flat level, `rsse`, on sky130hd with six SRAM macros.

![Placed layout](doc/images/placed.png)

**Status: not signed off.** The block has been built through detailed
placement. Clock tree, routing, GDS and a whole sign-off run are the open
work, listed below.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Symbol clock | 75 MHz (13.333 ns) | placed worst setup slack -0.20 ns at ss, not routed | flow run `place-1`, commit `e10dfde` |
| Latency | at most 290 cycles, constant | 266 by specification; bench not yet passing on the RTL | |
| Throughput | 75 Msym/s | not yet measured | |
| Cells | about 37,000 | 36,965 synthesized at `TAIL_LEN` 10 | run `sizing`, flow run `place-1` |
| Outline | about 1.6:1, 45% start utilization without macros and halos | 1,905 x 1,200 um die, 1.60, 45.0% | flow run `place-1` |
| Pin edges | symbols west, LLRs east, rest north | met | floorplan check, flow run `place-1` |
| Routing layers | signals on met1 to met4 | set; not routed yet | |
| IR drop | 3% per rail | not yet run | |
| Hold buffers | under 8% of cell area after the ECO | ECO not yet run | |
| Sign-off | SIGNOFF PASS | lock and design pass; the rest not yet run | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, implementation, design review, checks |
| `rtl/` | SystemVerilog, one module per file; top `rtl/rsse.sv` |
| `tb/` | self-checking top-level testbench and simulation models |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | generated test cases, unit benches, benches of the project's checks |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout flow in Tcl, one file per stage |
| `tools/` | every command line of the synthesis, layout, simulation and equivalence tools, with their versions |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The build needs the tools listed in `tools/README.rst`, the sky130A PDK in
`$PDK_ROOT`, and the installed `signoff` command, which is the project's
sign-off. `build/` holds every result and can be a link to a cache folder.

| Command | Does |
|---|---|
| `make ci` | the test command: model checks, sign-off's function checks on the RTL, the flow through scan stitching with equivalence, early sign-off and the floorplan check, and the scan shift check |
| `make place` | synthesis through detailed placement |
| `make cases` | regenerates `tests/cases/` from the model |
| `make xcheck`, `make scan-check`, `make targets` | the project's own checks (see `doc/checks.rst`) |

A stage reruns only when the content of its inputs changes.

## Open work

- Clock tree, routing, fill and GDS, and a whole sign-off run.
- The top-level bench on the RTL, then mutants and coverage.
- The ECO for the flight stepping, with its own sign-off configuration.
