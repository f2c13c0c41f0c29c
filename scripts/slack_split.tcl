# Worst paths for the slack split

source flow/settings.tcl
set design $::env(SPLIT_DEF)
set spef $::env(SPLIT_SPEF)
set sdc $::env(SPLIT_SDC)
set out $::env(SPLIT_OUT)
set count [expr {[info exists ::env(SPLIT_COUNT)] ? $::env(SPLIT_COUNT) : 3000}]
set corner [expr {[info exists ::env(SPLIT_CORNER)] ? $::env(SPLIT_CORNER) : "ss"}]
set delay [expr {$corner eq "ff" ? "min" : "max"}]

# Load the routed layout at one corner with its extracted parasitics: setup at ss, hold at ff
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $design
define_corners $corner
read_liberty -corner $corner $cell_lib_dir/[dict get $corners $corner]
read_liberty -corner $corner $::env(SPLIT_SRAM_LIB)

# Read the parasitics before and after the constraints, as sign-off does for budgets that count from the
# mean clock arrival
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef
puts "split: $design with $sdc and $spef at $corner"

# Write the worst path to each endpoint, with every point, for the sorting script
report_checks -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -fields {input_pin net} -format json > $out
puts "split: wrote $out"

# Write each endpoint's launch and capture clock arrival, late and early, for the OCV charge
set clocks [open $out.clocks w]
foreach path [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    puts $clocks [join [list [get_full_name [get_property $path endpoint]] [$path source_clk_latency] \
                            [$path target_clk_delay]] "\t"]
}
close $clocks
puts "split: wrote $out.clocks"
