#!/usr/bin/env python3
# Crossing probes on bench runs

import argparse
import json
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import simulation

ROOT = simulation.ROOT
TOP = "probe_tb"

RUNS = [
    "+test=apply_enable +seed=4",
    "+test=apply_enable +seed=4 +request_late",
    "+test=reset_copy +seed=8",
]

# Each edit takes back one mend in a copy of the RTL, and the run beside it must fail on that copy
EDITS = {
    "snapshot_cleared_on_reset": (
        [("rsse_stream_control.sv", "snapshot_request <= 1'b1;", "snapshot_request <= 1'b0;")],
        "+test=reset_copy +seed=8",
    ),
    "snapshot_request_without_reset": (
        [("rsse_stream_control.sv", "            snapshot_request <= 1'b1;\n        end else begin\n            snapshot_request <= !ack_seen;",
          "            snapshot_request <= snapshot_request;\n        end else begin\n            snapshot_request <= !ack_seen;")],
        "+test=reset_copy +seed=8",
    ),
    "enable_hold_one_cycle": (
        [("rsse_regbank.sv", "assign enable_hold = request_next && (!apply_request || request_age != 2'd2);",
          "assign enable_hold = request_next && (!apply_request || request_age != 2'd0);")],
        "+test=apply_enable +seed=4 +request_late",
    ),
    "enable_without_hold": (
        [("rsse_regbank.sv", "stream_enable <= enable_next && (stream_enable || !enable_hold);",
          "stream_enable <= enable_next;")],
        "+test=apply_enable +seed=4 +request_late",
    ),
}

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--run", action="append", help="plusargs of one run (default: every run)")
options = parser.parse_args()

out = Path(options.out).resolve()
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
config = json.loads((ROOT / "design.json").read_text())
period = config["clocks"][0]["period_ns"]
bench = [ROOT / "tb/rsse_tb.sv", ROOT / "tests/probe_tb.sv"]


# Run the probe top on one RTL, and return whether it passed, its log and its first failure
def probe_run(rtl, plusargs, folder):
    words = plusargs.split() + [f"+period_ns={period}"]
    code, log = simulation.run(rtl + bench + words, TOP, folder, "probes")
    failures = [line for line in log if line.startswith("probe: FAIL") or "ERROR" in line]
    passed = code == 0 and "BENCH PASS" in (line.strip() for line in log) and not failures
    for line in log:
        if line.startswith("probe: ") and not line.startswith("probe: FAIL"):
            print(f"probes:   {line[len('probe: '):]}", flush=True)
    first = failures[0] if failures else f"exit code {code}"
    return passed, log, first


failed = 0

# Show that each edit fails its run
for name, (changes, plusargs) in EDITS.items():
    folder = out / name
    copies = []
    texts = {path.name: path.read_text() for path in simulation.rtl_files()}
    for file_name, old, new in changes:
        count = texts[file_name].count(old)
        if count != 1:
            sys.exit(f"probes: FAIL, edit {name}: {count} matches in {file_name} for {old!r}")
        texts[file_name] = texts[file_name].replace(old, new)
    (folder / "rtl").mkdir(parents=True)
    for path in simulation.rtl_files():
        copy = folder / "rtl" / path.name
        copy.write_text(texts[path.name])
        copies.append(copy)

    print(f"probes: edit {name}, expecting {plusargs} to fail", flush=True)
    passed, log, first = probe_run(copies, plusargs, folder)

    # A run that never got going proves nothing about the checks
    started = any("take-overs checked" in line for line in log)
    unknown = any("unknown test" in line for line in log)
    if passed:
        print(f"probes: FAIL {plusargs} passes with edit {name}", flush=True)
        failed += 1
    elif not started or unknown:
        print(f"probes: FAIL {plusargs} did not run with edit {name}: {first}", flush=True)
        failed += 1
    else:
        print(f"probes: {plusargs} fails with edit {name} as it must: {first}", flush=True)

# Run the unchanged RTL
runs = options.run or RUNS
for number, plusargs in enumerate(runs):
    print(f"probes: run {plusargs}", flush=True)
    passed, log, first = probe_run(simulation.rtl_files(), plusargs, out / f"run{number}")
    if passed:
        print(f"probes: {plusargs} passed", flush=True)
    else:
        print(f"probes: FAIL {plusargs}: {first}", flush=True)
        failed += 1

verdict = "FAIL" if failed else "PASS"
print(f"probes: {verdict} {len(runs)} runs and {len(EDITS)} edits, {failed} failed", flush=True)
sys.exit(1 if failed else 0)
