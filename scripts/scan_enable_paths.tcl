# Scan enable paths in scan shift

source flow/settings.tcl
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "scan_enable: FAIL: $name is not set"
        exit 1
    }
    return $::env($name)
}
set design [setting SCAN_ENABLE_DEF]
set parasitics [setting SCAN_ENABLE_PARASITICS]
set sdc [setting SCAN_ENABLE_SDC]
set out [setting SCAN_ENABLE_OUT]
file mkdir $out

# Load the routed layout at ss with sign-off's parasitics
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $design
define_corners ss
read_liberty -corner ss $cell_lib_dir/[dict get $corners ss]
read_liberty -corner ss [setting SCAN_ENABLE_SRAM_LIB]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef -corner ss $parasitics/ss_100C_1v60.spef
puts "scan_enable: $sdc on $design"

# Time scan_en as a clk input with its shift budget, in place of the case analysis that holds it at 1.
# scan_mode stays held, so only the enable's own paths change.
unset_case_analysis [get_ports scan_en]
report_checks -from [get_ports scan_en] -path_delay max -group_path_count 4 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full_clock_expanded > $out/setup.rpt
report_checks -from [get_ports scan_en] -path_delay min -group_path_count 4 -endpoint_path_count 1 > $out/hold.rpt

# Worst setup and hold slack by capturing clock
set endpoints 0
foreach clock {clk hclk} {
    foreach {delay label} {max setup min hold} {
        set paths [find_timing_paths -from [get_ports scan_en] -to [get_clocks $clock] -path_delay $delay \
            -group_path_count 100000 -endpoint_path_count 1]
        if {![llength $paths]} {
            puts "scan_enable: no $label check from scan_en to $clock"
            continue
        }
        set worst [lindex $paths 0]
        set ends [llength $paths]
        incr endpoints $ends
        set failing [llength [lmap path $paths { expr {[get_property $path slack] < 0 ? 1 : [continue]} }]]
        puts [format "scan_enable: %s to %s: worst %+.3f ns at %s, %d of %d endpoints below zero" $label $clock \
            [get_property $worst slack] [get_full_name [get_property $worst endpoint]] $failing $ends]
    }
}
if {!$endpoints} {
    puts "scan_enable: FAIL: no path from scan_en was timed"
    exit 1
}
puts "scan_enable: $endpoints endpoint checks read"
