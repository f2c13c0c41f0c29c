# Flow library

source flow/settings.tcl

set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)
set flow_timed 1

# Run a tool hook for this step when the tool set provides one
proc flow_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
    }
}

# Load libraries, the design and the functional constraints
proc flow_load {stage {from ""}} {
    global corners cell_lib_dir tech_lef cell_lef sram_lef build
    set ::stage $stage
    puts "== $stage"
    define_corners {*}[dict keys $corners]
    dict for {corner lib} $corners {
        read_liberty -corner $corner $cell_lib_dir/$lib
        read_liberty -corner $corner $::env(FLOW_SRAM_LIB)
    }
    if {$from eq ""} {
        read_lef $tech_lef
        read_lef $cell_lef
        read_lef $sram_lef
        read_verilog $::env(FLOW_NETLIST)
        link_design rsse
    } else {
        read_db $build/$from.odb
    }
    flow_read_sdc constraints/func.sdc
    source $::platform/setRC.tcl
    flow_hook estimates
    set_dont_use $::dont_use_cells
}

# Read constraints, and stop on any that matches nothing
proc flow_read_sdc {file} {
    utl::teeStringBegin
    read_sdc $file
    set log [utl::teeStringEnd]
    set unmatched [regexp -all -line {not found|does nothing|no valid objects} $log]
    if {$unmatched} { error "constraints in $file match nothing ($unmatched warnings)" }
}

# Stop on a gap in the constraints: an unclocked register, an untimed endpoint, a loop, or a port without a
# budget other than the asynchronous inputs
proc flow_check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose
    set log [utl::teeStringEnd]
    set faults {}
    set warning ""
    foreach line [split $log "\n"] {
        if {[regexp {^Warning: (.*)} $line -> warning]} {
            dict set found $warning {}
        } elseif {$warning ne "" && [regexp {^\s+(\S+)} $line -> name]} {
            dict lappend found $warning $name
        }
    }
    if {[info exists found]} {
        dict for {warning names} $found {
            if {[string match "*missing set_input_delay*" $warning]} {
                set names [lmap name $names { expr {$name in $::asynchronous_inputs ? [continue] : $name} }]
                if {![llength $names]} continue
            }
            lappend faults "$warning [lrange $names 0 4]"
        }
    }
    if {[llength $faults]} { error "constraint gaps: [join $faults {; }]" }
    puts "Constraints: check_setup is clean"
}

# Pad the lane cells
proc flow_lane_padding {} {
    set cells [get_cells -quiet $::lane_cells]
    if {![llength $cells]} { error "no cell matches the lane pattern $::lane_cells" }
    set_placement_padding -instances $cells -left $::lane_padding -right $::lane_padding
    puts "Padding [llength $cells] lane cells"
}

# Time the scan enable and test mode as free inputs, so that repair also sees the shift paths.
proc flow_free_test_straps {} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
}

# Save the stage as database, DEF and report
proc flow_save {{netlist 0}} {
    global build stage
    write_db $build/$stage.odb
    write_def $build/$stage.def
    if {$netlist} { write_verilog $build/$stage.v }
    puts "Wrote $build/$stage.odb"
}

# Summarize slack, area and utilization of the stage
proc flow_report {args} {
    global reports stage corners
    set file $reports/$stage.rpt
    set out [open $file w]
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cell_area 0.0
    set macro_area 0.0
    set tap_area 0.0
    set cells 0
    set taps 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + $area}]
            incr taps
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    puts $out "stage        $stage"
    puts $out [format "cells        %d" $cells]
    puts $out [format "cell_area    %.0f um2" $cell_area]
    puts $out [format "taps         %d, %.0f um2" $taps $tap_area]
    puts $out [format "macro_area   %.0f um2" $macro_area]
    puts $out [format "core_area    %.0f um2" $core_area]
    puts $out [format "free_rows    %.0f um2, the core without macros and keep-outs" [flow_free_area]]
    puts $out [format "utilization  %.1f %% of the free rows" [expr {100.0 * $cell_area / [flow_free_area]}]]
    foreach line $args { puts $out $line }
    if {$::flow_timed} {
        estimate_parasitics -placement
        foreach corner [dict keys $corners] {
            puts $out [format "setup_wns_%s  %.3f ns" $corner [worst_slack -max -corner $corner]]
            puts $out [format "setup_tns_%s  %.3f ns" $corner [total_negative_slack -max -corner $corner]]
        }
    }
    close $out
    set in [open $file]
    puts [read $in]
    close $in
}

# Placeable area: the rows, which are cut around the macros and their halos
proc flow_free_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set area [expr {$area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
    return $area
}

# Stop on a macro that is unplaced, off the grid, outside the core or on another macro
proc flow_check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is [$inst getPlacementStatus]" }
        set box [$inst getBBox]
        if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "$name is off the manufacturing grid" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name reaches outside the core"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $faults]} {
        foreach fault $faults { puts "Macro fault: $fault" }
        error "[llength $faults] macro placement faults"
    }
    puts "Macros: [expr {[llength $boxes] / 2}] placed legally"
}

# Stop on a supply pin that is not on VDD or VSS
proc flow_check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                if {[incr open] <= 10} { puts "Supply fault: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted" }
            }
        }
    }
    if {$open} { error "$open supply pins are not on their supply net" }
    puts "Supplies: every supply pin is on its net"
}

# Stop on a supply net that is not in one piece
proc flow_check_grid {} {
    foreach net {VDD VSS} {
        check_power_grid -net $net -error_file $::reports/$::stage.$net.grid
    }
    puts "Grid: VDD and VSS are each in one piece"
}

# Write the feed points, the ends of the met5 straps on the west and east die edges, for sign-off's IR drop
proc flow_write_sources {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set out [open $::reports/power_sources.toml w]
    foreach name {VDD VSS} {
        set points {}
        foreach swire [[$block findNet $name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
                if {[$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} continue
                set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
                foreach x [list [expr {([$die xMin] + 1000) / double($dbu)}] [expr {([$die xMax] - 1000) / double($dbu)}]] {
                    lappend points [format {["met5", %.3f, %.3f]} $x $y]
                }
            }
        }
        puts $out "sources.$name = \[[join $points {, }]\]"
        puts "Feed points: [llength $points] on $name"
    }
    close $out
}
