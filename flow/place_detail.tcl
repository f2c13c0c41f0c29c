# Detailed placement

source flow/lib.tcl
flow_load 7_place_detail 6_repair

flow_lane_padding

# Keep tie cells a site away from their neighbours, which breaks npc.2 on some cells
set_placement_padding -masters $tie_cell -left 1 -right 1

# Move each clock gate to the middle of the registers that it clocks, so that the tree behind the gate
# starts among its sinks. Global placement puts a gate by its enable logic, up to 500 um from them.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    lassign [$inst getLocation] old_x old_y
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    puts [format "Clock gate %s to the middle of its %d registers, %.0f um" [$inst getName] [llength $xs] \
              [expr {(abs($x - $old_x) + abs($y - $old_y)) / double([$block getDbUnitsPerMicron])}]]
}

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose
flow_check_macros
global_connect
flow_check_supplies
flow_check_constraints
flow_save 1
flow_report
