# Kinabalu-RSSE constraints shared by both modes

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.04 [get_clocks {clk hclk}]

# Test mode straps
if {$mode eq "func"} {
    # Hold the scan enable and the test mode low, so the scan muxes and reset bypasses are off in functional timing.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
} else {
    # Hold the scan enable and the test mode high, so only shift paths are timed and no internal reset can fire.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
}

# Port electricals
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]

# Design rules
set_max_transition 1.5 [current_design]
set_max_transition -clock_path 1.0 [get_clocks {clk hclk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]
if {$mode eq "func"} {
    set sym_in 5.3
    set llr_out 6.0
} else {
    set sym_in 10.0
    set llr_out 10.0
}

# Symbol stream (clk)
set sym_ports [get_ports {sym_valid sym_frame sym_data[*]}]
set_input_delay {*}$clk_outside -max $sym_in $sym_ports
set_input_delay {*}$clk_outside -min 0.0 $sym_ports

# LLR stream (clk)
set llr_ports [get_ports {llr_valid llr_frame llr_data[*]}]
set_output_delay {*}$clk_outside -max $llr_out $llr_ports
set_output_delay {*}$clk_outside -min 0.0 $llr_ports

# AHB-Lite slave and its reset (hclk)
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$hclk_outside -max 10.0 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 10.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# Scan ports: chain 0 shifts on hclk, chains 1 to 7 on clk
set scan_inputs_clk [get_ports {scan_en scan_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_outputs_clk [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_outside -max 10.0 $scan_inputs_clk
set_input_delay {*}$clk_outside -min 0.0 $scan_inputs_clk
set_output_delay {*}$clk_outside -max 10.0 $scan_outputs_clk
set_output_delay {*}$clk_outside -min 0.0 $scan_outputs_clk
set_input_delay {*}$hclk_outside -max 10.0 [get_ports {scan_in[0]}]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$hclk_outside -max 10.0 [get_ports {scan_out[0]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[0]}]
if {$mode eq "func"} {
    # Scan ports carry nothing in the functional mode. With scan_en at 0 no scan flop selects its scan input, and scan_out is not sampled, so their setup is false here. The cells' setup check on SCD ignores the enable, which is why the timer still charges these paths. Hold stays timed.
    set_false_path -setup -from [get_ports {scan_in[*]}]
    set_false_path -setup -to [get_ports {scan_out[*]}]
}

# Symbol clock reset
if {$mode eq "func"} {
    # rst_n is asynchronous and enters only the two-stage reset synchronizer. Bound its wire to one clk period and drop hold, because its release has no phase relation to clk.
    set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
} else {
    set_input_delay {*}$clk_outside -max 10.0 [get_ports rst_n]
    set_input_delay {*}$clk_outside -min 0.0 [get_ports rst_n]
}

# Crossings between clk and hclk
# The apply request and the tap registers cross into clk through a two-flop synchronizer and a copy that waits for it. Bound them to one clk period and drop hold, because the clocks are asynchronous.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The acknowledge and the status counts cross back into hclk the same way. Bound them to one clk period and drop hold for the same reason.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
