# Revision 2 database

source flow/revision2_settings.tcl
set out $::env(R2_OUT)
set reports $out/reports
file mkdir $reports
set_thread_count $route_threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $out/spliced.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the changed nets
set changed {}
set in [open $out/pins.txt]
foreach line [split [string trim [read $in]] "\n"] {
    set name [lindex [regexp -all -inline {\S+} $line] 0]
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name in $out/spliced.def" }
    dict set changed $name $net
}
close $in
puts "Finish: [dict size $changed] changed nets"

# Bin the changed nets' wires by layer, in squares of 10 um
set bin [expr {10 * $dbu}]
set clearance [expr {int($revision2_fill_clearance * $dbu)}]
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set wires {}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        for {set i [expr {[$shape xMin] / $bin}]} {$i <= [$shape xMax] / $bin} {incr i} {
            for {set j [expr {[$shape yMin] / $bin}]} {$j <= [$shape yMax] / $bin} {incr j} {
                dict lappend wires "$layer $i $j" $box
            }
        }
    }
}

# Take out the metal fill within the fill's clearance of a changed net's wire
set removed 0
set windows {}
set held_fills 0
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    if {$layer ni $revision2_fill_layers} {
        incr held_fills
        continue
    }
    set rect [$fill getRect]
    set x1 [expr {[$rect xMin] - $clearance}]
    set y1 [expr {[$rect yMin] - $clearance}]
    set x2 [expr {[$rect xMax] + $clearance}]
    set y2 [expr {[$rect yMax] + $clearance}]
    set near 0
    for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin && !$near} {incr i} {
        for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin && !$near} {incr j} {
            if {![dict exists $wires "$layer $i $j"]} continue
            foreach box [dict get $wires "$layer $i $j"] {
                lassign $box wx1 wy1 wx2 wy2
                if {$wx1 < $x2 && $x1 < $wx2 && $wy1 < $y2 && $y1 < $wy2} {
                    set near 1
                    break
                }
            }
        }
    }
    if {!$near} continue
    lappend windows [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    odb::dbFill_destroy $fill
    incr removed
}
puts "Fill: $removed shapes taken out beside the new wires"

# Join the windows of the removed fill that touch
set joined 1
while {$joined} {
    set joined 0
    set result {}
    foreach window $windows {
        lassign $window x1 y1 x2 y2
        set merged 0
        for {set k 0} {$k < [llength $result]} {incr k} {
            lassign [lindex $result $k] a1 b1 a2 b2
            if {$x1 <= $a2 && $a1 <= $x2 && $y1 <= $b2 && $b1 <= $y2} {
                lset result $k [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
                set merged 1
                set joined 1
                break
            }
        }
        if {!$merged} { lappend result $window }
    }
    set windows $result
}

# Fill those windows again, clear of the new wires. The fill step fills every metal, so what it adds on the
# held layers is taken out again, which keeps their masks as they were.
foreach window $windows {
    density_fill -rules $platform/fill.json -area [lmap value $window { expr {$value / double($dbu)} }]
}
set added 0
set dropped 0
set count 0
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] ni $revision2_fill_layers} {
        if {[incr count] > $held_fills} {
            odb::dbFill_destroy $fill
            incr dropped
        }
    }
}
set total [llength [$block getFills]]
puts "Fill: [llength $windows] windows filled again, $dropped shapes on held layers dropped, $total shapes in all"

# Check the patched database
set drc_file $reports/drc.rpt
drt::check_drc -output_file $drc_file
set violations 0
set in [open $drc_file]
foreach line [split [read $in] "\n"] { if {[string match "violation type:*" $line]} { incr violations } }
close $in
set wiring [check_wiring -verbose]
set antennas 0
set report [open $reports/antenna.rpt w]
dict for {name net} $changed {
    if {[check_antennas -net $name -report_file $reports/antenna_net.rpt]} {
        incr antennas
        set in [open $reports/antenna_net.rpt]
        puts $report [read $in]
        close $in
    }
}
close $report
file delete $reports/antenna_net.rpt

# List the gate pins over the ratio, which the next round protects with spare diodes
set in [open $reports/antenna.rpt]
set list [open $reports/antenna_pins.txt w]
set net ""
set pin ""
set listed {}
foreach line [split [read $in] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line] && $pin ne ""} {
        # List each pin once, since one diode serves every layer that a pin fails on
        set entry "$net [string map {/ " "} $pin]"
        if {$entry ni $listed} {
            lappend listed $entry
            puts $list $entry
        }
        set pin ""
    }
}
close $in
close $list
puts "Finish: $violations routing violations, $wiring wiring faults, $antennas changed nets over the antenna ratio"
set out_report [open $reports/finish.rpt w]
puts $out_report "changed_nets      [dict size $changed]"
puts $out_report "fill_removed      $removed"
puts $out_report "fill_windows      [llength $windows]"
puts $out_report "fill_total        $total"
puts $out_report "route_violations  $violations"
puts $out_report "wiring_faults     $wiring"
puts $out_report "antenna_nets      $antennas"
close $out_report

write_def $out/final.def
write_db $out/final.odb
write_verilog $out/final.v
