# Hand-off view checks

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh flow/handoff_check.tcl FOLDER GDS_LOG"
    exit 2
}
lassign $argv folder gds_log
set faults 0

proc check {view ok text} {
    if {$ok} {
        puts "  ok    $view: $text"
    } else {
        puts "  FAIL  $view: $text"
        incr ::faults
    }
}

proc slurp {file {mode r}} {
    set in [open $file $mode]
    set text [read $in]
    close $in
    return $text
}

# Read the database's die, ports and extracted net count
set facts [slurp $folder/work/database.txt]
regexp -line {^die (\S+) (\S+)$} $facts -> die_width die_height
regexp -line {^ports (.*)$} $facts -> ports
regexp -line {^nets (\d+)$} $facts -> nets
set signals [lmap port $ports { expr {$port in {VDD VSS} ? [continue] : $port} }]
puts "Database: die $die_width x $die_height um, [llength $ports] ports, $nets extracted nets"

set views {
    rsse.gds rsse.lef rsse.v rsse_func.sdc rsse_shift.sdc sdc.tcl
    rsse_ss_100C_1v60.lib rsse_ff_n40C_1v95.lib rsse_ss_100C_1v60.spef rsse_ff_n40C_1v95.spef
}
foreach view $views {
    set file $folder/$view
    check $view [expr {[file exists $file] && [file size $file] > 1000}] \
        "[expr {[file exists $file] ? [file size $file] : 0}] bytes"
}

# GDS: whole stream, and pin shapes copied to the drawing datatype
set gds [slurp $folder/rsse.gds rb]
binary scan [string range $gds 0 3] H8 head
binary scan [string range $gds end-3 end] H8 tail
check rsse.gds [expr {$head eq "00060002" && $tail eq "00040400"}] "stream opens with HEADER and closes with ENDLIB"
set copied [regexp -all -line {^gds: [1-9][0-9]* pin shapes of met[1-5] copied to [0-9]+/20$} [slurp $gds_log]]
check rsse.gds [expr {$copied > 0}] "pin shapes on datatype 20 for $copied metal layers"

# LEF: outline of the die, every port a pin, supplies on met5
set lef [slurp $folder/rsse.lef]
set size [regexp -inline {MACRO rsse\s.*?SIZE (\S+) BY (\S+) ;} $lef]
check rsse.lef [expr {[llength $size] == 3 && abs([lindex $size 1] - $die_width) < 0.001 && abs([lindex $size 2] - $die_height) < 0.001}] \
    "macro size [lrange $size 1 2] against the die"
set missing [lmap port $ports { expr {[string first "\n  PIN $port\n" $lef] >= 0 ? [continue] : $port} }]
check rsse.lef [expr {![llength $missing]}] "[expr {[llength $ports] - [llength $missing]}] of [llength $ports] ports as PIN [lrange $missing 0 4]"
check rsse.lef [regexp {PIN VDD\s+DIRECTION INOUT ;\s+USE POWER ;\s+PORT\s+LAYER met5} $lef] "VDD on met5"
check rsse.lef [regexp {PIN VSS\s+DIRECTION INOUT ;\s+USE GROUND ;\s+PORT\s+LAYER met5} $lef] "VSS on met5"
check rsse.lef [regexp {END rsse\s+END LIBRARY\s*$} $lef] "ends with the macro and the library"

# Liberty: ports and the arcs of the symbol and LLR streams, at each corner
foreach view {rsse_ss_100C_1v60 rsse_ff_n40C_1v95} {
    set lib [slurp $folder/$view.lib]
    check $view.lib [expr {[info complete $lib] && [regexp -line "^library \\($view\\)" $lib]}] "library $view, braces balanced"
    set missing [lmap port $signals { expr {[string first "pin(\"$port\")" $lib] >= 0 ? [continue] : $port} }]
    check $view.lib [expr {![llength $missing]}] "[expr {[llength $signals] - [llength $missing]}] of [llength $signals] signal ports [lrange $missing 0 4]"
    foreach {pin type} {sym_valid setup_rising llr_valid rising_edge} {
        set start [string first "pin(\"$pin\")" $lib]
        set end [string first "    pin(" $lib [expr {$start + 1}]]
        set body [string range $lib $start [expr {$end < 0 ? "end" : $end}]]
        check $view.lib [expr {$start >= 0 && [regexp "related_pin : \"clk\";\\s+timing_type : $type;" $body]}] "$type arc from clk on $pin"
    }
}

# Netlist: every port declared, module closed
set netlist [slurp $folder/rsse.v]
set names [lsort -unique [lmap port $signals { regsub {\[\d+\]$} $port {} }]]
set missing [lmap name $names { expr {[regexp "\\n (input|output)( \\\[\\d+:\\d+\\\])? $name;" $netlist] ? [continue] : $name} }]
check rsse.v [expr {[regexp {^module rsse \(} $netlist] && ![llength $missing]}] "module rsse declares [expr {[llength $names] - [llength $missing]}] of [llength $names] ports [lrange $missing 0 4]"
check rsse.v [regexp {\nendmodule\s*$} $netlist] "ends with endmodule"

# SPEF: one closed entry for each extracted net
foreach view {rsse_ss_100C_1v60 rsse_ff_n40C_1v95} {
    set spef [slurp $folder/$view.spef]
    set entries [regexp -all -line {^\*D_NET } $spef]
    set closed [regexp -all -line {^\*END\s*$} $spef]
    check $view.spef [expr {[regexp -line {^\*DESIGN "rsse"$} $spef] && $entries == $nets && $closed == $nets}] \
        "$entries nets, $closed closed, against $nets in the database"
}

# SDC: both clocks, the mode, and every sourced file beside it
foreach mode {func shift} {
    set sdc [slurp $folder/rsse_$mode.sdc]
    set sourced [regexp -all -inline -line {^\s*source .*\] (\S+)\]\s*$} $sdc]
    set beside [lmap {line name} $sourced { expr {[file exists $folder/$name] ? $name : [continue]} }]
    check rsse_$mode.sdc [expr {[info complete $sdc] && [regexp -line "^set mode $mode$" $sdc]}] "mode $mode, braces balanced"
    check rsse_$mode.sdc [expr {[regexp {create_clock -name clk } $sdc] && [regexp {create_clock -name hclk } $sdc]}] "clocks clk and hclk"
    check rsse_$mode.sdc [expr {[llength $beside] == [llength $sourced] / 2 && ![regexp -line {^\s*source [^\[]} $sdc]}] \
        "sources only files beside it ([join $beside {, }])"
}

if {$faults} {
    puts "Hand-off: $faults checks failed"
    exit 1
}
puts "Hand-off: every check passed"
