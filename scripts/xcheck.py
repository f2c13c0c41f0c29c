#!/usr/bin/env python3
# Four-state reset check

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import simulation

parser = argparse.ArgumentParser()
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--rtl", action="store_true")
source.add_argument("--netlist")
parser.add_argument("--out", required=True)
options = parser.parse_args()

if options.rtl:
    files = simulation.rtl_files()
    print("xcheck: RTL from design.json", flush=True)
else:
    files = simulation.netlist_files(options.netlist)
    print(f"xcheck: netlist {options.netlist}", flush=True)
files.append(simulation.ROOT / "tests/xcheck_tb.sv")

code, lines = simulation.run(files, "xcheck_tb", options.out, "xcheck")

# Pass only on a clean exit with the bench's own verdict
passed = any(line.startswith("xcheck: PASS") for line in lines)
if code != 0 or not passed:
    print(f"xcheck: FAIL (simulator exit {code}, log {options.out}/sim.log)")
    sys.exit(1)
print("xcheck: passed")
