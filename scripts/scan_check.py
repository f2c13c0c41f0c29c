#!/usr/bin/env python3
# Scan shift check

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import simulation

CHAINS = 8
CLOCK_PORTS = ("clk", "hclk")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "COUT", "SUM"}
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp)_\d+$")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__(sdlclkp|dlclkp)_\d+$")
SYNCHRONIZER = re.compile(r"^(.*u_sync_[^.]*|u_reset_sync)\.")
RESET_SYNCHRONIZER = "u_reset_sync."


def fail(text):
    print(f"scan: FAIL, {text}", flush=True)
    sys.exit(1)


def net_name(text):
    return text.strip().lstrip("\\").strip()


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
options = parser.parse_args()
if not Path(options.netlist).is_file():
    fail(f"no netlist {options.netlist}")

# Read the cells and their connections
print(f"scan: reading {options.netlist}", flush=True)
text = Path(options.netlist).read_text()
if text.count("\nmodule ") + text.startswith("module ") != 1:
    fail("the netlist must hold exactly one module, flat")
cells = {}
loads = defaultdict(list)
drivers = {}
statement = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
for body in text.split(";"):
    if "assign " in body:
        fail(f"assign statements are not traced: {body.strip()[:80]}")
    match = statement.match(body)
    if not match:
        continue
    master, name, pins = match.group(1), net_name(match.group(2)), dict()
    for pin, net in connection.findall(match.group(3)):
        if net:
            pins[pin] = net_name(net)
    cells[name] = (master, pins)
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            drivers[net] = (name, pin)
        else:
            loads[net].append((name, pin))
scan_flops = {name for name, (master, pins) in cells.items() if "SCD" in pins}
print(f"scan: {len(cells)} cells, {len(scan_flops)} scan flops", flush=True)
if not scan_flops:
    fail("no scan flop in the netlist")


# Scan inputs and scan_out ports that a net reaches through buffers and inverters, with their polarity
def scan_reach(net, inverted=False, depth=0):
    found = []
    if net.startswith("scan_out["):
        found.append(("port", net, inverted))
    for name, pin in loads[net]:
        master, pins = cells[name]
        if pin == "SCD" and name in scan_flops:
            found.append(("flop", name, inverted))
        elif pin == "A" and depth < 50 and (BUFFER.match(master) or INVERTER.match(master)):
            output = pins.get("X") or pins.get("Y")
            if output:
                found += scan_reach(output, inverted ^ bool(INVERTER.match(master)), depth + 1)
    return found


# Clock port behind a clock pin, through buffers, inverters and clock gates
def clock_port(net):
    for _ in range(100):
        if net in CLOCK_PORTS:
            return net
        if net not in drivers:
            return None
        name, _pin = drivers[net]
        master, pins = cells[name]
        if CLOCK_GATE.match(master):
            net = pins.get("CLK")
        elif BUFFER.match(master) or INVERTER.match(master):
            net = pins.get("A")
        else:
            return None
    return None


# Trace each chain from scan_in[i] through each flop's scan input to scan_out[i]
chains = []
for index in range(CHAINS):
    net = f"scan_in[{index}]"
    flops = []
    inverted = False
    while True:
        reach = scan_reach(net, inverted)
        if len(reach) != 1:
            fail(f"chain {index}: after {len(flops)} flops the chain reaches {len(reach)} scan inputs or ports")
        kind, what, inverted = reach[0]
        if kind == "port":
            if what != f"scan_out[{index}]":
                fail(f"chain {index} ends at {what}")
            break
        if what in flops:
            fail(f"chain {index} loops at {what}")
        flops.append(what)
        net = cells[what][1].get("Q")
        if net is None:
            fail(f"chain {index}: {what} has no Q net")
    if not flops:
        fail(f"chain {index} holds no flop")
    clocks = {clock_port(cells[name][1].get("CLK", "")) for name in flops}
    if len(clocks) != 1 or None in clocks:
        fail(f"chain {index} is clocked by {sorted(str(clock) for clock in clocks)}")
    clock = clocks.pop()
    chains.append((flops, inverted, clock))
    print(f"scan: chain {index}: {len(flops)} flops on {clock}{', inverted' if inverted else ''}, "
          f"{flops[0]} to {flops[-1]}", flush=True)

# Reset synchronizer off the chains, and no chain ending on a synchronizer's first stage
on_chain = {name for flops, _inverted, _clock in chains for name in flops}
reset_flops = [name for name, (master, pins) in cells.items() if name.startswith(RESET_SYNCHRONIZER) and "CLK" in pins]
if not reset_flops:
    fail("no flop of u_reset_sync in the netlist")
stray = sorted(on_chain.intersection(reset_flops))
if stray:
    fail(f"reset synchronizer flops on a chain: {', '.join(stray)}")
print(f"scan: {len(reset_flops)} reset synchronizer flops, none on a chain", flush=True)
groups = defaultdict(list)
for name, (master, pins) in cells.items():
    match = SYNCHRONIZER.match(name)
    if match and "CLK" in pins and "D" in pins:
        groups[match.group(1)].append(name)
first_stages = []
for group, members in groups.items():
    outputs = {cells[name][1].get("Q") for name in members}
    firsts = [name for name in members if cells[name][1]["D"] not in outputs]
    if len(firsts) != 1:
        fail(f"synchronizer {group} has {len(firsts)} first stages")
    first_stages += firsts
ends = {flops[-1] for flops, _inverted, _clock in chains}
bad_ends = sorted(ends.intersection(first_stages))
if bad_ends:
    fail(f"chains end on synchronizer first stages: {', '.join(bad_ends)}")
print(f"scan: {len(groups)} synchronizers, no chain ends on a first stage", flush=True)

# Hand the chains to the bench
folder = Path(options.out)
folder.mkdir(parents=True, exist_ok=True)
package = folder / "scan_chains.sv"
lengths = ", ".join(str(len(flops)) for flops, _inverted, _clock in chains)
inversions = ", ".join(str(int(inverted)) for _flops, inverted, _clock in chains)
on_hclk = ", ".join(str(int(clock == "hclk")) for _flops, _inverted, clock in chains)
package.write_text(f"""package scan_chains;
  localparam int LENGTH [{CHAINS}] = '{{{lengths}}};
  localparam bit INVERTED [{CHAINS}] = '{{{inversions}}};
  localparam bit ON_HCLK [{CHAINS}] = '{{{on_hclk}}};
endpackage
""")

files = simulation.netlist_files(options.netlist) + [package.resolve(), simulation.ROOT / "tests/scan_tb.sv"]
code, lines = simulation.run(files, "scan_tb", folder, "scan")
passed = any(line.startswith("scan: PASS") for line in lines)
if code != 0 or not passed:
    fail(f"simulator exit {code}, log {folder}/sim.log")
print("scan: passed")
