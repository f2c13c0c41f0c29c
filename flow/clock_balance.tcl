# Clock balance on the routed tree

set ::clock_tree_built 1
source flow/lib.tcl
flow_load 12_clock_balance 11_fill
set flow_parasitics -extracted
set_thread_count $route_threads
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give the cuts the kit's resistance for the extraction, and keep the technology LEF's values to put back
set lef_ohms {}
dict for {layer ohms} $cut_ohms {
    set cut [[ord::get_db_tech] findLayer $layer]
    dict set lef_ohms $layer [$cut getResistance]
    $cut setResistance $ohms
}

# Extract the routed wires and the metal fill with the kit's rules for the slow corner, where the skew
# target is judged, as sign-off extracts them
proc balance_extract {} {
    global pdk build
    extract_parasitics -ext_model_file $pdk/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
    write_spef $build/12_clock_balance.ss.spef
    read_spef -corner ss $build/12_clock_balance.ss.spef
}
balance_extract

# Read the arrival of clk at every register and macro clock pin at ss, without the derates, which the
# sign-off slack already holds
unset_timing_derate
proc balance_arrivals {} {
    set arrivals {}
    foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk0] [get_pins -hierarchical */clk1]] {
        if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
        if {[regexp {clkgate|dlclkp} [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        dict set arrivals [get_full_name $pin] $arrival
    }
    return $arrivals
}
proc balance_skew {arrivals} {
    set values [dict values $arrivals]
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
set arrivals [balance_arrivals]
set functional [dict filter $arrivals script {pin arrival} { expr {![string match $spare_prefix* $pin]} }]
set earliest [tcl::mathfunc::min {*}[dict values $functional]]
set skew_before [balance_skew $arrivals]
puts [format "Balance: %d clk sinks at %.3f to %.3f ns at ss, skew %.3f ns; functional sinks from %.3f ns" \
          [dict size $arrivals] [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] \
          $skew_before $earliest]

# Find the leaf buffers that drive spare flops alone and reach them before every functional sink. Such a
# leaf carries one or two flops, so it switches early once routed, where the tree builder's estimate had it
# level with the loaded leaves.
set early_leaves {}
foreach {pin arrival} $arrivals {
    if {![string match $spare_prefix* $pin] || $arrival >= $earliest} continue
    set net [[[$block findInst [file dirname $pin]] findITerm CLK] getNet]
    set driver [[$net getFirstOutput] getInst]
    set alone 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![string match $spare_prefix* [[$iterm getInst] getName]]} { set alone 0 }
    }
    if {$alone && [regexp {__clkbuf_[0-9]+$} [[$driver getMaster] getName]]} { dict set early_leaves [$driver getName] 1 }
}
puts "Balance: [dict size $early_leaves] leaves of spare flops alone switch before every functional sink"

# Put a delay buffer between a leaf and its spare flops, beside the first flop, and take it out again
proc balance_insert {leaf master} {
    global block
    set net [[[$block findInst $leaf] findITerm X] getNet]
    set flops [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : [$iterm getInst]} }]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${leaf}_delay]
    set delayed [odb::dbNet_create $block [$net getName]_delay]
    $delayed setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $delayed
    foreach flop $flops { [$flop findITerm CLK] connect $delayed }
    $inst setLocation {*}[[lindex $flops 0] getLocation]
    $inst setPlacementStatus PLACED
    return $inst
}
proc balance_remove {leaf} {
    global block
    set inst [$block findInst ${leaf}_delay]
    set net [[$inst findITerm A] getNet]
    set delayed [[$inst findITerm X] getNet]
    foreach iterm [$delayed getITerms] {
        if {![$iterm isOutputSignal]} { $iterm connect $net }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $delayed
}

# Give each such leaf the change that leaves the least skew over all sinks: another buffer in its place, or
# a delay buffer after it, which keeps the leaf's load on its parent and so moves no neighbouring leaf.
# Each change is tried on the extracted wires, and a new net is timed without wire.
set changed {}
foreach leaf [dict keys $early_leaves] {
    set inst [$block findInst $leaf]
    set original [[$inst getMaster] getName]
    set best [list keep $original]
    set best_skew [balance_skew [balance_arrivals]]
    foreach master $balance_buffers {
        if {$master eq $original} continue
        replace_cell [get_cells $leaf] $master
        set skew [balance_skew [balance_arrivals]]
        puts [format "Balance: %s as %s, skew %.3f ns" $leaf $master $skew]
        if {$skew < $best_skew - 0.001} {
            set best [list replace $master]
            set best_skew $skew
        }
    }
    replace_cell [get_cells $leaf] $original
    foreach master $balance_delay_buffers {
        balance_insert $leaf $master
        set skew [balance_skew [balance_arrivals]]
        puts [format "Balance: %s followed by %s, skew %.3f ns" $leaf $master $skew]
        if {$skew < $best_skew - 0.001} {
            set best [list insert $master]
            set best_skew $skew
        }
        balance_remove $leaf
    }
    lassign $best action master
    if {$action eq "replace"} {
        replace_cell [get_cells $leaf] $master
        lappend changed $inst
    }
    if {$action eq "insert"} { lappend changed [balance_insert $leaf $master] }
    puts [format "Balance: %s: %s %s, skew %.3f ns" $leaf $action $master $best_skew]
}
puts "Balance: [llength $changed] cells changed or added"

# Place and route the changes. The filler cells and the metal fill come out first, as in the flight ECO,
# and go back once the changed nets are routed. Every other cell is locked while the placer runs.
set violations 0
set antennas 0
if {[llength $changed]} {
    remove_fillers
    foreach fill [$block getFills] { odb::dbFill_destroy $fill }
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst in $changed || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    set_placement_padding -masters $tie_cell -left 1 -right 1
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set_placement_padding -masters $tie_cell -left 0 -right 0
    check_placement -verbose

    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    set torn {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getName] in $torn} continue
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            lappend torn [$net getName]
        }
    }
    puts "Balance: [llength $torn] nets routed again: $torn"
    global_route -end_incremental
    detailed_route -output_drc $reports/12_clock_balance.drc.rpt -bridge_antennas -verbose 1
    set antennas [check_antennas -report_file $reports/12_clock_balance.antenna.rpt]

    # Count what the router's own checker still finds
    drt::check_drc -output_file $reports/12_clock_balance.check.rpt
    set in [open $reports/12_clock_balance.check.rpt]
    foreach line [split [read $in] "\n"] { if {[string match "violation type:*" $line]} { incr violations } }
    close $in

    # Fill the rows and the metals again
    filler_placement $fill_cells
    check_placement -verbose
    density_fill -rules $platform/fill.json

    # Read the arrivals again on the new wires
    balance_extract
    unset_timing_derate
    set arrivals [balance_arrivals]
}
set skew_after [balance_skew $arrivals]
puts [format "Balance: clk sinks at %.3f to %.3f ns at ss, skew %.3f ns" \
          [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] $skew_after]

# Give the cuts their resistance from the technology LEF again, which the database keeps
dict for {layer ohms} $lef_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

flow_read_sdc $flow_func_sdc
global_connect
flow_check_supplies
flow_check_constraints
flow_save 1
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
flow_report "route_violations $violations" "antenna_nets $antennas" \
    [format "clk_skew_ss  %.3f ns before, %.3f ns after, %d cells changed or added" $skew_before $skew_after [llength $changed]]
