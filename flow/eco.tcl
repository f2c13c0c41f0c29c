# Flight ECO

set ::clock_tree_built 1
source flow/lib.tcl
flow_load eco/final final
set reports $build/eco/reports
set parasitics $build/eco/parasitics
file mkdir $reports $parasitics
set started [clock seconds]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time both modes at both corners, as the clock tree stage does. The first set_mode drops the base
# constraints that flow_load read; the ECO constraints follow once the wires are extracted.
set_mode func
set_mode shift
dict for {corner lib} $corners {
    define_scene ${corner}_shift -mode shift -liberty [list $cell_lib_dir/$lib $::env(FLOW_SRAM_LIB)]
}
set_mode func

# Take the parasitics of each corner from the routed wires, with the kit's rules: max RC at ss and min RC
# at ff, as sign-off extracts them. The ECO works to hold margins of a few ps, which placement or global
# route estimates do not resolve. Each round of edits is routed and extracted again before it is judged.
proc eco_extract {} {
    global corners pdk parasitics
    foreach corner [lreverse [dict keys $corners]] {
        set rules [dict get {ss max ff min} $corner]
        extract_parasitics -ext_model_file $pdk/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
        write_spef $parasitics/$corner.spef
    }
    foreach corner [dict keys $corners] {
        foreach scene [list $corner ${corner}_shift] { read_spef -corner $scene $parasitics/$corner.spef }
    }
}
eco_extract

# Read the ECO constraints after the parasitics, so that the port budgets count from the mean clock
# arrival of the extracted tree. With both corners in one session the reference register can differ from
# the one that sign-off picks at each corner alone, and port paths then read up to 0.4 ns apart from
# sign-off's (scan_out[2] at ss).
flow_read_sdc constraints/eco_func.sdc
flow_read_sdc constraints/eco_shift.sdc -mode shift
puts "Modes: [lmap mode [get_modes] {get_name $mode}], scenes: [lmap scene [get_scenes] {get_name $scene}]"

# Count the pins over their transition limit at any scene. The scan enable and test mode are freed for the
# count, since both modes hold them constant and the timer then checks no transition on their nets, while
# sign-off checks every net; the constraints are read again afterwards.
proc eco_slew_violations {} {
    set_mode func
    flow_free_test_straps
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set log [utl::teeStringEnd]
    flow_read_sdc constraints/eco_func.sdc
    set pins {}
    foreach line [split $log "\n"] {
        if {[regexp {^(\S+)\s.*VIOLATED} $line -> pin]} { dict set pins $pin 1 }
    }
    return [dict size $pins]
}

# Failing hold endpoints of a scene, as a dict of endpoint and slack
proc eco_hold_ends {scene} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
        dict set ends [get_full_name [$path endpoint]] [expr {[$path slack] * 1e9}]
    }
    return $ends
}

# Print setup and hold of every scene after a step, and stop if setup at ss fails in either mode, unless
# the step is followed by a setup repair
proc eco_timing {step {setup_checked 1}} {
    global hold_ends hold_worst
    set line [format "%-12s" $step]
    foreach scene [lmap scene [get_scenes] {get_name $scene}] {
        set ends [eco_hold_ends $scene]
        dict set hold_ends $step $scene $ends
        dict set hold_worst $step $scene [worst_slack -min -scene $scene]
        append line [format "  %s setup %+.3f hold %+.3f (%d)" $scene \
            [worst_slack -max -scene $scene] [worst_slack -min -scene $scene] [dict size $ends]]
    }
    append line "  slew [eco_slew_violations]"
    puts "Timing: $line"
    lappend ::timing_lines $line
    if {!$setup_checked} return
    foreach scene {ss ss_shift} {
        set slack [worst_slack -max -scene $scene]
        if {$slack < 0} { error [format "setup at %s fails after %s (%.3f ns)" $scene $step $slack] }
    }
}

# List the worst setup paths through the lane region at ss, with their start, depth and slack
proc eco_lane_paths {file} {
    global lane_cells
    set out [open $file w]
    puts $out "Worst setup paths through the lane region ($lane_cells) at ss, func mode, extracted wires"
    puts $out [format "%8s %6s  %s" "slack ns" "depth" "startpoint -> endpoint"]
    set paths [find_timing_paths -path_delay max -scenes ss -through [get_cells $lane_cells] -group_path_count 20 -endpoint_path_count 1]
    foreach path $paths {
        set cells {}
        foreach pin [[$path path] pins] {
            set inst [$pin instance]
            if {$inst ne "NULL"} { dict set cells [get_full_name $inst] 1 }
        }
        puts $out [format "%8.3f %6d  %s -> %s" [expr {[$path slack] * 1e9}] [expr {max(0, [dict size $cells] - 2)}] \
            [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    }
    close $out
    report_checks -path_delay max -scenes ss -through [get_cells $lane_cells] -group_path_count 3 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 3 >> $file
    puts "Wrote $file"
}

set timing_lines {}
eco_timing base
eco_lane_paths $reports/lane_setup_before.rpt

# Take out the filler cells and the metal fill, which the new cells and wires need room from
remove_fillers
foreach fill [$block getFills] { odb::dbFill_destroy $fill }

# Tell whether a master is a filler, tap, decap or diode, which count as no cell of the budget
proc eco_physical {master} {
    return [expr {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP} ||
                  [string match *__decap_* [$master getName]] || [string match *__fill_* [$master getName]]}]
}

# Record every cell's master, place and orientation, and every signal net's pins
proc eco_net_pins {net} {
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    return [lsort $pins]
}
proc eco_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] [eco_net_pins $net] }
    }
    return [dict create cells $cells nets $nets]
}
set base [eco_snapshot]

# Tell whether a cell is a spare, which the ECO leaves for a later metal-only change
proc eco_spare {name} {
    return [string match $::spare_prefix* $name]
}

# Hold the changes to 3% of the base's standard cells. Fill, tap, decap and diode cells are not counted,
# and neither are the spares, which the ECO may not use.
set base_count 0
set spare_count 0
foreach inst [$block getInsts] {
    if {[eco_spare [$inst getName]]} {
        incr spare_count
    } elseif {![eco_physical [$inst getMaster]]} {
        incr base_count
    }
}
set budget [expr {int(0.03 * $base_count)}]
puts "Budget: $budget cells added, resized or moved, 3% of the $base_count standard cells of the base, $spare_count spares left out"

# Sort the cells into added, resized, moved and removed against a snapshot, by default the base's
proc eco_changes {{reference ""}} {
    if {$reference eq ""} { set reference $::base }
    set was [dict get $reference cells]
    set found [dict create added {} resized {} moved {} removed {}]
    set now {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        dict set now $name 1
        if {[eco_physical $master] || [eco_spare $name]} continue
        if {![dict exists $was $name]} {
            dict lappend found added $name
            continue
        }
        lassign [dict get $was $name] was_master was_location was_orient
        if {[$master getName] ne $was_master} { dict lappend found resized $name }
        if {[$inst getLocation] ne $was_location || [$inst getOrient] ne $was_orient} { dict lappend found moved $name }
    }
    dict for {name record} $was {
        if {[eco_spare $name]} continue
        if {![dict exists $now $name] && ![eco_physical [[ord::get_db] findMaster [lindex $record 0]]]} {
            dict lappend found removed $name
        }
    }
    return $found
}

# Print the changes so far against the budget
proc eco_count {step} {
    global budget
    set changes [eco_changes]
    set counted 0
    set words {}
    foreach kind {added resized moved removed} {
        set count [llength [dict get $changes $kind]]
        if {$kind ne "removed"} { incr counted $count }
        lappend words "$count $kind"
    }
    puts "Changes after $step: [join $words {, }]; $counted of the budget of $budget"
    return $changes
}

# Legalize the cells that changed since a snapshot. Every other cell is locked while the placer runs and
# placed again after it, so the placer moves no neighbour.
proc eco_legalize {reference} {
    global tie_cell
    set was [dict get $reference cells]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $was $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne [dict get $was $name]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    puts "Legalizing with [llength $locked] cells locked"
    set_placement_padding -masters $tie_cell -left 1 -right 1
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # Check without the tie padding, which the base's antenna cells already break beside a few ties
    set_placement_padding -masters $tie_cell -left 0 -right 0
    check_placement -verbose
}

# Count the antenna diodes
proc eco_diodes {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::antenna_diode} { incr count }
    }
    return $count
}

# Route the changes made since a snapshot, inside the incremental global route that was opened before them,
# and time the result on extracted wires. The wires of every net whose pins changed or moved are torn up
# first. Antennas are cured with metal bridges alone. Where a net still breaks the rule, the router runs
# again with its whole cure, which adds a diode or a load there. repair_antennas is not used: on this
# database it judges every net by its global route, and it once added 443 diodes for 12 failing nets.
proc eco_route {step reference {setup_checked 1}} {
    global reports antennas torn
    eco_legalize $reference
    set block [ord::get_db_block]
    set changes [eco_changes $reference]
    set touched {}
    foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
        }
    }
    set was [dict get $reference nets]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $was $name] || [dict get $was $name] ne [eco_net_pins $net]} { dict set touched $name 1 }
    }
    set count 0
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    incr torn $count
    puts "Route: [dict size $touched] nets changed, $count wires torn up"
    global_route -end_incremental

    detailed_route -output_drc $reports/drc.rpt -bridge_antennas -verbose 1
    set antennas [check_antennas -report_file $reports/antenna.rpt]
    puts "Antennas: $antennas nets after the route"
    if {$antennas} {
        detailed_route -output_drc $reports/drc.rpt -verbose 1
        set antennas [check_antennas -report_file $reports/antenna.rpt]
        puts "Antennas: $antennas nets after the second route"
    }
    eco_extract
    eco_timing $step $setup_checked
}

# Route the edits on the base's global routes
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set torn 0
set diodes_before [eco_diodes]

# Repair slew and load against the ECO's 1.0 ns, then route the repair, so that hold is repaired on the
# wires that the slew buffers bring. The scan enable and test mode are free during the repair, so that it
# also reaches their nets, which both modes hold constant and sign-off checks all the same (run eco-1 left
# the scan enable's inverter rebuffer10040 at 1.003 ns in sign-off). The margin covers the difference between the timer's view of a new
# net and its routed wire with the metal fill beside it: with 5%, the input of a new buffer that the
# repair had put under 0.95 ns read 1.01 ns once routed and extracted and 1.03 ns with the fill, 8% above
# the repair's view, so the margin is 12% (eco_slew_margin in the settings).
set round [eco_snapshot]
global_route -start_incremental
flow_free_test_straps
flow_hold_spare_flops
repair_design -slew_margin $eco_slew_margin -cap_margin $repair_cap_margin
flow_release_spare_flops
flow_read_sdc constraints/eco_func.sdc
eco_count slew
eco_route slew $round 0

# Repair slew once more where the routed wires still read over the limit. On one base a buffer of the first
# round, put under its margin, drove the next one at 1.07 ns once routed. This round times those nets as routed.
if {[eco_slew_violations]} {
    set round [eco_snapshot]
    global_route -start_incremental
    flow_free_test_straps
    flow_hold_spare_flops
    repair_design -slew_margin $eco_slew_margin -cap_margin $repair_cap_margin
    flow_release_spare_flops
    flow_read_sdc constraints/eco_func.sdc
    eco_count slew_routed
    eco_route slew_routed $round 0
}

# Win back the setup that slew buffers on a long lane net can take, by sizing cells alone. Every net keeps
# its extracted wire, so the repair times the buffers as routed, where new buffers would be timed without
# wires. In one base a chain of three slew buffers on a 750 um net cost a lane path 0.62 ns at ss.
set eco_setup_margin 0.05
if {min([worst_slack -max -scene ss], [worst_slack -max -scene ss_shift]) < $eco_setup_margin} {
    set round [eco_snapshot]
    global_route -start_incremental
    flow_hold_spare_flops
    repair_timing -setup -setup_margin $eco_setup_margin -sequence size
    flow_release_spare_flops
    eco_count setup
    eco_route setup $round
}

# Repair hold in both modes at both corners, with the test straps of the functional mode free as in the
# base flow. The repair breaks no setup check, and keeps no setup margin beyond that, since this session
# reads the long lane paths at least 0.25 ns below sign-off. The cells stay where they are, and the new
# buffers go into the gaps that the lane padding left, which no padding now keeps free.
set eco_hold_margin 0.02
set round [eco_snapshot]
global_route -start_incremental
flow_free_test_straps
flow_hold_spare_flops
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
flow_release_spare_flops
flow_read_sdc constraints/eco_func.sdc
eco_timing hold

# Mend the endpoints that hold repair left (RSZ-0064) with a delay cell before the endpoint, where setup at
# the endpoint has room for it
set eco_delay_cell sky130_fd_sc_hd__dlygate4sd1_1
set eco_delay_room 1.0
set mended 0
foreach attempt {1 2 3} {
    set pins {}
    foreach scene [lmap scene [get_scenes] {get_name $scene}] {
        dict for {pin slack} [eco_hold_ends $scene] { dict set pins $pin 1 }
    }
    set inserted 0
    foreach pin [dict keys $pins] {
        if {![llength [get_pins -quiet $pin]]} {
            puts "Hold: $pin left, a port takes no delay cell"
            continue
        }
        set setup [get_property [get_pins $pin] slack_max]
        if {$setup < $eco_delay_room} {
            puts [format "Hold: %s left, %.3f ns of setup slack is too little for a delay cell" $pin $setup]
            continue
        }
        insert_buffer -load_pins [get_pins $pin] -buffer_cell $eco_delay_cell -buffer_name hold_eco -net_name hold_eco_net
        incr inserted
    }
    if {!$inserted} break
    incr mended $inserted
    eco_timing mend$attempt
}
puts "Hold: $mended endpoints mended with $eco_delay_cell"
set changes [eco_changes $round]
set shifted [lmap name [dict get $changes moved] { expr {$name in [dict get $changes resized] ? [continue] : $name} }]
puts "Placement: [llength $shifted] cells moved by hold repair without a new size"
eco_count hold
eco_route routed $round

# Count what the router's own checker finds
drt::check_drc -output_file $reports/check_drc.rpt
set violations 0
set in [open $reports/check_drc.rpt]
foreach line [split [read $in] "\n"] { if {[string match "violation type:*" $line]} { incr violations } }
close $in
set diodes [expr {[eco_diodes] - $diodes_before}]
puts "Route: $violations violations, $antennas antenna nets, $diodes diodes"

# Fill the rows and the metals again
filler_placement $fill_cells
check_placement -verbose
density_fill -rules $platform/fill.json
global_connect
flow_check_supplies

# Time the result on freshly extracted wires, with the fill in place
eco_extract
eco_timing final
eco_lane_paths $reports/lane_setup_after.rpt
flow_check_constraints

# Compare every spare with the base: none may be added, removed, resized, moved or turned
set base_cells [dict get $base cells]
set spare_changes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![eco_spare $name]} continue
    if {![dict exists $base_cells $name]} {
        lappend spare_changes "$name added"
    } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne [dict get $base_cells $name]} {
        lappend spare_changes "$name changed"
    }
}
dict for {name record} $base_cells {
    if {[eco_spare $name] && [$block findInst $name] eq "NULL"} { lappend spare_changes "$name removed" }
}
puts "Spares: $spare_count in the base, [llength $spare_changes] changed"

# Report the changes against the budget, and the hold endpoints fixed
set changes [eco_count final]
set counted [llength [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]]]
set cell_area 0.0
set hold_area 0.0
set eco_hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[eco_physical $master] || [eco_spare [$inst getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        if {![dict exists $base_cells [$inst getName]]} { set eco_hold_area [expr {$eco_hold_area + $area}] }
    }
}
set out [open $reports/eco.rpt w]
puts $out "stage         eco"
puts $out "base_cells    $base_count standard cells, fill, tap, decap and diode cells and spares left out"
puts $out "spares        $spare_count, [llength $spare_changes] added, removed, resized or moved"
puts $out [format "budget        %d cells, 3%% of the base" $budget]
foreach kind {added resized moved removed} {
    puts $out [format "%-13s %d" cells_$kind [llength [dict get $changes $kind]]]
}
puts $out [format "changed       %d of %d (added + resized + moved)" $counted $budget]
puts $out "diodes        $diodes"
puts $out "nets_torn     $torn"
puts $out "route_violations $violations"
puts $out "antenna_nets  $antennas"
puts $out [format "hold_area     %.0f um2 of %.0f um2 of cells (%.2f%%), %.0f um2 added by the ECO" \
               $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}] $eco_hold_area]
foreach scene [lmap scene [get_scenes] {get_name $scene}] {
    set before [dict get $hold_ends base $scene]
    set after [dict get $hold_ends final $scene]
    set fixed [llength [lmap pin [dict keys $before] { expr {[dict exists $after $pin] ? [continue] : $pin} }]]
    puts $out [format "hold_%-8s %d endpoints failed, %d fixed, %d fail now; worst %.3f ns before, %.3f ns after" \
                   $scene [dict size $before] $fixed [dict size $after] [dict get $hold_worst base $scene] \
                   [dict get $hold_worst final $scene]]
}
puts $out "timing by step (setup and hold slack in ns, failing hold endpoints in brackets, pins over their slew limit)"
foreach line $timing_lines { puts $out "  $line" }
puts $out [format "runtime       %d s" [expr {[clock seconds] - $started}]]
close $out
set out [open $reports/changed_cells.txt w]
foreach kind {added resized moved} {
    foreach name [dict get $changes $kind] { puts $out "$kind $name" }
}
close $out
set in [open $reports/eco.rpt]
puts [read $in]
close $in

# Stop on what the ECO may not leave behind
set faults {}
if {$counted > $budget} { lappend faults "$counted changed cells exceed the budget of $budget" }
if {[llength $spare_changes]} { lappend faults "spares touched: [lrange $spare_changes 0 4]" }
if {$violations} { lappend faults "$violations routing violations" }
if {$antennas} { lappend faults "$antennas antenna nets" }
if {$hold_area >= 0.08 * $cell_area} { lappend faults "hold buffers take 8% of the cell area or more" }
foreach scene [lmap scene [get_scenes] {get_name $scene}] {
    if {[worst_slack -min -scene $scene] < 0} { lappend faults "hold fails at $scene" }
}
if {[eco_slew_violations]} { lappend faults "pins over their transition limit" }
if {[llength $faults]} { error "ECO faults: [join $faults {; }]" }

flow_save 1
