# Flow library

source flow/settings.tcl

set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)
set flow_timed 1
set flow_parasitics -placement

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
    flow_read_sdc $::flow_func_sdc
    source $::platform/setRC.tcl
    flow_hook estimates
    set_dont_use $::dont_use_cells
}

# Read constraints, and stop on any that matches nothing
proc flow_read_sdc {file args} {
    utl::teeStringBegin
    read_sdc {*}$args $file
    set log [utl::teeStringEnd]
    set unmatched [regexp -all -line {not found|does nothing|no valid objects} $log]
    if {$unmatched} { error "constraints in $file match nothing ($unmatched warnings)" }
}

# Time the shift mode beside the functional one, at both corners, so that repairs see its hold checks too
# (rst_n is a clk input there, with a removal check at the reset synchronizer). The functional mode keeps
# the scenes ss and ff that the reports use, and the shift mode gets ss_shift and ff_shift.
proc flow_add_shift_mode {} {
    global corners cell_lib_dir
    set_mode func
    flow_read_sdc $::flow_func_sdc
    flow_read_sdc $::flow_shift_sdc -mode shift
    dict for {corner lib} $corners {
        define_scene ${corner}_shift -mode shift -liberty [list $cell_lib_dir/$lib $::env(FLOW_SRAM_LIB)]
    }
    puts "Modes: [lmap mode [get_modes] {get_name $mode}], scenes: [lmap scene [get_scenes] {get_name $scene}]"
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
            # Once the budgets count from a reference pin, inputs that drive nothing are listed as endpoints
            # without a check. They have no path to time.
            if {[string match "*unconstrained endpoints*" $warning]} {
                set names [lmap name $names { expr {[flow_unloaded_input $name] ? [continue] : $name} }]
                if {![llength $names]} continue
            }
            lappend faults "$warning [lrange $names 0 4]"
        }
    }
    if {[llength $faults]} { error "constraint gaps: [join $faults {; }]" }
    puts "Constraints: check_setup is clean"
}

# Tell whether a name is an input port whose net reaches no cell
proc flow_unloaded_input {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} { return 0 }
    set net [$bterm getNet]
    return [expr {$net eq "NULL" || [llength [$net getITerms]] == 0}]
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

# Repair hold with the correlation margin added to the hold uncertainty of every mode. The repair's own
# margin stays just under 0, because any margin above 0 also pads each endpoint that meets hold narrowly,
# which is the flight ECO's work and not the base's. The caller reads the constraints again afterwards.
proc flow_repair_hold {} {
    set uncertainty [expr {$::hold_uncertainty + $::hold_margin}]
    foreach mode [lmap mode [get_modes] {get_name $mode}] {
        set_mode $mode
        set_clock_uncertainty -hold $uncertainty [all_clocks]
    }
    set_mode func
    repair_timing -hold -hold_margin -0.001
}

# Spare flops, found by name
proc flow_spare_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $::spare_prefix* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} { lappend flops $inst }
    }
    return $flops
}

# Keep the spare flops out of the repair that follows, or release them. They must be free again before the
# clock tree is built and before the database is saved.
proc flow_hold_spare_flops {} {
    set flops [flow_spare_flops]
    if {[llength $flops]} { set_dont_touch [get_cells [lmap inst $flops {$inst getName}]] }
    puts "Spares: [llength $flops] spare flops held out of repair"
}
proc flow_release_spare_flops {} {
    set flops [flow_spare_flops]
    if {[llength $flops]} { unset_dont_touch [get_cells [lmap inst $flops {$inst getName}]] }
}

# Stop if a spare has left its place or a spare flop is still held
proc flow_check_spares {} {
    set spares 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $::spare_prefix* [$inst getName]]} continue
        incr spares
        if {[$inst getPlacementStatus] ne "LOCKED"} { error "spare [$inst getName] is [$inst getPlacementStatus], not LOCKED" }
        if {[$inst findITerm CLK] ne "NULL" && [$inst isDoNotTouch]} { error "spare flop [$inst getName] is still dont_touch" }
    }
    if {$spares} { puts "Spares: $spares spares locked, their flops free" }
}

# Save the stage as database, DEF and report
proc flow_save {{netlist 0}} {
    global build stage
    flow_check_spares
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
    set spares 0
    set spare_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match $::spare_prefix* [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
            incr spares
        }
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + $area}]
            incr taps
        } elseif {[$master getType] eq "CORE_SPACER"} {
            continue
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
    if {$spares} {
        puts $out [format "spare_cells  %d, %.0f um2; without them %d cells, %.1f %% of the free rows" \
                       $spares $spare_area [expr {$cells - $spares}] [expr {100.0 * ($cell_area - $spare_area) / [flow_free_area]}]]
    }
    foreach line $args { puts $out $line }
    if {$::flow_timed} {
        flow_parasitics
        foreach corner [dict keys $corners] {
            puts $out [format "setup_wns_%s  %.3f ns" $corner [worst_slack -max -corner $corner]]
            puts $out [format "setup_tns_%s  %.3f ns" $corner [total_negative_slack -max -corner $corner]]
            puts $out [format "hold_wns_%s   %.3f ns" $corner [worst_slack -min -corner $corner]]
        }
    }
    close $out
    set in [open $file]
    puts [read $in]
    close $in
}

# Wire parasitics: estimated from placement or global routes, or extracted from the detailed routes
proc flow_parasitics {} {
    if {$::flow_parasitics eq "-extracted"} {
        extract_parasitics -for_timing
    } else {
        estimate_parasitics $::flow_parasitics
    }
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
    puts $out "# Feed points for sign-off's IR drop, written by the power grid stage of the flow (flow/pdn.tcl)"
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
        puts $out "power.sources.$name = \[[join $points {, }]\]"
        puts "Feed points: [llength $points] on $name"
    }
    close $out
}

# Walk a clock's tree from its port through buffers, inverters and clock gates. Returns a dict with the
# tree's cells, its sinks as instance/pin names, and the sinks that hang on the port's own net.
proc flow_clock_tree {clock} {
    set block [ord::get_db_block]
    set tree {}
    set sinks {}
    set direct {}
    set root [[$block findBTerm $clock] getNet]
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {[regexp {__(clkbuf|clkdlybuf4s[0-9]+|clkinv|buf|inv|sdlclkp|dlclkp)_[0-9]+$} $master] && $pin in {A CLK}} {
                lappend tree $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } else {
                lappend sinks "[$inst getName]/$pin"
                if {$net eq $root} { lappend direct "[$inst getName]/$pin" }
            }
        }
    }
    return [dict create tree $tree sinks $sinks direct $direct]
}

# Stop on a register or macro clock pin that no tree reaches, a sink on a clock port's own net, or an hclk
# tree that leaves the register bank's corner. Returns a report line for each clock.
proc flow_check_clock_tree {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set faults {}
    set reached {}
    set lines {}
    foreach clock {clk hclk} {
        set found [flow_clock_tree $clock]
        set buffers [lmap inst [dict get $found tree] {
            expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? [continue] : $inst}
        }]
        foreach sink [dict get $found sinks] { dict set reached $sink $clock }
        foreach sink [lrange [dict get $found direct] 0 4] { lappend faults "$sink hangs on the $clock port net" }
        lappend lines [format "%s_tree     %d buffers, %d sinks" $clock [llength $buffers] [llength [dict get $found sinks]]]
        set box($clock) [list 1e9 1e9 -1e9 -1e9]
        foreach inst $buffers {
            lassign [$inst getLocation] x y
            lassign $box($clock) x0 y0 x1 y1
            set box($clock) [list [expr {min($x0, $x / $dbu)}] [expr {min($y0, $y / $dbu)}] [expr {max($x1, $x / $dbu)}] [expr {max($y1, $y / $dbu)}]]
        }
        set sink_box($clock) [list 1e9 1e9 -1e9 -1e9]
        foreach sink [dict get $found sinks] {
            lassign [[$block findInst [file dirname $sink]] getLocation] x y
            lassign $sink_box($clock) x0 y0 x1 y1
            set sink_box($clock) [list [expr {min($x0, $x / $dbu)}] [expr {min($y0, $y / $dbu)}] [expr {max($x1, $x / $dbu)}] [expr {max($y1, $y / $dbu)}]]
        }
        lappend lines [format "%s_area     tree %.0f %.0f %.0f %.0f, sinks %.0f %.0f %.0f %.0f um" $clock {*}$box($clock) {*}$sink_box($clock)]
    }

    # Every register and every macro clock pin
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            foreach pin {clk0 clk1} {
                set name "[$inst getName]/$pin"
                if {![dict exists $reached $name] || [dict get $reached $name] ne "clk"} { lappend faults "$name is not on the clk tree" }
            }
        } elseif {[$inst findITerm CLK] ne "NULL" && [regexp {__s?e?df} [$master getName]]} {
            if {![dict exists $reached "[$inst getName]/CLK"]} { lappend faults "[$inst getName]/CLK is on no tree" }
        }
    }

    # The hclk tree within its sinks' corner, with a margin of 20 um
    lassign $box(hclk) x0 y0 x1 y1
    lassign $sink_box(hclk) sx0 sy0 sx1 sy1
    if {$x0 < $sx0 - 20 || $y0 < $sy0 - 20 || $x1 > $sx1 + 20 || $y1 > $sy1 + 20} {
        lappend faults "the hclk tree reaches outside the register bank's corner"
    }
    if {[llength $faults]} {
        foreach fault [lrange $faults 0 19] { puts "Clock tree fault: $fault" }
        error "[llength $faults] clock tree faults"
    }
    foreach line $lines { puts $line }
    return $lines
}

# Level that a constant net carries, traced back through buffers and inverters to a tie cell: HI, LO or ""
proc flow_tie_level {net} {
    set inverted 0
    for {set depth 0} {$depth < 20} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $::tie_cell} {
            set level [[$driver getMTerm] getName]
            return [expr {$inverted ? ($level eq "HI" ? "LO" : "HI") : $level}]
        }
        if {![regexp {__(buf|inv|clkbuf|clkinv)_[0-9]+$} $master -> kind]} { return "" }
        if {[string match *inv $kind]} { set inverted [expr {!$inverted}] }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# Remove the buffers and tie cells that drive nothing any more, back along their inputs
proc flow_remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set iterm [lindex [$net getITerms] 0]
        if {![$iterm isOutputSignal]} return
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master ne $::tie_cell && ![regexp {__(buf|inv|clkbuf|clkinv)_[0-9]+$} $master]} return
        set input [expr {$master eq $::tie_cell ? "NULL" : [[$inst findITerm A] getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# Give each tied input of the memories' idle port a tie cell of its own, beside its pin. Four of these pins
# stand at 0.68 um pitch on met4, and a tie shared by neighbours needs a wrong-way jog between them that the
# router does not always find.
proc flow_split_memory_ties {} {
    global tie_cell
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $tie_cell]
    set count 0
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    foreach inst $macros {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$net eq "NULL" || ![regexp {^(addr1\[([0-9]+)\]|csb1)$} $pin -> name bit]} continue
            set level [flow_tie_level $net]
            if {$level eq ""} { error "[$inst getName]/$pin is not tied" }
            set own 0
            if {[llength [$net getITerms]] == 2} {
                foreach other [$net getITerms] {
                    if {[[[$other getInst] getMaster] getName] eq $tie_cell} { set own 1 }
                }
            }
            if {$own} continue
            set label [string map {[ _ ] ""} "[$inst getName]_$pin"]
            set tie [odb::dbInst_create $block $master "${label}_tie"]
            set tied [odb::dbNet_create $block "${label}_tied"]
            $iterm disconnect
            $iterm connect $tied
            [$tie findITerm $level] connect $tied
            set box [$iterm getBBox]
            $tie setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            $tie setPlacementStatus PLACED
            flow_remove_dead_drivers $net
            incr count
        }
    }
    puts "Memory ties: $count pins of the idle ports tied on their own"
}
