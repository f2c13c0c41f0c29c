# Read-back of the block's netlist, parasitics and constraints

source flow/settings.tcl
source flow/handoff_settings.tcl
set folder $::env(HANDOFF_VIEWS)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set sdc $::env(HANDOFF_SDC)
set result $::env(HANDOFF_RESULT)
regexp {__(\w+)\.lib$} [dict get $handoff_corners $corner] -> view
puts "== $mode at $corner from $sdc"

# Run a reader and stop on any warning that it gives, such as a name that matches nothing
proc quietly {args} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $args} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} { error $message }
    if {[regexp -line {^Warning.*$} $log warning]} { error "[lindex $args 0] warned: $warning" }
}

# Load one corner, as the chip's timer does for each of its runs
quietly read_liberty $cell_lib_dir/[dict get $handoff_corners $corner]
quietly read_liberty $::env(HANDOFF_SRAM_LIB)
quietly read_verilog $folder/rsse.v
quietly link_design rsse
quietly read_spef $folder/rsse_$view.spef

# The project's own constraints count their budgets from the tree only when told that it is built
if {$::env(HANDOFF_FROM) eq "project"} { set ::clock_tree_built 1 }
quietly read_sdc $sdc

# Report the clock latency and the worst path of each port interface
sta::redirect_string_begin
report_clock_latency -digits 3
set latency [sta::redirect_string_end]
puts -nonewline $latency
set out [open $result w]
foreach clock {clk hclk} {
    if {![regexp "Clock $clock\nrise -> rise\n.*?\n\\s*(\[-0-9.\]+)\\s+(\[-0-9.\]+) latency\n" $latency -> early late]} {
        error "no rising latency of $clock in the report"
    }
    puts $out "latency $clock $early $late"
}
set interfaces {
    sym_in   -from {sym_valid sym_frame sym_data[*]}
    llr_out  -to   {llr_valid llr_frame llr_data[*]}
    ahb_in   -from {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}
    ahb_out  -to   {hreadyout hrdata[*] hresp}
    scan_in  -from {scan_in[*] scan_en scan_mode}
    scan_out -to   {scan_out[*]}
}
# The scan ports' setup is false in the functional mode, so there they must have no max path at all
set untimed {func {scan_in max scan_out max}}
foreach {interface side ports} $interfaces {
    foreach delay {max min} {
        set paths [find_timing_paths $side [get_ports $ports] -path_delay $delay -sort_by_slack]
        if {[dict exists $untimed $mode] && [list $interface $delay] in [lmap {name kind} [dict get $untimed $mode] {list $name $kind}]} {
            if {[llength $paths]} { error "$interface has a $delay path in the $mode mode, whose constraints make it false" }
            puts $out [list untimed $interface $delay]
            puts [format "%-8s %s untimed in the %s mode" $interface $delay $mode]
            continue
        }
        if {![llength $paths]} { error "$interface has no $delay path" }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $out [list slack $interface $delay $slack $start $end]

        # Mark a path that starts or ends at a memory, whose view is typical at every corner. A port is
        # skipped, since its cells are those on its net.
        foreach {side_name point} [list start [get_property $path startpoint] end [get_property $path endpoint]] {
            if {[string first / [get_full_name $point]] < 0} continue
            set cell [get_cells -of_objects $point]
            if {[get_property $cell ref_name] eq $sram_master} {
                puts $out [list memory $interface $delay $side_name [get_full_name $point]]
            }
        }
        if {$delay eq "max"} { report_checks $side [get_ports $ports] -path_delay max -digits 3 -format full_clock }
        puts [format "%-8s %s slack %8.3f ns  %s -> %s" $interface $delay $slack $start $end]
    }
}
close $out

# Write the constraints as the timer holds them, for comparison with the other reading
write_sdc -no_timestamp -digits 6 [file rootname $result].sdc

# Clock arrival at a register, late from its latest launch and early from its earliest
proc arrival {clock pin} {
    set arrival {}
    foreach delay {max min} {
        sta::redirect_string_begin
        report_checks -from [get_pins $pin] -path_delay $delay -unconstrained -format full_clock -digits 4
        set text [sta::redirect_string_end]
        # Take the time at the register's clock pin from the first report whose launch follows the clock
        set latency ""
        foreach report [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
            if {[string first "clock $clock (rise edge)" $report] < 0} continue
            foreach line [split $report "\n"] {
                if {[lindex $line end-1] eq $pin && [regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s} $line -> latency]} break
            }
            if {$latency ne ""} break
        }
        if {$latency eq ""} { error "no launch by $clock from the reference register $pin" }
        lappend arrival $latency
    }
    return $arrival
}

# Clock arrival at each reference register of the port budgets, and at sign-off's reference registers, so
# that the check can tell how far apart the readings' references lie
set in [open [file rootname $result].sdc]
set written [read $in]
close $in
set references {}
foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\w+)\}\][^\n]*? -reference_pin \[get_pins \{([^{}]+)\}\]} $written] {
    dict set references $clock $pin 1
}
set theirs {}
if {[info exists ::env(HANDOFF_SIGNOFF_REFERENCES)]} {
    set in [open $::env(HANDOFF_SIGNOFF_REFERENCES)]
    foreach line [split [string trim [read $in]] "\n"] { dict set theirs {*}$line 1 }
    close $in
}
set out [open $result a]
foreach {kind found} [list reference $references signoff_reference $theirs] {
    dict for {clock pins} $found {
        foreach pin [dict keys $pins] {
            set at [arrival $clock $pin]
            puts $out [list $kind $clock $pin {*}$at]
            puts [format "%s %s %s late %.4f early %.4f" $kind $clock $pin {*}$at]
        }
    }
}
close $out
puts "Wrote $result"
