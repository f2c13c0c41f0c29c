# Kinabalu-RSSE flight database, an ECO on the routed base
include = ["signoff/rsse_eco.limits.toml", "signoff/rsse.limits.toml", "signoff/rsse.power.toml"]
design = "design.json"
# Magic's full rules take about 220 minutes on the flat layout when run alone, and longer with the other
# three beside them in make signoff, against a time-out of 60 minutes times the patience
patience = 8

[files]
synth = "build/rsse/synth/rsse.v"
def = "build/rsse/eco/final.def"
gds = "build/rsse/eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eco_shift.sdc"]

# The 1.0 ns transition limit of the flight parts is set by both ECO constraint files, and the electrical
# check holds every net to it. timing.max_slew_ns stays at the locked 1.5 ns, because a value that an
# included file sets can't be set again.

# The ECO keeps the base's ports, pins, outline and clock tree, and its logic up to sizes and buffers
[frozen]
start = "build/rsse/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]

# The ECO may add, resize or move 3% of the base's standard cells. The base of release 3.2 holds 45,922
# standard cells in build/rsse/final.def, counted as flow/eco.tcl counts them (base_cells in its eco.rpt),
# without fill, tap, decap and antenna diode cells and without the 580 spares, so the bound is 1,377. The
# spares serve no function in this revision, so they are no part of the count, and the ECO may not add,
# remove, resize or move one: it stops if it does. A cell that is resized and moved counts twice.
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_resized + cells_moved"
max = 1377

# The layout reads a copy of the memory LEF whose inputs carry an antenna gate area, so that antenna repair
# protects the nets into them. Size, pins and obstructions are the kit's.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/rsse/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["u_*bank*.u_sram/addr0[*]", "u_*bank*.u_sram/wmask0[*]", "u_*bank*.u_sram/addr1[*]"]
reason = "The memory view limits the address and mask pins to 0.04 ns of transition, which no cell meets (a buf_8 driving the pin alone gives 0.038 ns at ss and 0.044 ns with 5 fF of wire). These pins are held to the SDC's 1.0 ns instead, and the flow repairs against a copy of the view without the limit. addr1 is tied on the idle port."

# Crossings between hclk and clk. Each handshake level is held until the other side answers, and the
# data that follow it are held while the request is up.
[[crossing]]
scheme = "synchroniser"
from = ["u_regbank.apply_request"]
to = ["u_tap_set.u_sync_apply_request.*"]
reason = "Apply request of the four-phase tap handshake, a level held until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap_set.apply_ack"]
to = ["u_regbank.u_sync_apply_ack.*"]
reason = "Apply acknowledge, a level held until the request is seen low"

[[crossing]]
scheme = "synchroniser"
from = ["u_regbank.stream_enable"]
to = ["u_stream_control.u_sync_enable.*"]
reason = "CTRL enable bit as passed to the clk side, a level that software changes rarely. It rises at least three hclk cycles after an apply request raised with it or before it, so the request synchronizer shows that request first."

[[crossing]]
scheme = "synchroniser"
from = ["u_stream_control.stream_run"]
to = ["u_regbank.u_sync_stream_run.*"]
reason = "Stream active flag for STATUS, a level"

[[crossing]]
scheme = "synchroniser"
from = ["u_stream_control.snapshot_request"]
to = ["u_regbank.u_sync_snapshot_request.*"]
reason = "Request of the four-phase status snapshot handshake, a level held until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_regbank.snapshot_ack"]
to = ["u_stream_control.u_sync_snapshot_ack.*"]
reason = "Snapshot acknowledge, a level held until the request is seen low"

[[crossing]]
scheme = "qualified"
from = ["u_regbank.g_tap[*].g_lane[*].lane_value", "u_regbank.shift"]
to = ["u_tap_set.staged_taps", "u_tap_set.staged_shift"]
reason = "Tap registers and SHIFT, which cannot be written while the apply request is up. They are copied through the clock gate u_tap_set.u_staged_gate, whose enable follows from the synchronized request u_tap_set.u_sync_apply_request."

[[crossing]]
scheme = "qualified"
from = ["u_regbank.at_frame"]
to = ["u_tap_set.frame_mode"]
reason = "AT_FRAME bit, held with the apply request and sampled once, in the cycle after u_tap_set.u_sync_apply_request first shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_stream_control.snapshot_symbol_count", "u_stream_control.snapshot_frame_count", "u_stream_control.snapshot_tap_set"]
to = ["u_regbank.symbol_count", "u_regbank.frame_count", "u_regbank.tap_set"]
reason = "Status snapshot, loaded only at the clk edge that raises the snapshot request, when the acknowledge has been seen low, and held until the next such edge. rst_n sets the request instead of clearing it, so no reset loads the snapshot under a take-over. The hclk side takes it over when u_regbank.u_sync_snapshot_request shows the request and no acknowledge has been sent, and after hresetn only once it has seen the request low."

# The asynchronous reset of the clk domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage", "u_reset_sync.second_stage"]
modes = ["func"]
reason = "rst_n may arrive asynchronously and enters only the two-stage reset synchronizer, which releases the clk domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "In shift mode scan_mode holds every internal reset inactive, so rst_n reaches the synchronizer alone and no register of the chains"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "Every register takes its data from hwdata[15:0] and reads 0 in [31:16] (the interface's register map), and a transfer is taken on htrans[1] alone, since the slave treats NONSEQ and SEQ alike."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched by location after the first global placement, so synthesis has neither the scan inputs nor the scan outputs, which the RTL ties low."

# IR drop in the functional mode, fed at the ends of the met5 straps on the west and east edges, as in the
# base, whose power grid the ECO keeps
[power]
mode = "func"

# Density rules after fill, and Magic's full rule set beside the KLayout deck
[decks]
density = true
magic = true
