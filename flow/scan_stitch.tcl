# Scan stitching by location

source flow/lib.tcl
flow_load 5_scan_stitch 4_spares

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sort the scan flops by clock domain
set total 0
foreach clock {clk hclk} {
    set flops($clock) {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[[$inst getMaster] getName] ni $scan_masters} continue
        lappend flops($clock) $inst
    }
    incr total [llength $flops($clock)]
}
set unclocked [expr {-$total}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} { incr unclocked }
}
if {$unclocked} { error "$unclocked scan flops are on neither clk nor hclk, or on both" }

# Share the chains out in proportion to each domain's flops, at least one each
set chains(hclk) [expr {max(1, round(double($scan_chains) * [llength $flops(hclk)] / $total))}]
set chains(clk) [expr {$scan_chains - $chains(hclk)}]
if {$chains(hclk) != [llength $scan_hclk_chains]} {
    error "hclk needs $chains(hclk) chains, but the constraints time [llength $scan_hclk_chains] on hclk"
}
puts "Scan: [llength $flops(clk)] flops in $chains(clk) clk chains, [llength $flops(hclk)] in $chains(hclk) hclk chains"

# Group each synchronizer's stages, first stage first, so that a first stage feeds nothing but its next stage
proc stitch_units {flops} {
    global sync_pattern
    set units {}
    set groups [dict create]
    set pattern "^(.*[string trim $sync_pattern *]\[^.\]*)\\."
    foreach inst $flops {
        set name [$inst getName]
        if {[regexp $pattern $name -> group]} {
            dict lappend groups $group $inst
        } else {
            lappend units [list $inst]
        }
    }
    dict for {group members} $groups {
        set ordered {}
        while {[llength $members]} {
            set next ""
            foreach inst $members {
                set source [[[$inst findITerm D] getNet] getName]
                set fed 0
                foreach other $members {
                    if {$other ne $inst && [[[$other findITerm Q] getNet] getName] eq $source} { set fed 1 }
                }
                if {!$fed} { set next $inst ; break }
            }
            if {$next eq ""} { error "synchronizer $group has no first stage" }
            lappend ordered $next
            set members [lsearch -all -inline -not -exact $members $next]
        }
        lappend units $ordered
    }
    return $units
}

# Tell whether a flop has a set or reset pin on a live net, not on a tie cell
proc stitch_has_reset {inst} {
    global tie_cell
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set tied 0
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $tie_cell} { set tied 1 }
        }
        if {!$tied} { return 1 }
    }
    return 0
}

# Pick the last lone flop with a reset as the chain's tail. A tail without one leaves scan_out unknown in
# functional mode until the data path has been clocked, and a synchronizer stage must never end a chain.
proc stitch_reset_tail {units} {
    global sync_pattern
    for {set index [expr {[llength $units] - 1}]} {$index >= 0} {incr index -1} {
        set unit [lindex $units $index]
        if {[llength $unit] != 1} continue
        set inst [lindex $unit 0]
        if {[string match $sync_pattern [$inst getName]]} continue
        if {[stitch_has_reset $inst]} { return $index }
    }
    error "no flop with a reset to end a chain of [llength $units] units"
}

# Order units along a serpentine of horizontal bands and cut the sequence into chains of equal length.
# Each chain then runs east through its lower half and back west through its upper half, so that both of
# its ends lie at the west, near the scan pins on the north edge.
proc unit_place {unit} {
    global dbu
    set location [[lindex $unit 0] getLocation]
    return [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
}
proc serpentine {units band vertical} {
    set keyed {}
    foreach unit $units {
        lassign [unit_place $unit] x y
        if {$vertical} { lassign [list $y $x] x y }
        set strip [expr {int($y / $band)}]
        lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] $unit]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}
proc stitch_order {units chain_count} {
    global scan_band_height
    set sorted [serpentine $units $scan_band_height 0]
    set count 0
    foreach unit $sorted { incr count [llength $unit] }
    set per_chain [expr {double($count) / $chain_count}]
    set pieces {}
    set piece {}
    set placed 0
    foreach unit $sorted {
        if {[llength $piece] && $placed + [llength $unit] / 2.0 > $per_chain * ([llength $pieces] + 1) && [llength $pieces] < $chain_count - 1} {
            lappend pieces $piece
            set piece {}
        }
        lappend piece $unit
        incr placed [llength $unit]
    }
    lappend pieces $piece
    set chains {}
    foreach piece $pieces {
        set ys [lsort -real [lmap unit $piece {lindex [unit_place $unit] 1}]]
        set middle [lindex $ys [expr {[llength $ys] / 2}]]
        set lower {}
        set upper {}
        foreach unit $piece {
            if {[lindex [unit_place $unit] 1] < $middle} { lappend lower $unit } else { lappend upper $unit }
        }
        set ordered [concat [serpentine $lower $scan_band_height 1] [lreverse [serpentine $upper $scan_band_height 1]]]
        set tail [stitch_reset_tail $ordered]
        set ordered [concat [lreplace $ordered $tail $tail] [lrange $ordered $tail $tail]]
        set chain {}
        foreach unit $ordered { lappend chain {*}$unit }
        lappend chains $chain
    }
    return $chains
}

# Net of a pin, made if the pin is open
proc stitch_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Buffer next to a placed cell
proc stitch_buffer {name near input output} {
    global db scan_port_buffer
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [$db findMaster $scan_port_buffer] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation {*}[$near getLocation]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Free a scan output port from its tie-off
proc stitch_free_output {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$driver getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
        }
        if {!$used} {
            foreach other [$driver getITerms] {
                set input [$other getNet]
                if {$input ne "NULL" && ![$other isOutputSignal] && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
                    $other disconnect
                    if {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} { odb::dbNet_destroy $input }
                }
            }
            odb::dbInst_destroy $driver
        }
    }
}

# Place of a port's pin
proc port_place {name} {
    global dbu
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Take the lone flop nearest a pin out of the units. Only flops on the ungated clk net qualify, since a
# gated branch arrives later than the mean that the port budgets count from, and a tail needs a reset.
proc take_nearest {units_name pin with_reset} {
    upvar $units_name units
    global sync_pattern
    lassign [port_place $pin] pin_x pin_y
    set best -1
    set best_distance 0
    set index 0
    foreach unit $units {
        set inst [lindex $unit 0]
        if {[llength $unit] == 1 && ![string match $sync_pattern [$inst getName]]
            && [[[$inst findITerm CLK] getNet] getName] eq "clk" && (!$with_reset || [stitch_has_reset $inst])} {
            lassign [unit_place $unit] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        incr index
    }
    if {$best < 0} { error "no flop on the ungated clk net is left for $pin" }
    set inst [lindex $units $best 0]
    set units [lreplace $units $best $best]
    puts [format "Scan: %s takes %s, %.0f um away" $pin [$inst getName] $best_distance]
    return $inst
}

# Start and end each clk chain at the flops nearest its own scan_in and scan_out pins, so that the port wires
# stay short, and order the rest of the chain by location between them
set units(hclk) [stitch_units $flops(hclk)]
set units(clk) [stitch_units $flops(clk)]
set heads {}
set tails {}
for {set index $chains(hclk)} {$index < $scan_chains} {incr index} {
    lappend heads [take_nearest units(clk) "scan_in\[$index\]" 0]
    lappend tails [take_nearest units(clk) "scan_out\[$index\]" 1]
}

# Stitch: scan_in to the first SCD, each Q to the next SCD, the last Q to scan_out
set report [open $reports/scan_chains.txt w]
set index 0
foreach clock {hclk clk} {
    set order [stitch_order $units($clock) $chains($clock)]
    if {$clock eq "clk"} {
        set order [lmap chain $order head $heads tail $tails { concat [list $head] $chain [list $tail] }]
    }
    foreach chain $order {
        set head [lindex $chain 0]
        set tail [lindex $chain end]
        set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
        stitch_buffer "scan_in_buffer_$index" $head $scan_in [odb::dbNet_create $block "scan_in_$index"]
        [$head findITerm SCD] connect [$block findNet "scan_in_$index"]
        set previous $head
        foreach inst [lrange $chain 1 end] {
            [$inst findITerm SCD] connect [stitch_net $previous Q]
            set previous $inst
        }
        set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]
        stitch_free_output $scan_out
        stitch_buffer "scan_out_buffer_$index" $tail [stitch_net $tail Q] $scan_out
        puts $report "chain $index $clock [llength $chain] [$head getName] [$tail getName]"
        foreach inst $chain { puts $report "  [$inst getName]" }
        puts "Chain $index: $clock, [llength $chain] flops"
        incr index
    }
}
close $report

global_connect
flow_check_supplies

flow_check_constraints
flow_save 1
flow_report
