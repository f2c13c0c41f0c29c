# Port path slack by interface

source flow/settings.tcl
set design $::env(PORTS_DEF)
set sram_lib $::env(PORTS_SRAM_LIB)
set spef $::env(PORTS_SPEF)
set sdc $::env(PORTS_SDC)

# Load the routed layout at ss with its extracted parasitics
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $design
define_corners ss
read_liberty -corner ss $cell_lib_dir/[dict get $corners ss]
read_liberty -corner ss $sram_lib

# Read the parasitics before the constraints, whose budgets count from the register nearest the mean clock
# arrival on the extracted wires, and again after them, because the arrivals fix each net's reduced model
read_spef -corner ss $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef -corner ss $spef
puts "ports: $design with $sdc and $spef at ss"

# Report the worst setup and hold path of each interface. The scan inputs reach both clocks' groups, so sort
# the paths of all groups by slack.
proc worst {delay side ports} {
    set paths [find_timing_paths -path_delay $delay -$side [get_ports $ports] -group_path_count 1 \
                   -endpoint_path_count 1 -sort_by_slack]
    # The scan ports' setup is false in the functional mode
    if {![llength $paths] && $delay eq "max" && [string match scan_* [lindex $ports 0]] && [string match *func* $::sdc]} {
        return "untimed"
    }
    if {![llength $paths]} { error "no timed path -$side $ports" }
    return [format "%+.3f ns" [get_property [lindex $paths 0] slack]]
}
set interfaces {
    sym_*                                                   from
    {hsel haddr* htrans* hwrite hsize* hwdata* hready}      from
    {scan_in* scan_en scan_mode}                            from
    llr_*                                                   to
    {hreadyout hrdata* hresp}                               to
    scan_out*                                               to
}
foreach {ports side} $interfaces {
    puts [format "ports: %-50s setup %s, hold %s" $ports [worst max $side $ports] [worst min $side $ports]]
}
