# Kinabalu-RSSE base (commercial) database at the 85 MHz grade
include = ["signoff/rsse_f85.limits.toml", "signoff/rsse.power.toml"]
design = "design_f85.json"
# The grade's drc leaves out Magic, and its longest step is under an hour, but the time-outs follow the
# 75 MHz configurations' so that a loaded machine stops neither
patience = 8

[files]
synth = "build/rsse/synth/rsse.v"
def = "build/rsse/final.def"
gds = "build/rsse/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_f85.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_f85.sdc"]

# The layout reads a copy of the memory LEF whose inputs carry an antenna gate area, so that antenna repair
# protects the nets into them. Size, pins and obstructions are the kit's.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/rsse/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["u_*bank*.u_sram/addr0[*]", "u_*bank*.u_sram/wmask0[*]", "u_*bank*.u_sram/addr1[*]"]
reason = "The memory view limits the address and mask pins to 0.04 ns of transition, which no cell meets (a buf_8 driving the pin alone gives 0.038 ns at ss and 0.044 ns with 5 fF of wire). These pins are held to the SDC's 1.5 ns instead, and the flow repairs against a copy of the view without the limit. addr1 is tied on the idle port."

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

# IR drop in the functional mode, fed at the ends of the met5 straps on the west and east edges, which the
# power grid stage writes to the included signoff/rsse.power.toml
[power]
mode = "func"

# Keep the committed feed points equal to those of the grid just built
[[rebuilt]]
committed = "signoff/rsse.power.toml"
built = "build/rsse/reports/power_sources.toml"

[decks]
density = true
# Magic's full rules read the GDS, which both grades share. They run once for it, in the 75 MHz
# configuration of the same database.
magic = false
