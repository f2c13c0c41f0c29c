#!/usr/bin/env python3
# Lockstep runs of the RTL against a changed copy

import argparse
import json
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import simulation

ROOT = simulation.ROOT

# Each change is a list of text replacements in one RTL file, made exactly once
EDITS = {
    "d_valid_no_reset": [
        ("rsse_trellis.sv", "            d_valid <= 1'b0;\n", ""),
        ("rsse_trellis.sv", "            d_valid <= in_valid;\n", ""),
        ("rsse_trellis.sv", "    // Prime while no step stage runs",
         "    always_ff @(posedge clk) begin\n        d_valid <= in_valid;\n    end\n\n"
         "    // Prime while no step stage runs"),
    ],
    "access_step_no_reset": [
        ("rsse_traceback.sv", "            access_step <= 8'hfd;\n", ""),
        ("rsse_traceback.sv", "            access_step <= read_step;\n", ""),
        ("rsse_traceback.sv", "    assign word_phase = word_step[7:6];",
         "    always_ff @(posedge clk) begin\n        access_step <= read_step;\n    end\n\n"
         "    assign word_phase = word_step[7:6];"),
    ],
    "output_bank0_always_read": [
        ("rsse_reorder.sv", "obank_csb[bank] = !(llr_write[bank] || rd_sel[bank]);",
         "obank_csb[bank] = !(llr_write[bank] || (bank == 0 ? 1'b1 : rd_sel[bank]));"),
    ],
    "decision_bank0_always_read": [
        ("rsse_decision_writer.sv", "dbank_csb[bank] = !(wr_sel[bank] || rd_sel[bank]);",
         "dbank_csb[bank] = !(wr_sel[bank] || (bank == 0 ? 1'b1 : rd_sel[bank]));"),
    ],
    "tag_kept_after_stop": [
        ("rsse_trellis.sv", "        end else if (!in_run) begin\n            tag_valid <= 1'b0;",
         "        end else if (!1'b1) begin\n            tag_valid <= 1'b0;"),
    ],
    "snapshot_while_requested": [
        ("rsse_stream_control.sv", "assign snapshot_load = !snapshot_request && !ack_seen;",
         "assign snapshot_load = snapshot_request && !ack_seen;"),
    ],
    "start_with_take": [
        ("rsse_stream_control.sv", "(idle_done && !take)", "(idle_done && 1'b1)"),
    ],
}

# Registers or nets inside the design where each change must show, so that a run with equal outputs
# has exercised it
PROBES = {
    "d_valid_no_reset": ["u_trellis.g_lane[0].u_survivor.metric", "u_trellis.g_lane[3].u_survivor.metric"],
    "access_step_no_reset": ["u_traceback.llr_slot"],
    "output_bank0_always_read": ["u_reorder.obank_csb"],
    "decision_bank0_always_read": ["u_decision_writer.dbank_csb"],
    "tag_kept_after_stop": ["u_trellis.tag_valid"],
    "snapshot_while_requested": ["u_stream_control.snapshot_symbol_count"],
    "start_with_take": ["u_stream_control.stream_run"],
}

PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*$")

parser = argparse.ArgumentParser()
parser.add_argument("--change", required=True, choices=sorted(EDITS))
parser.add_argument("--config", default="design.json")
parser.add_argument("--run", action="append", help="plusargs of one bench run (default: every run)")
parser.add_argument("--out", required=True)
options = parser.parse_args()

config = json.loads((ROOT / options.config).read_text())
out = Path(options.out).resolve()
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
rtl_files = [ROOT / name for name in config["files"]]
modules = []
for path in rtl_files:
    modules += re.findall(r"^module\s+(\w+)", path.read_text(), re.MULTILINE)
module_pattern = re.compile(r"\b(" + "|".join(modules) + r")\b")


# Copy the RTL with every module renamed, and apply the change to one copy
def copy_rtl(suffix, change):
    folder = out / suffix
    folder.mkdir()
    texts = {path.name: path.read_text() for path in rtl_files}
    for name, old, new in change:
        count = texts[name].count(old)
        if count != 1:
            sys.exit(f"lockstep: FAIL, change {options.change}: {count} matches in {name} for {old!r}")
        texts[name] = texts[name].replace(old, new)
    copies = []
    for path in rtl_files:
        text = module_pattern.sub(lambda match: f"{match.group(1)}_{suffix}", texts[path.name])
        # The draw reads the RTL without its assertions, so the changed copy runs without them too
        if change:
            text = re.sub(r"\n\s*\w+:\s*assert property[^;]*;(\s*else[^;]*;)?", "\n", text)
        copy = folder / path.name
        copy.write_text(text)
        copies.append(copy)
    return copies


gold = copy_rtl("gold", [])
changed = copy_rtl("changed", EDITS[options.change])

# Top of the pair: the unchanged copy drives the ports, the changed copy is compared with it
top = next(path for path in rtl_files if path.name == "rsse.sv").read_text()
ports = []
for line in top[top.index("(", top.index("module rsse")):top.index(");")].splitlines():
    match = PORT.match(line)
    if match:
        ports.append((match.group(1), match.group(2) or "", match.group(3)))
outputs = [name for kind, _, name in ports if kind == "output"]
lines = ["module rsse #(", "    parameter int TAIL_LEN = 10", ") ("]
lines += [f"    {kind} logic {width} {name}{',' if i < len(ports) - 1 else ''}"
          for i, (kind, width, name) in enumerate(ports)]
lines += [");", ""]
for kind, width, name in ports:
    if kind == "output":
        lines.append(f"    logic {width} changed_{name};")
connect_gold = ", ".join(f".{name}({name})" for _, _, name in ports)
connect_changed = ", ".join(f".{name}({'changed_' if kind == 'output' else ''}{name})"
                            for kind, _, name in ports)
lines += ["", f"    rsse_gold #(.TAIL_LEN(TAIL_LEN)) u_gold ({connect_gold});",
          f"    rsse_changed #(.TAIL_LEN(TAIL_LEN)) u_changed ({connect_changed});", "",
          "    int differences = 0;", "",
          "    // Compare every output 1 ns after each edge of either clock",
          "    always @(posedge clk or negedge clk or posedge hclk or negedge hclk) begin",
          "        #1;"]
for name in outputs:
    lines += [f"        if ({name} !== changed_{name}) begin",
              "            differences++;",
              "            if (differences <= 10)",
              f"                $display(\"lockstep: DIFF {name} at %0t: %h against %h\", $time, {name}, changed_{name});",
              "        end"]
lines += ["    end", ""]

# Count the cycles in which each probe differs
probes = PROBES[options.change]
for number, probe in enumerate(probes):
    lines += [f"    int probe{number} = 0;",
              f"    always @(posedge clk or negedge clk) begin",
              "        #1;",
              f"        if (u_gold.{probe} !== u_changed.{probe})",
              f"            probe{number}++;",
              "    end", ""]
lines.append("    final begin")
lines += [f"        $display(\"lockstep: probe {probe} differs at %0d samples\", probe{number});"
          for number, probe in enumerate(probes)]
lines += ["        $display(\"lockstep: %0d differences\", differences);", "    end", "", "endmodule", ""]
pair = out / "rsse_pair.sv"
pair.write_text("\n".join(lines))

# Run the bench on the pair
runs = options.run or config["bench"]["plusargs"]
period = config["clocks"][0]["period_ns"]
models = [simulation.CLOCK_GATE_MODEL, simulation.SRAM_MODEL]
bench = [ROOT / name for name in config["bench"]["files"]]
failed = 0
exercised = {probe: 0 for probe in probes}
for number, plusargs in enumerate(runs):
    words = plusargs.split() + [f"+period_ns={period}"]
    code, log = simulation.run(models + gold + changed + [pair] + bench + words, config["bench"]["top"],
                               out / f"run{number}", "lockstep")
    passed = code == 0 and any(line.strip() == "BENCH PASS" for line in log)
    differences = [line for line in log if line.startswith("lockstep: DIFF")]
    totals = [line for line in log if re.match(r"lockstep: \d+ differences", line)]
    for line in log:
        match = re.match(r"lockstep: probe (\S+) differs at (\d+) samples", line)
        if match:
            exercised[match.group(1)] += int(match.group(2))
    if not passed or not totals:
        print(f"lockstep: FAIL {plusargs}: the bench did not pass or the comparison did not finish", flush=True)
        failed += 1
    elif differences:
        print(f"lockstep: FAIL {plusargs}: {totals[-1][len('lockstep: '):]}, first {differences[0]}", flush=True)
        failed += 1
    else:
        print(f"lockstep: {plusargs}: bench passed, outputs equal", flush=True)

equal_runs = len(runs) - failed
for probe, count in exercised.items():
    print(f"lockstep: {probe} differs inside at {count} samples over all runs", flush=True)
    if count == 0:
        print(f"lockstep: FAIL, the runs never exercised the change at {probe}", flush=True)
        failed += 1
verdict = "FAIL" if failed else "PASS"
inside = ", ".join(f"{probe} at {count} samples" for probe, count in exercised.items())
print(f"lockstep: {verdict} {options.change} on {options.config}: outputs equal in {equal_runs} of "
      f"{len(runs)} runs; inside, {inside}", flush=True)
sys.exit(1 if failed else 0)
