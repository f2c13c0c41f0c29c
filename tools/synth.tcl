# Synthesis of rsse

source flow/settings.tcl
set out $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)
file mkdir $out

set_thread_count $::env(THREADS)

# Libraries: the slow corner first, since it sets the units
read_liberty $cell_lib_dir/[dict get $corners ss]
read_liberty $::env(SRAM_LIB)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
set_dont_use $synth_dont_use_cells

# Sources
read_rtl -top $top {*}$::env(SYNTH_FILES)

# Keep every register of the RTL under its own name and polarity, for the checks that pair registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep each cell named after its module, so that placement can find the logic of a unit; logic is still
# optimized across the module borders.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build for a slower late corner than the layout's
set_timing_derate -late [expr {1.05 + $synth_extra_derate}]

# Keep the instantiated clock gates, also those whose enable is constant.
set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *]
puts "Keeping [llength $gates] clock gates"
if {[llength $gates]} { set_dont_touch $gates }

# Build for area beside the clock. The base is built at the 85 MHz grade's period, and the die bound leaves
# room for about 2.5% more cells than the 75 MHz build had; the balanced build of one attempt came out 4% over.
synthesize -effort $::env(SYNTH_EFFORT) -goal area -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist -flat -paths $out/$top.v
