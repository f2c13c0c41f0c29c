# Revision 2 metal-only patch

source flow/revision2_settings.tcl
set start $::env(R2_START)
set out $::env(R2_OUT)
file mkdir $out

read_liberty $cell_lib_dir/[dict get $corners ss]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $start/final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Netlist queries

proc instance {pattern} {
    set found [lmap inst [$::block getInsts] { expr {[string match $pattern [$inst getName]] ? $inst : [continue]} }]
    if {[llength $found] != 1} { error "[llength $found] instances match $pattern" }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return [$iterm getNet]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "net [$net getName] has no driving cell"
}

proc master_name {inst} {
    return [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
}

# Net that a port drives, behind its input buffer if it has one. An antenna diode on the port net is no load.
proc port_net {name} {
    set net [[$::block findBTerm $name] getNet]
    set loads [lmap iterm [$net getITerms] { expr {[regexp {^diode_} [master_name [$iterm getInst]]] ? [continue] : $iterm} }]
    if {[llength $loads] == 1 && [regexp {^(buf|clkbuf)_} [master_name [[lindex $loads 0] getInst]]]} {
        return [pin_net [[lindex $loads 0] getInst] X]
    }
    return $net
}

# Net that a net's signal starts on, traced back through the buffers that repair inserted
proc origin {net} {
    while {[llength [$net getBTerms]] == 0} {
        set source [[driver $net] getInst]
        if {![regexp {^(buf|clkbuf)_} [master_name $source]]} break
        set net [pin_net $source A]
    }
    return $net
}

# Value of a cell's output for the given input values, from its Liberty function
proc evaluate {inst values} {
    set master [[$inst getMaster] getName]
    foreach pin [get_lib_pins -of_objects [get_lib_cells */$master]] {
        if {[get_property $pin direction] eq "output"} { set function [get_property $pin function] }
    }
    set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} [string map {* " && " + " || "} $function] {[dict get $values &]}]
    return [expr [subst $expression]]
}

# Input pins of a cell with their nets
proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { dict set pins [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    return $pins
}

# Value that an input pin, at the given value, forces on the output whatever the other inputs are, or ""
proc forced {inst pin value} {
    set others [lmap name [dict keys [input_pins $inst]] { expr {$name eq $pin ? [continue] : $name} }]
    set result ""
    for {set code 0} {$code < (1 << [llength $others])} {incr code} {
        set values [dict create $pin $value]
        foreach name $others bit [lrange [split [format %016b $code] ""] end-[expr {[llength $others] - 1}] end] {
            dict set values $name $bit
        }
        set output [evaluate $inst $values]
        if {$result eq ""} {
            set result $output
        } elseif {$result != $output} {
            return ""
        }
    }
    return $result
}

# Find the nets that the patch builds on

# Output register and the D nets of its lanes
proc llr_flop {bit} { return [instance [format {u_reorder.llr_data\\\[%d\\\]*} $bit]] }
set sign_bits {5 11}
set lanes {{1 2 3 4} {7 8 9 10}}

# Tap copy: the take is the enable of the copy's clock gate
set tap_gate [instance "u_tap_set.u_staged_gate.*"]
set take [pin_net $tap_gate GATE]

# SHIFT register: its write enable is the select that gives the hwdata bit to the register
set shift_flop [instance {u_regbank.shift\\\[0\\\]*}]
set shift_driver [[driver [pin_net $shift_flop D]] getInst]
set shift_data [origin [port_net hwdata\[4\]]]
set shift_q [pin_net $shift_flop Q]
set write_enable ""
dict for {pin net} [input_pins $shift_driver] {
    if {[origin $net] in [list $shift_data $shift_q]} continue
    set hold ""
    dict for {other other_net} [input_pins $shift_driver] {
        if {$other ne $pin && [origin $other_net] ni [list $shift_data $shift_q]} { set hold $other }
    }
    set works 1
    foreach {enable q data expected} {1 0 1 1  1 1 0 0  0 1 0 1  0 0 1 0} {
        set values [dict create]
        dict for {name net} [input_pins $shift_driver] {
            if {[origin $net] eq $shift_data} { dict set values $name $data } elseif {[origin $net] eq $shift_q} { dict set values $name $q }
        }
        dict set values $pin $enable
        if {$hold ne ""} { dict set values $hold [expr {!$enable}] }
        if {[evaluate $shift_driver $values] != $expected} { set works 0 }
    }
    if {$works} { set write_enable $net }
}
if {$write_enable eq ""} { error "no write enable found at [$shift_driver getName]" }
set hwdata_bit [port_net hwdata\[3\]]

# Read response: the inverse of the read enable is the net that, when high, clears the most hrdata D pins,
# bit 3 among them. Repair may have split it into buffered copies, so the pins are counted by the net that
# the copies start on, and the patch takes the copy at bit 3.
proc hrdata_flop {bit} { return [instance [format {u_regbank.hrdata\\\[%d\\\]*} $bit]] }
set gates {}
set at_bit_3 {}
for {set bit 0} {$bit < 16} {incr bit} {
    set inst [[driver [pin_net [hrdata_flop $bit] D]] getInst]
    dict for {pin net} [input_pins $inst] {
        if {[forced $inst $pin 1] ne "0"} continue
        dict incr gates [[origin $net] getName]
        if {$bit == 3} { dict set at_bit_3 [[origin $net] getName] $net }
    }
}
set count 0
foreach {name hits} [lsort -stride 2 -index 1 -integer -decreasing $gates] {
    if {[dict exists $at_bit_3 $name]} {
        set count $hits
        break
    }
}
if {$count < 3} { error "no read enable found at the hrdata registers" }
set read_n [dict get $at_bit_3 $name]

# CTRL word select: the gate that puts AT_FRAME's next value on its hrdata bit
set at_frame_next [pin_net [instance "u_regbank.at_frame*"] D]
set bit_inputs [dict values [input_pins [[driver [pin_net [hrdata_flop 2] D]] getInst]]]
set ctrl_select ""
foreach iterm [$at_frame_next getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^nand2_|^and2_} [master_name $inst]] || [pin_net $inst [expr {[string match nand* [master_name $inst]] ? "Y" : "X"}]] ni $bit_inputs} continue
    dict for {pin net} [input_pins $inst] { if {$net ne $at_frame_next} { set ctrl_select $net } }
}
if {$ctrl_select eq ""} { error "no CTRL word select found beside [$at_frame_next getName]" }

# The CTRL select's own driver is weak, so the patch takes its inverse from the inverter that it drives
set ctrl_select_n ""
foreach iterm [$ctrl_select getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(inv|clkinv)_} [master_name $inst]]} { set ctrl_select_n [pin_net $inst Y] }
}
if {$ctrl_select_n eq ""} { puts "Nets: no inverter on the CTRL select [$ctrl_select getName], so a spare inverter makes one" }

# ID read select: the term that alone sets the hrdata bits where ID holds a one (16 and 17)
set id_read ""
set first [[driver [pin_net [hrdata_flop 16] D]] getInst]
set second [[driver [pin_net [hrdata_flop 17] D]] getInst]
dict for {pin net} [input_pins $first] {
    if {[forced $first $pin 1] ne "1" || $net ni [dict values [input_pins $second]]} continue
    set id_read $net
}
if {$id_read eq ""} { error "no ID read select found at hrdata 16 and 17" }

puts "Nets: take [$take getName], SHIFT write enable [$write_enable getName], hwdata\[3\] [$hwdata_bit getName]"
puts "Nets: read enable inverted [$read_n getName] (at $count hrdata bits), CTRL select [$ctrl_select getName] and its inverse [expr {$ctrl_select_n eq "" ? "none" : [$ctrl_select_n getName]}], ID read [$id_read getName]"

# Spares

# A spare is free while every input is on its cluster's tie cell
proc free_spare {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] in {CLK SCD SCE RESET_B}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![regexp {^conb_} [master_name [[driver $net] getInst]]]} { return 0 }
    }
    return 1
}

# Clock that reaches a flop's clock pin, traced back through the clock tree
proc flop_clock {inst} {
    set net [pin_net $inst CLK]
    while {[llength [$net getBTerms]] == 0} {
        set net [pin_net [[driver $net] getInst] [expr {[regexp {sdlclkp|dlclkp} [master_name [[driver $net] getInst]]] ? "CLK" : "A"}]]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
    return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# Leave out the spares whose pins an earlier round's router could not reach
set unreachable {}
if {[info exists ::env(R2_UNREACHABLE)] && [file exists $::env(R2_UNREACHABLE)]} {
    set in [open $::env(R2_UNREACHABLE)]
    set unreachable [regexp -all -inline {\S+} [read $in]]
    close $in
}
set spares {}
foreach inst [$block getInsts] {
    if {[$inst getName] in $unreachable} continue
    if {[string match spare_* [$inst getName]] && [free_spare $inst]} { lappend spares $inst }
}
puts "Spares: [llength $spares] free, [llength $unreachable] left out as unreachable"

# Take the free spare of one of the given cells nearest to a place, within a distance cap in um
set used {}
proc take_spare {masters place cap {clock ""}} {
    global spares used dbu
    set best ""
    foreach inst $spares {
        if {[master_name $inst] ni $masters || [dict exists $used [$inst getName]]} continue
        if {$clock ne "" && [flop_clock $inst] ne $clock} continue
        set length [distance [center $inst] $place]
        if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $inst] }
    }
    if {$best eq "" || [lindex $best 0] > $cap * $dbu} {
        error "no free [join $masters { or }] within $cap um of [lmap value $place { expr {$value / $dbu} }]"
    }
    lassign $best length inst
    dict set used [$inst getName] [list [master_name $inst] [expr {$length / double($dbu)}]]
    return $inst
}

# Give each of several places its own free spare of the given cells, each within the cap for its kind, with
# the least longest distance and then the least distance in all
proc assign_spares {caps places} {
    global spares used dbu best
    set candidates {}
    foreach inst $spares {
        if {![dict exists $caps [master_name $inst]] || [dict exists $used [$inst getName]]} continue
        foreach place $places {
            if {[distance [center $inst] $place] <= [dict get $caps [master_name $inst]] * $dbu} {
                lappend candidates $inst
                break
            }
        }
    }
    set best {}
    assign_next $places $candidates {} 0 0 $caps
    if {![llength $best]} { error "no [join [dict keys $caps] { or }] for each of [llength $places] places within [dict values $caps] um" }
    lassign $best longest total choice
    foreach inst $choice place $places {
        dict set used [$inst getName] [list [master_name $inst] [expr {[distance [center $inst] $place] / double($dbu)}]]
    }
    return $choice
}
proc assign_next {places candidates chosen longest total caps} {
    global best dbu
    if {[llength $best] && ($longest > [lindex $best 0] || ($longest == [lindex $best 0] && $total >= [lindex $best 1]))} return
    if {[llength $chosen] == [llength $places]} {
        set best [list $longest $total $chosen]
        return
    }
    set place [lindex $places [llength $chosen]]
    foreach inst $candidates {
        if {$inst in $chosen} continue
        set length [distance [center $inst] $place]
        if {$length > [dict get $caps [master_name $inst]] * $dbu} continue
        assign_next $places $candidates [concat $chosen [list $inst]] [expr {max($longest, $length)}] [expr {$total + $length}] $caps
    }
}

# Centre of the pins that a new cell joins
proc place_of {args} {
    set x 0
    set y 0
    foreach item $args {
        lassign [center $item] item_x item_y
        incr x $item_x
        incr y $item_y
    }
    return [list [expr {$x / [llength $args]}] [expr {$y / [llength $args]}]]
}

# Edits

# Record each changed net's pins before and after, with their shapes for the trim of the old wires
set before {}
proc note {net} {
    global before
    if {[dict exists $before [$net getName]]} return
    dict set before [$net getName] [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        note [$iterm getNet]
        $iterm disconnect
    }
    note $net
    $iterm connect $net
}

set new_nets 0
proc new_net {name} {
    global new_nets
    incr new_nets
    set net [odb::dbNet_create $::block "revision2_$name"]
    $net setSigType SIGNAL
    note $net
    return $net
}

# Drive a load pin through a fresh net from a cell's output
proc drive {cell output load pin name} {
    set net [new_net $name]
    connect $cell $output $net
    connect $load $pin $net
    return $net
}

# LLR_SM, beside the SHIFT register, recirculating through a mux that the SHIFT write enable selects
set mode_flop [take_spare $revision2_flops [center $shift_flop] $revision2_flop_cap hclk]
set mode_mux [take_spare $revision2_muxes [center $mode_flop] $revision2_gate_cap]
set mode_q [pin_net $mode_flop Q]
connect $mode_mux S $write_enable
connect $mode_mux A0 $mode_q
connect $mode_mux A1 $hwdata_bit
set mode_next [drive $mode_mux X $mode_flop D llr_sm_next]

# LLR_SM copy on the clk side, loaded through a mux that the take selects. The flop is the clk spare flop
# nearest the take's driver and the tap copy's clock gate, and the mux the spare mux nearest the flop, so
# that both come from a clk cluster and the take net grows little. A mux taken first could come from the
# register bank's corner, whose spare flops are all on hclk. The flop drives only the repeater beside it,
# which also feeds the mux back.
set copy_flop [take_spare $revision2_flops [place_of [[driver $take] getInst] $tap_gate] $revision2_flop_cap clk]
set copy_mux [take_spare $revision2_muxes [center $copy_flop] $revision2_gate_cap]
connect $copy_mux S $take

# The hclk copy reaches the clk side through repeaters where the way is longer than a new net may run: the
# first beside the flop, then each within the span of the one before and nearer the mux
set mode_feed $mode_q
set source $mode_flop
puts "Patch: LLR_SM runs [expr {[distance [center $mode_flop] [center $copy_mux]] / $dbu}] um from [$mode_flop getName] to [$copy_mux getName]"
while {[distance [center $source] [center $copy_mux]] > $revision2_repeat_length * $dbu} {
    set best ""
    foreach inst $spares {
        if {[master_name $inst] ni $revision2_repeaters || [dict exists $used [$inst getName]]} continue
        set step [distance [center $inst] [center $source]]
        set left [distance [center $inst] [center $copy_mux]]
        if {$source eq $mode_flop} {
            if {$step <= $revision2_gate_cap * $dbu && ($best eq "" || $left < [lindex $best 0])} { set best [list $left $inst] }
            continue
        }
        if {$step > $revision2_repeat_span * $dbu || $left >= [distance [center $source] [center $copy_mux]]} continue
        if {$best eq "" || $left < [lindex $best 0]} { set best [list $left $inst] }
    }
    if {$best eq ""} { error "no repeater on the way from [$source getName] to [$copy_mux getName]" }
    set repeater [lindex $best 1]
    dict set used [$repeater getName] [list [master_name $repeater] [expr {[distance [center $repeater] [center $source]] / double($dbu)}]]
    connect $repeater A $mode_feed
    set mode_feed [new_net "llr_sm_feed_[$repeater getName]"]
    connect $repeater X $mode_feed
    set source $repeater
}
connect $copy_mux A1 $mode_feed
drive $copy_mux X $copy_flop D llr_sm_copy_next
set copy [pin_net $copy_flop Q]

# Carry the copy east to the output register through repeaters: the first beside the copy, since a flop
# drives it, and then as few as keep them within the span of one another
set target [place_of [llr_flop 5] [llr_flop 11]]
set source $copy_flop
set repeaters {}
while {[llength $repeaters] == 0 || [distance [center $source] $target] > $revision2_repeat_length * $dbu} {
    set best ""
    foreach inst $spares {
        if {[master_name $inst] ni $revision2_repeaters || [dict exists $used [$inst getName]]} continue
        set step [distance [center $inst] [center $source]]
        set left [distance [center $inst] $target]
        if {[llength $repeaters] == 0} {
            if {$best eq "" || $step < [lindex $best 0]} { set best [list $step $inst] }
            continue
        }
        if {$step > $revision2_repeat_span * $dbu || $left >= [distance [center $source] $target]} continue
        if {$best eq "" || $left < [lindex $best 0]} { set best [list $left $inst] }
    }
    set repeater [lindex $best 1]
    set step [distance [center $repeater] [center $source]]
    if {$best eq "" || ([llength $repeaters] == 0 && $step > $revision2_gate_cap * $dbu)} {
        error "no repeater on the way from [$source getName] to the output register"
    }
    dict set used [$repeater getName] [list [master_name $repeater] [expr {$step / double($dbu)}]]
    connect $repeater A $copy
    set copy [new_net "llr_sm_copy_[llength $repeaters]"]
    connect $repeater X $copy
    if {![llength $repeaters]} { connect $copy_mux A0 $copy }
    lappend repeaters $repeater
    set source $repeater
}

# Format: in front of each lane's register bits 4:1, XOR the old D net with the lane's sign and LLR_SM. An
# xnor2 takes the lane's term inverted and an xor2 takes it as it is. A mux2 whose select is the old D net
# and whose inputs are both polarities of the term is an XOR that drives harder, and may stand further away.
set bits [concat {*}$lanes]
set cells [assign_spares $revision2_xor_caps [lmap bit $bits { center [llr_flop $bit] }]]
foreach sign $sign_bits lane $lanes {
    set sign_d [pin_net [llr_flop $sign] D]
    set nand [take_spare $revision2_nands [center [llr_flop $sign]] $revision2_gate_cap]
    connect $nand A $sign_d
    connect $nand B $copy
    set negate [new_net "llr_negate_$sign"]
    connect $nand Y $negate
    set term ""
    foreach bit $lane {
        set flop [llr_flop $bit]
        set old_d [pin_net $flop D]
        set cell [lindex $cells [lsearch $bits $bit]]
        if {![string match xnor2_* [master_name $cell]] && $term eq ""} {
            set inverter [take_spare $revision2_inverters [center $nand] $revision2_gate_cap]
            connect $inverter A $negate
            set term [new_net "llr_term_$sign"]
            connect $inverter Y $term
        }
        switch -glob [master_name $cell] {
            xnor2_* {
                connect $cell A $old_d
                connect $cell B $negate
                drive $cell Y $flop D "llr_data_d_$bit"
            }
            xor2_* {
                connect $cell A $old_d
                connect $cell B $term
                drive $cell X $flop D "llr_data_d_$bit"
            }
            mux2_* {
                connect $cell S $old_d
                connect $cell A0 $term
                connect $cell A1 $negate
                drive $cell X $flop D "llr_data_d_$bit"
            }
        }
    }
}

# CTRL[3] reads LLR_SM's next value: D = old | (read & CTRL & LLR_SM next). The read term is a nor2 of the
# inverses of the read enable and the CTRL select, or, where the select has no inverter, a mux2 that passes
# the select while the read enable's inverse is low. Every cell stands by the register, so that the long
# wires hang on the existing drivers.
proc tie_net {inst level} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set tie [[driver [$iterm getNet]] getInst]
        if {[regexp {^conb_} [master_name $tie]]} { return [pin_net $tie $level] }
    }
    error "[$inst getName] has no tie cell"
}
set flop [hrdata_flop 3]
set old_d [pin_net $flop D]
if {$ctrl_select_n ne ""} {
    set read_term [take_spare $revision2_nors [center $flop] $revision2_gate_cap]
    connect $read_term A $ctrl_select_n
    connect $read_term B $read_n
    set read_output Y
} else {
    # Make the CTRL select's inverse with a spare inverter. A mux2 read term would need a fourth mux2 beside
    # the hrdata flops, and the register bank's two clusters hold four, one of them over 150 um away.
    set select_inverter [take_spare $revision2_inverters [center $flop] $revision2_gate_cap]
    connect $select_inverter A $ctrl_select
    set read_term [take_spare $revision2_nors [center $flop] $revision2_gate_cap]
    drive $select_inverter Y $read_term A ctrl_select_n
    connect $read_term B $read_n
    set read_output Y
}
set term [take_spare $revision2_and_or_inverts [center $flop] $revision2_gate_cap]
drive $read_term $read_output $term A1 hrdata_ctrl_3
connect $term A2 $mode_next
connect $term B1 $old_d
set inverter [take_spare $revision2_inverters [center $flop] $revision2_gate_cap]
drive $term Y $inverter A hrdata_term_3
drive $inverter Y $flop D hrdata_d_3

# ID[15:8] reads 2: while ID is read, bit 8 takes the cluster's low tie and bit 9 its high tie. Where the
# mux stands more than 80 um from the old D logic, a spare buf_4 beside that logic drives the way, since a
# single-drive a31oi_1 read 1.067 ns at ss over 128 um on one flight base, against 1.0 ns.
foreach bit {8 9} level {LO HI} {
    set flop [hrdata_flop $bit]
    set old_d [pin_net $flop D]
    set mux [take_spare $revision2_muxes [center $flop] $revision2_gate_cap]
    connect $mux A1 [tie_net $mux $level]
    set source_cell [[driver $old_d] getInst]
    if {[distance [center $mux] [center $source_cell]] > $revision2_weak_reach * $dbu} {
        set repeater [take_spare $revision2_repeaters [center $source_cell] $revision2_gate_cap]
        connect $repeater A $old_d
        drive $repeater X $mux A0 "hrdata_old_$bit"
        puts "Patch: hrdata\[$bit\] old D logic [$source_cell getName] drives the mux through [$repeater getName]"
    } else {
        connect $mux A0 $old_d
    }
    connect $mux S $id_read
    drive $mux X $flop D "hrdata_d_$bit"
}

# Name the outputs of the new registers as the RTL names the registers, so that checks and reports can
# name them without the spares that hold them
set renamed [open $out/renamed.txt w]
foreach {flop name} [list $mode_flop u_regbank.llr_sm $copy_flop u_tap_set.staged_llr_sm] {
    set net [pin_net $flop Q]
    set old [$net getName]
    $net rename $name
    dict set before $name [dict get $before $old]
    dict unset before $old
    puts $renamed "$old $name"
    puts "Rename: [$flop getName] drives $name"
}
close $renamed

# Protect the gate pins that an earlier round found over the antenna ratio with the nearest spare diode. This
# comes after the renames, since the rounds name the nets as the routed database does.
if {[info exists ::env(R2_DIODES)] && [file exists $::env(R2_DIODES)]} {
    set in [open $::env(R2_DIODES)]
    foreach line [split [string trim [read $in]] "\n"] {
        if {$line eq ""} continue
        lassign [regexp -all -inline {\S+} $line] name instance pin
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "no net $name for a diode" }
        set diode [take_spare $revision2_diodes [center [$block findInst $instance]] $revision2_gate_cap]
        connect $diode DIODE $net
        puts "Diode: [$diode getName] on $name for $instance/$pin"
    }
    close $in
}

# Report the spares used, by kind, with their distance from the pins they serve
set report [open $out/spares.rpt w]
puts $report [format "%-32s %-10s %s" spare kind "distance um"]
dict for {name record} $used { puts $report [format "%-32s %-10s %.1f" $name {*}$record] }
close $report
puts "Spares: [dict size $used] used, $new_nets new nets"

# Write each changed net's pins: kept, lost to another net, or new, with their shapes
proc pin_shapes {iterm} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
            switch [$inst getOrient] {
                R0 { }
                MX { lassign [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] x1 y1 x2 y2 }
                MY { lassign [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] x1 y1 x2 y2 }
                R180 { lassign [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] x1 y1 x2 y2 }
                default { error "orientation [$inst getOrient] of [$inst getName] is not handled" }
            }
            lappend shapes [list [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
    }
    return $shapes
}
set list [open $out/pins.txt w]
dict for {name old_pins} $before {
    set net [$block findNet $name]
    set now {}
    foreach iterm [$net getITerms] {
        set key [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        dict set now $key 1
        set state [expr {$key in $old_pins ? "keep" : "new"}]
        foreach shape [pin_shapes $iterm] { puts $list "$name $state [join $key { }] [join $shape { }]" }
    }
    foreach key $old_pins {
        if {[dict exists $now $key]} continue
        set iterm [[$block findInst [lindex $key 0]] findITerm [lindex $key 1]]
        foreach shape [pin_shapes $iterm] { puts $list "$name lost [join $key { }] [join $shape { }]" }
    }
}
close $list
puts "Patch: [dict size $before] nets changed"

write_def $out/patched.def
