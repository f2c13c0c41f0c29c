# Magic's full rules in tiles

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("folder")
parser.add_argument("--tile", type=float, default=160.0, help="tile edge in um")
parser.add_argument("--halo", type=float, default=10.0, help="shapes kept around each tile in um")
parser.add_argument("--jobs", type=int, default=8)
parser.add_argument("--area", help="x0,y0,x1,y1 in um: check only the tiles that touch this box")
parser.add_argument("--minutes", type=float, default=30.0, help="time-out of each tile")
arguments = parser.parse_args()

pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
magic_rc = f"{pdk_root}/sky130A/libs.tech/magic/sky130A.magicrc"
macro_prefix = "sky130_sram_"
folder = os.path.abspath(arguments.folder)
os.makedirs(folder, exist_ok=True)


def fail(text):
    print(f"magic tiles: FAIL: {text}", flush=True)
    sys.exit(1)


if not os.path.isfile(arguments.gds):
    fail(f"no GDS {arguments.gds}")
if not os.path.isfile(magic_rc):
    fail(f"no Magic set-up {magic_rc}")

# Read the layout and drop every label, which Magic's rules do not read
layout = db.Layout()
layout.read(arguments.gds)
if len(layout.top_cells()) != 1:
    fail(f"{len(layout.top_cells())} top cells in {arguments.gds}")
top = layout.top_cell()
for cell in layout.each_cell():
    for layer in layout.layer_indexes():
        cell.shapes(layer).clear(db.Shapes.STexts)

# Keep only the upper metals of each SRAM macro, where the block's wires and straps meet it. The macro's
# own layout is the kit's, and its cells break the standard rules by design.
macro_layers = {(70, 20), (70, 16), (70, 44), (71, 20), (71, 16), (71, 44), (72, 20), (72, 16)}
macros = {instance.cell_index: instance.cell for instance in top.each_inst() if instance.cell.name.startswith(macro_prefix)}
macros = list(macros.values())
for macro in macros:
    macro.flatten(True)
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if (info.layer, info.datatype) not in macro_layers:
            macro.shapes(layer).clear()
print(f"magic tiles: {top.name} read, {len(macros)} macro cells kept as their upper metals", flush=True)

# Cut the die into tiles, each with a halo of shapes around it
bbox = top.dbbox()
tiles = []
y = bbox.bottom
while y < bbox.top:
    x = bbox.left
    while x < bbox.right:
        core = db.DBox(x, y, min(x + arguments.tile, bbox.right), min(y + arguments.tile, bbox.top))
        tiles.append(core)
        x += arguments.tile
    y += arguments.tile
if arguments.area:
    area = db.DBox(*[float(value) for value in arguments.area.split(",")])
    tiles = [core for core in tiles if core.touches(area)]
if not tiles:
    fail(f"no tile of {arguments.gds} to check")
print(f"magic tiles: {len(tiles)} tiles of {arguments.tile:.0f} um with {arguments.halo:.0f} um halos", flush=True)

# Write each tile as one flat cell. A tile on the die's edge also owns the markers beyond it, since a marker
# lies beside its shape.
jobs = []
for number, core in enumerate(tiles):
    clip = core.enlarged(arguments.halo, arguments.halo)
    owned = db.DBox(clip.left if core.left <= bbox.left else core.left,
                    clip.bottom if core.bottom <= bbox.bottom else core.bottom,
                    clip.right if core.right >= bbox.right else core.right,
                    clip.top if core.top >= bbox.top else core.top)
    index = layout.clip(top.cell_index(), clip)
    cell = layout.cell(index)
    cell.flatten(True)
    name = f"tile{number}"
    cell.name = name
    path = os.path.join(folder, f"{name}.gds")
    options = db.SaveLayoutOptions()
    options.select_cell(index)
    layout.write(path, options)
    layout.delete_cell(index)
    jobs.append((name, path, owned))

script = """crashbackups stop
drc off
gds read {path}
if {{[cellname list exists {name}] eq 0}} {{ puts "NOT READ" ; quit -noprompt }}
load {name}
select top cell
expand
drc euclidean on
drc style drc(full)
puts "STYLE [drc list style]"
box grow center 1um
drc check
drc catchup
units microns print
foreach {{why boxes}} [drc listall why] {{
    foreach box $boxes {{ puts "MARK [lmap value $box {{ format %.3f [string trimright $value um] }}] $why" }}
}}
puts "TILE DONE"
quit -noprompt
"""


# Run Magic on one tile and return its markers inside the tile's own area
def check(job):
    name, path, core = job
    tcl = os.path.join(folder, f"{name}.tcl")
    with open(tcl, "w") as out:
        out.write(script.format(path=path, name=name))
    log = os.path.join(folder, f"{name}.log")
    try:
        with open(log, "w") as out:
            subprocess.run(["magic", "-dnull", "-noconsole", "-rcfile", magic_rc, tcl], stdout=out,
                           stderr=subprocess.STDOUT, cwd=folder, timeout=arguments.minutes * 60)
    except subprocess.TimeoutExpired:
        return name, None, f"no end after {arguments.minutes:.0f} minutes"
    text = open(log).read()
    if "STYLE drc(full)" not in text or "TILE DONE" not in text:
        return name, None, f"Magic stopped early, see {log}"
    markers = []
    for box, why in re.findall(r"^MARK (\S+ \S+ \S+ \S+) (.*)$", text, re.M):
        x0, y0, x1, y1 = (float(value) for value in box.split())
        if core.contains(db.DPoint((x0 + x1) / 2, (y0 + y1) / 2)):
            markers.append((why, x0, y0, x1, y1))
    return name, markers, ""


# Check the tiles side by side and keep the markers whose centre lies in a tile's own area
failures = []
found = []
with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    for done, (name, markers, problem) in enumerate(pool.map(check, jobs), 1):
        if markers is None:
            failures.append(f"{name}: {problem}")
            print(f"magic tiles: {name} FAILED, {problem}", flush=True)
            continue
        found += markers
        print(f"magic tiles: {name} checked ({done} of {len(jobs)}), {len(markers)} markers", flush=True)

report = os.path.join(folder, "markers.txt")
with open(report, "w") as out:
    for why, x0, y0, x1, y1 in sorted(found, key=lambda marker: (marker[0], marker[1], marker[2])):
        out.write(f"{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} {why}\n")
rules = {}
for marker in found:
    rules[marker[0]] = rules.get(marker[0], 0) + 1
for why, count in sorted(rules.items()):
    print(f"magic tiles: {count} markers: {why}", flush=True)
if failures:
    fail(f"{len(failures)} of {len(jobs)} tiles were not checked: {failures[0]}")
if found:
    fail(f"{len(found)} markers in {len(jobs)} tiles, listed in {report}")
print(f"magic tiles: pass, no marker in {len(jobs)} tiles of {arguments.gds}", flush=True)
