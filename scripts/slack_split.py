#!/usr/bin/env python3
"""Slack split: worst setup paths sorted into register-to-register and port paths, and by loop."""

import argparse
import json
import re
import sys

LOOPS = [
    ("path metric", r"u_acs\.(path_metric|decision)"),
    ("branch metric", r"u_survivor\.metric\["),
    ("tail", r"u_survivor\.(partial|lookahead|kept|history)"),
]
SRAM_START = r"u_\w*bank\w*\.u_sram/"
DERATE_LATE = 1.05
DERATE_EARLY = 0.95


def load(path):
    text = open(path).read()
    start = text.find("{")
    if start < 0:
        sys.exit(f"split: FAIL, no report in {path}")
    return json.loads(text[start:])["checks"]


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def is_port(pin):
    return "/" not in pin


def kind(check):
    start, end = check["startpoint"], check["endpoint"]
    if check["path_group"] not in ("clk", "hclk"):
        return "exception", check["path_group"]
    if is_port(start) or is_port(end):
        port = start if is_port(start) else end
        return "port", re.sub(r"\[\d+\]$", "", port)
    if re.search(SRAM_START, start):
        return "reg", "memory read capture"
    for loop, pattern in LOOPS:
        if re.search(pattern, end):
            return "reg", loop
    unit = end.split(".")[0] if "." in end else end.split("/")[0]
    return "reg", f"other ({unit})"


def delays(check, clocks):
    """Cell and wire delay of the data path, and the OCV charge on the clock paths that are not shared."""
    points = check["source_path"]
    start = check["startpoint"]
    index = next((i for i, point in enumerate(points) if point["pin"] == start), None)
    if index is None:
        raise ValueError(f"startpoint {start} not on its path")
    cell = wire = 0.0
    if index > 0:
        cell += points[index]["arrival"] - points[index - 1]["arrival"]
    for before, point in zip(points[index:], points[index + 1:]):
        step = point["arrival"] - before["arrival"]
        if instance(point["pin"]) == instance(before["pin"]) and instance(point["pin"]):
            cell += step
        else:
            wire += step
    # Derates scale the whole launch (late) and capture (early) arrival, and pessimism removal gives back
    # the charge on the part they share
    ocv = 0.0
    if check["endpoint"] in clocks:
        launch, capture = clocks[check["endpoint"]]
        ocv = launch * (1 - 1 / DERATE_LATE) + capture * (1 / DERATE_EARLY - 1) - check["crpr"]
    return cell * 1e9, wire * 1e9, ocv * 1e9


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="JSON paths from scripts/slack_split.tcl")
    parser.add_argument("--worst", type=int, default=8, help="paths listed in each group")
    args = parser.parse_args()

    checks = load(args.report)
    clocks = {}
    for line in open(args.report + ".clocks"):
        endpoint, launch, capture = line.rstrip("\n").split("\t")
        clocks[endpoint] = (float(launch), float(capture))
    print(f"split: {len(checks)} endpoints read")
    groups = {}
    for check in checks:
        group, name = kind(check)
        groups.setdefault(group, {}).setdefault(name, []).append(check)

    for group, title in (("reg", "Register-to-register paths by loop"), ("port", "Port paths by port"),
                         ("exception", "Bounded paths (set_max_delay) and recovery")):
        names = groups.get(group, {})
        print(f"\n{title}")
        print(f"{'group':28s} {'worst':>8s} {'<0':>6s} {'cell':>7s} {'wire':>7s} {'ocv':>7s}  worst endpoint")
        for name, members in sorted(names.items(), key=lambda item: min(c["slack"] for c in item[1])):
            worst = min(members, key=lambda c: c["slack"])
            negative = sum(1 for c in members if c["slack"] < 0)
            cell, wire, ocv = delays(worst, clocks) if group != "exception" else (0.0, 0.0, 0.0)
            print(f"{name:28s} {worst['slack'] * 1e9:+8.3f} {negative:6d} {cell:7.3f} {wire:7.3f} {ocv:7.3f}  "
                  f"{worst['startpoint']} -> {worst['endpoint']}")

    regs = sorted((c for members in groups.get("reg", {}).values() for c in members), key=lambda c: c["slack"])
    print(f"\nWorst {args.worst} register-to-register paths")
    for check in regs[:args.worst]:
        cell, wire, ocv = delays(check, clocks)
        print(f"{check['slack'] * 1e9:+8.3f} cell {cell:6.3f} wire {wire:6.3f} ocv {ocv:6.3f}  "
              f"{check['startpoint']} -> {check['endpoint']}")
    if not regs:
        sys.exit("split: FAIL, no register-to-register path read")


if __name__ == "__main__":
    main()
