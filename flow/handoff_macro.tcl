# Read-back of the block as a macro

source flow/settings.tcl
source flow/handoff_settings.tcl
set folder $::env(HANDOFF_VIEWS)
set result $::env(HANDOFF_RESULT)
puts "== rsse as a macro from $folder"

# Write a top whose only cell is the block, with the block's ports
set in [open $folder/rsse.v]
set netlist [read $in 100000]
close $in
if {![regexp {module rsse \(([^)]*)\);(.*?)\n\n} $netlist -> names declarations]} {
    error "no port list at the head of $folder/rsse.v"
}
set names [lmap name [split $names ,] { string trim $name }]
set top [file join [file dirname $result] top.v]
set out [open $top w]
puts $out "module rsse_top ([join $names {, }]);$declarations"
puts $out " rsse u_block ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
puts $out "endmodule"
close $out

# Read the abstract and each corner's timing model
read_lef $tech_lef
read_lef $folder/rsse.lef
set views {}
define_corners {*}[dict keys $handoff_corners]
dict for {corner lib} $handoff_corners {
    regexp {__(\w+)\.lib$} $lib -> view
    read_liberty -corner $corner $folder/rsse_$view.lib
    lappend views $corner $view
}
read_verilog $top
link_design rsse_top

# Clock the block as its functional constraints do, with no delay outside it
set sdc [open $folder/rsse_func.sdc]
set constraints [read $sdc]
close $sdc
foreach clock {clk hclk} {
    if {![regexp "create_clock -name $clock -period (\\S+)" $constraints -> period]} { error "no $clock in rsse_func.sdc" }
    create_clock -name $clock -period $period [get_ports $clock]
    set period_of($clock) $period
}

# Propagate the clocks, so that the model's clock tree delay counts as latency at the block's clock pin.
# With ideal clocks the timer takes it off the arcs instead, and with several corners loaded it took the
# first corner's delay at every corner.
set_propagated_clock [all_clocks]
set arcs {
    sym_valid clk input
    llr_valid clk output
    hsel hclk input
    hreadyout hclk output
}
foreach {port clock kind} $arcs {
    if {$kind eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $port]
    } else {
        set_output_delay 0 -clock $clock [get_ports $port]
    }
}

# Report each arc at each corner: setup and hold at the inputs, the late and early clock-to-output delay at
# the outputs
set out [open $result w]
foreach {corner view} $views {
    foreach {port clock kind} $arcs {
        foreach delay {max min} {
            if {$kind eq "input"} {
                set paths [find_timing_paths -to [get_pins u_block/$port] -path_delay $delay -corner $corner]
            } else {
                set paths [find_timing_paths -to [get_ports $port] -path_delay $delay -corner $corner]
            }
            if {[llength $paths] != 1} { error "no $delay arc of $port at $corner" }
            set path [lindex $paths 0]
            set required [sta::time_sta_ui [$path data_required_time]]
            set arrival [sta::time_sta_ui [$path data_arrival_time]]
            if {$kind eq "output"} {
                set arc "clock_to_output_$delay"
                set time $arrival
            } elseif {$delay eq "max"} {
                set arc setup
                set time [expr {$period_of($clock) - $required}]
            } else {
                set arc hold
                set time $required
            }
            puts $out [list arc $corner $port $arc $time]
            puts [format "%-3s %-10s %-19s %7.3f ns" $corner $port $arc $time]
        }
    }
    report_checks -to [get_pins u_block/sym_valid] -path_delay max -corner $corner -digits 3
    report_checks -to [get_ports llr_valid] -path_delay min -corner $corner -digits 3
}
close $out
puts "Wrote $result"
