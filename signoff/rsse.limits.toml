# Kinabalu-RSSE sign-off limits, from the specification
kind = "block"
kit = "sky130hd"
# Planned size: about 37,000 cells
cells = 37000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

[timing]
max_slew_ns = 1.5
max_delay_ns = 13.333

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.04, 0.4]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.04, 0.6]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.04, 0.4]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.04, 0.6]

[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = ["llr_*"]
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Every port in scan shift, the scan ports included. In the functional mode the scan enable is 0, so no scan flop
# selects its scan input and no scan output is read: the scan ports have no functional budget.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

[[goal]]
figure = "bench_msym_per_s"
min = 75.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 290

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline at RTL freeze: 45% start utilization of the rows that macros and halos leave free
[[goal]]
figure = "die_area_um2"
max = 2310000
