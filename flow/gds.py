# GDS merge

import os
import subprocess
import sys

import pya


def settings(*names):
    script = "source flow/settings.tcl\n" + "".join(f"puts ${name}\n" for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"gds: flow/settings.tcl could not be read: {result.stderr.strip()}")
    return result.stdout.splitlines()


def fail(text):
    print(f"gds: FAIL, {text}", flush=True)
    sys.exit(1)


tech_lef, cell_lef, sram_lef, platform, pdk, sram_master = settings(
    "tech_lef", "cell_lef", "sram_lef", "platform", "pdk", "sram_master")
tech_lef, cell_lef, sram_lef = (os.path.abspath(path) for path in (tech_lef, cell_lef, sram_lef))
for path in (tech_lef, cell_lef, sram_lef):
    if not os.path.isfile(path):
        fail(f"no LEF {path}")
design = os.environ["GDS_DEF"]
output = os.environ["GDS_OUT"]
cell_gds = [f"{pdk}/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds",
            f"{pdk}/libs.ref/sky130_sram_macros/gds/{sram_master}.gds"]
metals = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}

# Read the DEF with the platform's layer map. The LEFs are named in full, because the technology file
# looks for them beside the DEF, and the cells are left empty for their own GDS to fill.
technology = pya.Technology()
technology.load(f"{platform}/sky130hd.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [tech_lef, cell_lef, sram_lef]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2

# Leave the placement blockages and fences out: the platform's file puts them on layer 14/0, which the kit
# does not have
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

# Put metal fill on the kit's fill datatype, which the platform's map leaves out
fill_layers = {"met1": 36, "met2": 41, "met3": 34, "met4": 51, "met5": 59}
entries = lefdef.layer_map.to_string().splitlines()
entries += [f"{name}.FILL : {layer}/28" for name, layer in fill_layers.items()]
lefdef.layer_map = pya.LayerMap.from_string("\n".join(entries))
options.lefdef_config = lefdef

print(f"gds: reading {design}", flush=True)
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
print(f"gds: top cell {top.name}, {layout.cells()} cells", flush=True)

# Move the fill from the cell that the reader makes for it into the top cell, where the database has it
for instance in list(top.each_inst()):
    if instance.cell.name == f"{top.name}_DEF_FILL":
        fill_cell = instance.cell_index
        instance.flatten()
        layout.delete_cell(fill_cell)

# Fill the empty cells from the kit's layouts
for path in cell_gds:
    print(f"gds: reading {path}", flush=True)
    layout.read(path)
empty = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if empty:
    fail(f"{len(empty)} cells have no layout: {', '.join(sorted(empty)[:10])}")

# Drop the library cells that the design does not use
for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.prune_cell(index, -1)
if len(layout.top_cells()) != 1:
    fail(f"{len(layout.top_cells())} top cells remain")

# Copy the top's pin shapes onto the drawing datatype, so that wires reach them
for name, number in metals.items():
    pins = layout.find_layer(number, 16)
    if pins is None:
        continue
    drawing = layout.layer(number, 20)
    top.shapes(drawing).insert(top.shapes(pins))
    print(f"gds: {top.shapes(pins).size()} pin shapes of {name} copied to {number}/20", flush=True)

# Stop on a shape on a layer that the kit's map does not name, which the decks would not read
known = set()
for entry in entries:
    for number in entry.split(":")[-1].split(";"):
        if "/" in number:
            known.add(tuple(int(part) for part in number.strip().split("/")[:2]))
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer < 0:
        fail(f"layer {info.name} has no GDS number")
    if (info.layer, info.datatype) not in known and not top.shapes(index).is_empty():
        fail(f"{top.shapes(index).size()} shapes on layer {info.layer}/{info.datatype} ({info.name}), which the kit's map does not name")
for name, number in fill_layers.items():
    index = layout.find_layer(number, 28)
    count = 0 if index is None else top.shapes(index).size()
    print(f"gds: {count} fill shapes on {name} ({number}/28)", flush=True)

layout.write(output)
print(f"gds: wrote {output}, {len(list(layout.each_cell()))} cells", flush=True)
