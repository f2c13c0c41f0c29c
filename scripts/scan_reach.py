#!/usr/bin/env python3
"""Scan port reach: every scan_in reaches exactly one scan input (SCD) of a scan flop"""

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*$", re.S)
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(df|edf)\w+$")
STANDARD_CELL = re.compile(r"^sky130_fd_sc_hd__")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
# Pins that make a cell an endpoint: a register or a clock gate stops the trace
STATE_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}


def read_netlist(path):
    """Map each net to the pins that read it, each instance to its output nets, and list the output ports"""
    loads = {}
    drives = {}
    state = set()
    outputs = set()
    for statement in open(path).read().split(";"):
        port = PORT.match(statement)
        if port:
            direction, high, low, name = port.groups()
            if direction == "output":
                if high is None:
                    outputs.add(name)
                else:
                    outputs.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("module", "wire", "assign"):
            continue
        cell, instance, body = match.groups()
        pins = CONNECTION.findall(body)
        if not STANDARD_CELL.match(cell) or any(pin in STATE_PINS for pin, net in pins):
            state.add(instance)
        for pin, net in pins:
            net = net.strip()
            if not net:
                continue
            if pin in OUTPUT_PINS and STANDARD_CELL.match(cell):
                drives.setdefault(instance, []).append(net)
            else:
                loads.setdefault(net, []).append((cell, instance, pin))
    return loads, drives, state, outputs


def reach(port, loads, drives, state, outputs):
    """Register, macro and port pins that a port reaches through combinational cells"""
    found = []
    pending = [port]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            found.append(("port", net, ""))
        for cell, instance, pin in loads.get(net, []):
            if instance in state:
                found.append((cell, instance, pin))
            else:
                pending.extend(drives.get(instance, []))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    args = parser.parse_args()

    print(f"scan_reach: reading {args.netlist}")
    loads, drives, state, outputs = read_netlist(args.netlist)
    if not state or not outputs:
        print("scan_reach: FAIL: no registers or output ports were read")
        return 1
    failures = 0
    for index in range(args.chains):
        port = f"scan_in[{index}]"
        pins = reach(port, loads, drives, state, outputs)
        names = ", ".join(f"{instance}/{pin} ({cell.split('__')[-1]})" for cell, instance, pin in pins[:4])
        if len(pins) > 4:
            names += f" and {len(pins) - 4} more"
        good = len(pins) == 1 and pins[0][2] == "SCD" and SCAN_FLOP.match(pins[0][0])
        print(f"scan_reach: {'pass' if good else 'FAIL'}: {port} reaches {names or 'nothing'}")
        failures += not good
    print(f"scan_reach: {args.chains - failures} of {args.chains} scan inputs reach one SCD pin only")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
