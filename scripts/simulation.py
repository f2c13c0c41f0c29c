# Simulator runs for the check scripts

import os
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM_MODEL = ROOT / "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"
CLOCK_GATE_MODEL = ROOT / "tb/models/sky130_fd_sc_hd__sdlclkp_2.v"


def rtl_files():
    import json
    design = json.loads((ROOT / "design.json").read_text())
    return [CLOCK_GATE_MODEL, SRAM_MODEL] + [ROOT / name for name in design["files"]]


def netlist_files(netlist):
    # The kit's functional models carry no delays, and their clock gate replaces the bench's own model.
    return ["+define+FUNCTIONAL", "+define+UNIT_DELAY=",
            CELL_MODELS / "primitives.v", CELL_MODELS / "sky130_fd_sc_hd.v", SRAM_MODEL, Path(netlist).resolve()]


def run(files, top, folder, tag):
    """Write the file list, run the simulator and stream its lines; return the exit code and the lines."""
    template = os.environ.get("SIMULATE")
    if not template:
        sys.exit(f"{tag}: FAIL, SIMULATE is not set (the make include gives the simulator's command)")
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    file_list = folder / "files.f"
    missing = [str(name) for name in files if not str(name).startswith("+") and not Path(name).is_file()]
    if missing:
        sys.exit(f"{tag}: FAIL, missing {', '.join(missing)}")
    file_list.write_text("".join(f"{name}\n" for name in files))
    command = shlex.split(template.format(files=file_list, top=top, folder=folder))
    print(f"{tag}: simulating {top} from {file_list}", flush=True)
    lines = []
    with open(folder / "sim.log", "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT)
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(tag) or "error" in line.lower():
                print(line, end="", flush=True)
        code = process.wait()
    return code, lines
