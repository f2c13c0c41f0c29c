# Hand-off view checks

if {[llength $argv] ni {7 8}} {
    puts stderr "usage: tclsh flow/handoff_check.tcl FOLDER GDS_LOG FUNC_SDC SHIFT_SDC SIGNOFF_RUN DEF CONFIGURATION \[GRADE_SUFFIX\]"
    exit 2
}
lassign $argv folder gds_log func_sdc shift_sdc signoff_run def configuration grade
source flow/settings.tcl
source flow/handoff_settings.tcl
set modes [list func $func_sdc shift $shift_sdc]
set views [dict map {corner lib} $handoff_corners { regexp {__(\w+)\.lib$} $lib -> view; set view }]
set faults 0

# Slack of a port path from the hand-off SDC may differ from sign-off's, and from the project's constraints
# read back, by as much as the clock arrivals at their reference registers differ, because sign-off picks
# the reference register at each corner alone and the hand-off SDC picks one register for all three. It may
# differ by this much more (ns) for rounding, and the project's constraints by this much alone.
set slack_tolerance 0.001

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

# Run timer sessions, as many at a time as there are threads, each with its output in its log. Returns the
# names of those that failed.
proc run_sessions {sessions} {
    set ::running 0
    set ::failed {}
    foreach {name command log} $sessions {
        while {$::running >= $::env(THREADS)} { vwait ::running }
        set pipe [open "|$command 2>@1"]
        fconfigure $pipe -blocking 0
        fileevent $pipe readable [list session_output $pipe [open $log w] $name]
        incr ::running
    }
    while {$::running} { vwait ::running }
    return $::failed
}

proc session_output {pipe log name} {
    puts -nonewline $log [read $pipe]
    if {![eof $pipe]} return
    close $log
    fconfigure $pipe -blocking 1
    if {[catch {close $pipe}]} { lappend ::failed $name }
    puts "  ran   $name"
    incr ::running -1
}

# Name the grade by the clk period of its hand-off SDC
set grade_text [expr {$grade eq "" ? "the 75 MHz constraints" : "the $grade constraints"}]
set grade_sdc $folder/rsse_func$grade.sdc
if {[file exists $grade_sdc] && [regexp -line {^create_clock -name clk -period ([0-9.]+) } [slurp $grade_sdc] -> clk_period]} {
    set grade_text [format "%s, clk %.3f ns (%.1f MHz) in rsse_func$grade.sdc" $grade_text $clk_period [expr {1000.0 / $clk_period}]]
}
puts "Hand-off $folder at $grade_text, against sign-off run $signoff_run ($configuration)"
if {$grade ne ""} {
    puts "  note  the memory has typical Liberty only, so every SRAM read capture and every path through a memory is\
          timed with the typical view at ss and ff too; rows marked 'memory' below come from that view"
}

# Read the database's die, ports and extracted net count
set facts [slurp $folder/work/database.txt]
regexp -line {^die (\S+) (\S+)$} $facts -> die_width die_height
regexp -line {^ports (.*)$} $facts -> ports
regexp -line {^nets (\d+)$} $facts -> nets
set signals [lmap port $ports { expr {$port in {VDD VSS} ? [continue] : $port} }]
puts "Database: die $die_width x $die_height um, [llength $ports] ports, $nets extracted nets"

# Every view file, present and not cut short
set files [list rsse.gds rsse.lef rsse.v rsse_func$grade.sdc rsse_shift$grade.sdc rsse_scan.stil]
foreach view [dict values $views] { lappend files rsse_$view.lib rsse_$view.spef }
set present {}
foreach view $files {
    set file $folder/$view
    set size [expr {[file exists $file] ? [file size $file] : 0}]
    check $view [expr {$size > 1000}] "$size bytes"
    if {$size > 1000} { lappend present $view }
}

# GDS: whole stream, and pin shapes copied to the drawing datatype
if {"rsse.gds" in $present} {
    set gds [slurp $folder/rsse.gds rb]
    binary scan [string range $gds 0 3] H8 head
    binary scan [string range $gds end-3 end] H8 tail
    check rsse.gds [expr {$head eq "00060002" && $tail eq "00040400"}] "stream opens with HEADER and closes with ENDLIB"
    unset gds
    set copied [expr {[file exists $gds_log] ? [regexp -all -line {^gds: [1-9][0-9]* pin shapes of met[1-5] copied to [0-9]+/20$} [slurp $gds_log]] : 0}]
    check rsse.gds [expr {$copied > 0}] "pin shapes on datatype 20 for $copied metal layers, as $gds_log tells"
}

# LEF: outline of the die, every port a pin, supplies on met5
if {"rsse.lef" in $present} {
    set lef [slurp $folder/rsse.lef]
    set size [regexp -inline {MACRO rsse\s.*?SIZE (\S+) BY (\S+) ;} $lef]
    check rsse.lef [expr {[llength $size] == 3 && abs([lindex $size 1] - $die_width) < 0.001 && abs([lindex $size 2] - $die_height) < 0.001}] \
        "macro size [lrange $size 1 2] against the die"
    set missing [lmap port $ports { expr {[string first "\n  PIN $port\n" $lef] >= 0 ? [continue] : $port} }]
    check rsse.lef [expr {![llength $missing]}] "[expr {[llength $ports] - [llength $missing]}] of [llength $ports] ports as PIN [lrange $missing 0 4]"
    check rsse.lef [regexp {PIN VDD\s+DIRECTION INOUT ;\s+USE POWER ;\s+PORT\s+LAYER met5} $lef] "VDD on met5"
    check rsse.lef [regexp {PIN VSS\s+DIRECTION INOUT ;\s+USE GROUND ;\s+PORT\s+LAYER met5} $lef] "VSS on met5"
    check rsse.lef [regexp {END rsse\s+END LIBRARY\s*$} $lef] "ends with the macro and the library"
}

# Liberty: ports and the arcs of the symbol and LLR streams, at each corner
foreach view [dict values $views] {
    if {"rsse_$view.lib" ni $present} continue
    set lib [slurp $folder/rsse_$view.lib]
    check rsse_$view.lib [expr {[info complete $lib] && [regexp -line "^library \\(rsse_$view\\)" $lib]}] "library rsse_$view, braces balanced"
    set missing [lmap port $signals { expr {[string first "pin(\"$port\")" $lib] >= 0 ? [continue] : $port} }]
    check rsse_$view.lib [expr {![llength $missing]}] "[expr {[llength $signals] - [llength $missing]}] of [llength $signals] signal ports [lrange $missing 0 4]"
    foreach {pin type} {sym_valid setup_rising llr_valid rising_edge} {
        set start [string first "pin(\"$pin\")" $lib]
        set end [string first "    pin(" $lib [expr {$start + 1}]]
        set body [string range $lib $start [expr {$end < 0 ? "end" : $end}]]
        check rsse_$view.lib [expr {$start >= 0 && [regexp "related_pin : \"clk\";\\s+timing_type : $type;" $body]}] "$type arc from clk on $pin"
    }
}

# Netlist: every port declared, module closed
if {"rsse.v" in $present} {
    set netlist [slurp $folder/rsse.v]
    set names [lsort -unique [lmap port $signals { regsub {\[\d+\]$} $port {} }]]
    set missing [lmap name $names { expr {[regexp "\\n (input|output)( \\\[\\d+:\\d+\\\])? $name;" $netlist] ? [continue] : $name} }]
    check rsse.v [expr {[regexp {^module rsse \(} $netlist] && ![llength $missing]}] "module rsse declares [expr {[llength $names] - [llength $missing]}] of [llength $names] ports [lrange $missing 0 4]"
    check rsse.v [regexp {\nendmodule\s*$} $netlist] "ends with endmodule"
    set scan_flops [regexp -all {\.SCD\(} $netlist]
    unset netlist
}

# Scan chains: STIL with every chain from scan_in to scan_out on clk or hclk, each as long as its cell list,
# and as many cells in all as the netlist has scan flops, none of them twice
if {"rsse_scan.stil" in $present} {
    set stil [slurp $folder/rsse_scan.stil]
    set braces [expr {[regexp -all {\{} $stil] == [regexp -all {\}} $stil]}]
    check rsse_scan.stil [expr {[regexp {^STIL 1\.0;} $stil] && $braces && [regexp {\nScanStructures \{} $stil]}] \
        "STIL 1.0 with a ScanStructures block, braces balanced"
    set chains [regexp -all -inline {ScanChain "([^"]+)" \{([^{}]*)\}} $stil]
    set total 0
    set cells {}
    set bad {}
    foreach {whole name body} $chains {
        set listed [regexp -all -inline {"[^"]+"} [lindex [regexp -inline {ScanCells([^;]*);} $body] 1]]
        if {![regexp {ScanLength (\d+);} $body -> length] || $length != [llength $listed]
            || ![regexp {ScanIn "scan_in\[(\d+)\]";} $body -> input] || ![regexp {ScanOut "scan_out\[(\d+)\]";} $body -> output]
            || $input != $output || "scan_in\[$input\]" ni $ports || "scan_out\[$output\]" ni $ports
            || ![regexp {ScanMasterClock "(clk|hclk)";} $body]} {
            lappend bad $name
            continue
        }
        incr total $length
        lappend cells {*}$listed
    }
    check rsse_scan.stil [expr {[llength $chains] == 3 * $scan_chains && ![llength $bad]}] \
        "[expr {[llength $chains] / 3}] of $scan_chains chains, each from scan_in to scan_out of one index on clk or hclk,\
         as long as its ScanLength[expr {[llength $bad] ? ", except [lrange $bad 0 3]" : ""}]"
    set unique [llength [lsort -unique $cells]]
    if {[info exists scan_flops]} {
        check rsse_scan.stil [expr {$total == $scan_flops && $unique == $total}] \
            "$total cells on the chains, $unique of them distinct, against $scan_flops scan flops in rsse.v"
    } else {
        check rsse_scan.stil 0 "no netlist to count the scan flops in"
    }
    unset stil
}

# SPEF: one closed entry for each extracted net
foreach view [dict values $views] {
    if {"rsse_$view.spef" ni $present} continue
    set spef [slurp $folder/rsse_$view.spef]
    set entries [regexp -all -line {^\*D_NET } $spef]
    set closed [regexp -all -line {^\*END\s*$} $spef]
    check rsse_$view.spef [expr {[regexp -line {^\*DESIGN "rsse"$} $spef] && $entries == $nets && $closed == $nets}] \
        "$entries nets, $closed closed, against $nets in the database"
    unset spef
}

# SDC: plain commands on objects only, both clocks propagated, every port budget from a reference register,
# and the mode's test straps. The copy for the timing models differs only by its driving cells. A reference
# pin whose name needs no quoting, such as a spare flop's, is written without braces.
set commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_clock_sense set_case_analysis set_load set_driving_cell
    set_input_transition set_max_transition set_max_capacitance set_max_fanout set_timing_derate
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
    set_disable_timing group_path
}
foreach {mode strap} {func 0 shift 1} {
    set sdc_name rsse_$mode$grade
    if {"$sdc_name.sdc" ni $present} continue
    set sdc [slurp $folder/$sdc_name.sdc]
    set bad {}
    foreach line [split $sdc "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set bare [regsub -all {\{[^{}]*\}} $line {}]
        set queries [regexp -all -inline {\[([a-z_]+)} $bare]
        set plain [lmap {match name} $queries { expr {[regexp {^(get_(ports|pins|cells|nets|clocks|lib_cells)|all_(inputs|outputs|clocks|registers)|current_design)$} $name] ? [continue] : $name} }]
        if {![info complete $line] || [lindex [split $line] 0] ni $commands || [string first "\$" $bare] >= 0 || [llength $plain]} {
            lappend bad $line
        }
    }
    set budgets [regexp -all -line {^set_(input|output)_delay } $sdc]
    set referenced [regexp -all -line {^set_(input|output)_delay -clock (clk|hclk) -reference_pin \[get_pins (\{[^{}]+\}|[^\s{}\[\]]+)\] } $sdc]
    check $sdc_name.sdc [expr {![llength $bad]}] "plain SDC commands only [lrange $bad 0 1]"
    check $sdc_name.sdc [expr {[regexp {create_clock -name clk } $sdc] && [regexp {create_clock -name hclk } $sdc] && [regexp -line {^set_propagated_clock } $sdc]}] \
        "clocks clk and hclk, propagated"
    check $sdc_name.sdc [expr {$budgets > 0 && $referenced == $budgets}] "$referenced of $budgets port budgets count from a reference register"
    check $sdc_name.sdc [regexp -line "^set_case_analysis $strap \\\[get_ports scan_en\\\]$" $sdc] "scan_en held at $strap"
    set copy [expr {[file exists $folder/work/$sdc_name.sdc] ? [slurp $folder/work/$sdc_name.sdc] : ""}]
    check work/$sdc_name.sdc [expr {[regexp -line {^set_driving_cell } $sdc] && $copy eq [regsub -all -line {^set_driving_cell .*\n} $sdc {}]}] \
        "the block's SDC without its driving cells"
}

# Sign-off's port slack against the read-back, for every interface, mode and corner. Sign-off's timer facts
# hold the worst path into each endpoint, so an input interface's figure there is the worst of the
# endpoints whose worst path starts at one of its ports. The read-back's worst endpoint must be one of them,
# or sign-off's figure could hide a worse path behind another start.
set interfaces {
    sym_in   input  {sym_valid sym_frame sym_data}
    llr_out  output {llr_valid llr_frame llr_data}
    ahb_in   input  {hsel haddr htrans hwrite hsize hwdata hready}
    ahb_out  output {hreadyout hrdata hresp}
    scan_in  input  {scan_in scan_en scan_mode}
    scan_out output {scan_out}
}
set roles {input {max setup min hold} output {max {output setup} min {output hold}}}

# Read one mode and corner of sign-off's timer facts, and stop on a line that cannot be read or a file that
# does not end
proc signoff_facts {file} {
    set facts {}
    set ended 0
    foreach line [split [slurp $file] "\n"] {
        set fields [split $line "\t"]
        switch -- [lindex $fields 0] {
            slack {
                lassign $fields - delay role - slack end start
                if {[llength $fields] != 7 || $delay ni {max min} || ![string is double -strict $slack]} {
                    error "unreadable line in $file: $line"
                }
                dict set facts ends $delay $role $end [list $slack $start]
            }
            reference {
                if {[llength $fields] != 4} { error "unreadable line in $file: $line" }
                dict set facts reference [lindex $fields 1] [lindex $fields 2]
            }
            worst {
                if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} { error "unreadable line in $file: $line" }
                dict set facts worst [lindex $fields 1] [lindex $fields 2]
            }
            end { set ended 1 }
        }
    }
    if {!$ended} { error "$file ends early" }
    return $facts
}

# Worst path of an interface in sign-off's facts, as slack, start and end, or nothing
proc signoff_worst {facts delay role side ports} {
    set worst {}
    if {![dict exists $facts ends $delay $role]} { return {} }
    dict for {end entry} [dict get $facts ends $delay $role] {
        lassign $entry slack start
        set port [regsub {\[\d+\]$} [expr {$side eq "input" ? $start : $end}] {}]
        if {$port ni $ports} continue
        if {![llength $worst] || $slack < [lindex $worst 0]} { set worst [list $slack $start $end] }
    }
    return $worst
}

# Take sign-off's facts only from a run that judged this layout, and check them against the run's figures.
# With none named, the port slack is not compared, and the check says so.
set signoff {}
set report $signoff_run/report.json
set compared [expr {$signoff_run ne "none"}]
if {!$compared} {
    puts "  note  no sign-off run named: port slack is not compared with sign-off"
} elseif {[catch {
    package require json
    set run [json::json2dict [slurp $report]]
    set sum [lindex [exec sha256sum $def] 0]
    set judged ""
    dict for {path value} [dict get $run inputs] {
        if {[file normalize $path] eq [file normalize $def]} { set judged $value }
    }
    check signoff [expr {[dict get $run name] eq $configuration && $judged eq $sum}] \
        "$report is of $configuration ([dict get $run name]) and of $def as it stands ([string range $sum 0 11])"
} message]} {
    check signoff 0 "no readable report of a sign-off run: $message"
    set run {}
}
foreach {mode sdc} $modes {
    dict for {corner view} $views {
        if {!$compared} continue
        set file $signoff_run/timing/$mode/$view/sta.tsv
        if {[catch {
            set facts [signoff_facts $file]
            foreach {delay kind} {max setup min hold} {
                set figure [dict get $run figures ${kind}_slack_${mode}_${view}_ns]
                if {abs($figure - [dict get $facts worst $delay]) > 1e-6} {
                    error "worst $kind slack [dict get $facts worst $delay] against $figure in $report"
                }
            }
            dict set signoff $mode $corner $facts
        } message]} {
            check signoff_${mode}_$corner 0 "sign-off's timer facts: $message"
        }
    }
}

# Read the views back in the chip-level timers: the block as a macro, and each mode and corner from the
# netlist, once with the hand-off SDC and once with the project's constraints as sign-off reads them
set readback $folder/work/readback$grade
file delete -force $readback
file mkdir $readback
foreach {mode sdc} $modes {
    foreach corner [dict keys $views] {
        set out [open $readback/signoff_${mode}_$corner.txt w]
        if {[dict exists $signoff $mode $corner reference]} {
            dict for {clock pin} [dict get $signoff $mode $corner reference] { puts $out [list $clock $pin] }
        }
        close $out
    }
}
set settings "env HANDOFF_VIEWS=$folder HANDOFF_SRAM_LIB=$::env(HANDOFF_SRAM_LIB)"
set sessions [list macro "$settings HANDOFF_RESULT=$readback/macro.txt $::env(HANDOFF_MACRO_TIMER) flow/handoff_macro.tcl" $readback/macro.log]
foreach {mode sdc} $modes {
    foreach corner [dict keys $views] {
        foreach {from file} [list handoff $folder/rsse_$mode$grade.sdc project $sdc] {
            set name ${mode}_${corner}_$from
            lappend sessions $name "$settings HANDOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_SDC=$file HANDOFF_FROM=$from \
                HANDOFF_SIGNOFF_REFERENCES=$readback/signoff_${mode}_$corner.txt \
                HANDOFF_RESULT=$readback/$name.txt $::env(HANDOFF_TIMER) flow/handoff_timing.tcl" $readback/$name.log
        }
    }
}
puts "Read-back: [expr {[llength $sessions] / 3}] timer sessions, logs in $readback"
set failed [run_sessions $sessions]
foreach {name command log} $sessions {
    set text [expr {[file exists $log] ? [slurp $log] : ""}]
    set errors [regexp -all -inline -line {^(\[ERROR.*|Error.*)$} $text]
    # Allow only the note that clk and hclk have no common period, which their crossings are bounded for.
    set warnings [lsearch -all -inline -not [regexp -all -inline -line {^(\[WARNING.*|Warning.*)$} $text] {Warning 1010: No common period*}]
    check $name [expr {$name ni $failed && ![llength $errors] && ![llength $warnings]}] \
        "session ran, [llength $errors] errors, [llength $warnings] warnings [lindex $errors 0] [lindex $warnings 0]"
}

# Macro: every arc at every corner, clock-to-output slowest at ss and fastest at ff
set arcs {}
if {[file exists $readback/macro.txt]} {
    foreach line [split [string trim [slurp $readback/macro.txt]] "\n"] {
        lassign $line - corner port arc time
        dict set arcs $port $arc $corner $time
    }
}
puts "\nBlock as a macro: arcs of the timing models (ns)"
puts [format "  %-10s %-20s %8s %8s %8s" port arc {*}[dict keys $views]]
dict for {port times} $arcs {
    dict for {arc at} $times {
        puts [format "  %-10s %-20s %8.3f %8.3f %8.3f" $port $arc {*}[lmap corner [dict keys $views] { dict get $at $corner }]]
    }
}
foreach port {llr_valid hreadyout} {
    foreach arc {clock_to_output_max clock_to_output_min} {
        set times [expr {[dict exists $arcs $port $arc] ? [dict get $arcs $port $arc] : {}}]
        set ordered [expr {[dict size $times] == 3 && [dict get $times ss] > [dict get $times tt] && [dict get $times tt] > [dict get $times ff]}]
        check macro [expr {$ordered}] "$arc of $port falls from ss to tt to ff"
    }
}
foreach port {sym_valid hsel} {
    check macro [expr {[dict exists $arcs $port setup] && [dict size [dict get $arcs $port setup]] == 3}] "setup arc of $port at every corner"
}

# Netlist: clock latency and the worst path of each interface, the hand-off SDC against the project's
set readings {}
foreach {mode sdc} $modes {
    foreach corner [dict keys $views] {
        foreach from {handoff project} {
            set file $readback/${mode}_${corner}_$from.txt
            if {![file exists $file]} continue
            foreach line [split [string trim [slurp $file]] "\n"] {
                if {[lindex $line 0] eq "latency"} {
                    dict set readings $mode $corner $from latency [lindex $line 1] [lrange $line 2 3]
                } elseif {[lindex $line 0] in {reference signoff_reference}} {
                    dict set readings $mode $corner $from [lindex $line 0] [lindex $line 1] [lindex $line 2] [lrange $line 3 4]
                } elseif {[lindex $line 0] eq "untimed"} {
                    dict set readings $mode $corner $from untimed [lindex $line 1] [lindex $line 2] 1
                } elseif {[lindex $line 0] eq "memory"} {
                    dict set readings $mode $corner $from memory [lindex $line 1] [lindex $line 2] [lrange $line 3 4]
                } else {
                    dict set readings $mode $corner $from slack [lindex $line 1] [lindex $line 2] [lindex $line 3]
                    dict set readings $mode $corner $from path [lindex $line 1] [lindex $line 2] [lrange $line 4 5]
                }
            }
        }
    }
}
puts "\nBlock from its netlist: clock latency at the registers (ns, early and late)"
puts [format "  %-6s %-6s %15s %15s" mode corner clk hclk]
dict for {mode by_corner} $readings {
    dict for {corner reading} $by_corner {
        if {![dict exists $reading handoff latency]} continue
        set latency [dict get $reading handoff latency]
        puts [format "  %-6s %-6s %7.3f %7.3f %7.3f %7.3f" $mode $corner {*}[dict get $latency clk] {*}[dict get $latency hclk]]
    }
}
# Mark a row whose path starts or ends at a memory, with that point
proc memory_mark {reading interface delay} {
    if {![dict exists $reading handoff memory $interface $delay]} { return "" }
    return "  memory, typical view only: [join [dict get $reading handoff memory $interface $delay]]"
}

puts "\nBlock from its netlist: worst port path of each interface (ns of slack)"
puts [format "  %-6s %-6s %-8s %-5s %9s %9s %8s" mode corner path delay hand-off project diff]
foreach {mode sdc} $modes {
    foreach corner [dict keys $views] {
        if {![dict exists $readings $mode $corner handoff] || ![dict exists $readings $mode $corner project]} {
            check ${mode}_$corner 0 "results of both readings"
            continue
        }
        set reading [dict get $readings $mode $corner]
        set worst 0.0
        dict for {interface delays} [dict get $reading handoff slack] {
            dict for {delay slack} $delays {
                set other [dict get $reading project slack $interface $delay]
                set diff [expr {$slack - $other}]
                set worst [expr {max($worst, abs($diff))}]
                puts [format "  %-6s %-6s %-8s %-5s %9.3f %9.3f %8.3f%s" $mode $corner $interface $delay $slack $other $diff \
                          [memory_mark $reading $interface $delay]]
            }
        }
        set constraints {}
        foreach from {handoff project} {
            set file $readback/${mode}_${corner}_$from.sdc
            lappend constraints [regsub -all {\-reference_pin \[get_pins \{[^{}]*\}\]} [slurp $file] {-reference_pin REGISTER}]
        }
        set untimed_pairs {}
        foreach from {handoff project} {
            lappend untimed_pairs [expr {[dict exists $reading $from untimed] ? [dict get $reading $from untimed] : {}}]
        }
        check ${mode}_$corner [expr {[lindex $untimed_pairs 0] eq [lindex $untimed_pairs 1]}] \
            "the same interfaces untimed as with the project's constraints ([join [dict keys [lindex $untimed_pairs 0]]])"
        check ${mode}_$corner [expr {[dict get $reading handoff latency] eq [dict get $reading project latency]}] \
            "clock latency as with the project's constraints"
        # How far apart the references of the two readings lie: for each clock, the largest difference of
        # late or early arrival between any reference register of one reading and any of the other
        set apart 0.0
        set references 0
        foreach clock {clk hclk} {
            if {![dict exists $reading handoff reference $clock] || ![dict exists $reading project reference $clock]} continue
            incr references
            dict for {pin arrivals} [dict get $reading handoff reference $clock] {
                dict for {other others} [dict get $reading project reference $clock] {
                    foreach a $arrivals b $others { set apart [expr {max($apart, abs($a - $b))}] }
                }
            }
        }
        check ${mode}_$corner [expr {$references == 2}] "reference registers of clk and hclk in both readings"
        set allowed [expr {$apart + $slack_tolerance}]
        check ${mode}_$corner [expr {$worst <= $allowed}] \
            [format "port path slack within %.4f ns of the project's constraints, the references' %.4f ns apart and %.3f ns (%.4f)" \
                 $allowed $apart $slack_tolerance $worst]
        check ${mode}_$corner [expr {[lindex $constraints 0] eq [lindex $constraints 1]}] \
            "constraints as the timer holds them equal the project's, but for the reference registers"
    }
}

if {$compared} {
    puts "\nPort paths against sign-off: worst slack of each interface (ns), from sign-off's run, from the hand-off SDC\
          and from the project's constraints as sign-off reads them"
    puts [format "  %-6s %-6s %-9s %-5s %9s %9s %8s %8s %9s %8s %8s" mode corner interface delay sign-off hand-off diff allowed project diff allowed]
}
foreach {mode sdc} $modes {
    foreach corner [dict keys $views] {
        if {!$compared} continue
        if {![dict exists $signoff $mode $corner] || ![dict exists $readings $mode $corner handoff]
            || ![dict exists $readings $mode $corner project]} {
            check signoff_${mode}_$corner 0 "sign-off's facts and both readings"
            continue
        }
        set facts [dict get $signoff $mode $corner]
        set reading [dict get $readings $mode $corner]
        # How far each reading's references lie from sign-off's, both timed in that reading's session
        set allowed {}
        foreach from {handoff project} {
            set apart 0.0
            set references 0
            foreach clock {clk hclk} {
                if {![dict exists $reading $from reference $clock] || ![dict exists $reading $from signoff_reference $clock]} continue
                incr references
                dict for {pin arrivals} [dict get $reading $from reference $clock] {
                    dict for {other others} [dict get $reading $from signoff_reference $clock] {
                        foreach a $arrivals b $others { set apart [expr {max($apart, abs($a - $b))}] }
                    }
                }
            }
            check signoff_${mode}_$corner [expr {$references == 2}] "sign-off's reference registers of clk and hclk timed in the $from reading"
            dict set allowed $from [expr {$apart + $slack_tolerance}]
        }
        set misses {}
        set project_misses {}
        set hidden {}
        set untimed 0
        foreach {interface side ports} $interfaces {
            foreach delay {max min} {
                set role [dict get $roles $side $delay]
                set theirs [signoff_worst $facts $delay $role $side $ports]
                # An interface that the constraints leave untimed in this mode must be so in all three
                if {[dict exists $reading handoff untimed $interface $delay] && [dict exists $reading project untimed $interface $delay]} {
                    if {[llength $theirs]} {
                        lappend misses "$interface $delay untimed here but timed by sign-off"
                    } else {
                        incr untimed
                        puts [format "  %-6s %-6s %-9s %-5s %9s" $mode $corner $interface $delay untimed]
                    }
                    continue
                }
                if {![llength $theirs] || ![dict exists $reading handoff slack $interface $delay]
                    || ![dict exists $reading project slack $interface $delay]} {
                    lappend misses "$interface $delay missing"
                    continue
                }
                set slack [lindex $theirs 0]
                set handoff [dict get $reading handoff slack $interface $delay]
                set project [dict get $reading project slack $interface $delay]
                if {$side eq "input"} {
                    set end [lindex [dict get $reading handoff path $interface $delay] 1]
                    set start [expr {[dict exists $facts ends $delay $role $end] ? [lindex [dict get $facts ends $delay $role $end] 1] : "none"}]
                    if {[regsub {\[\d+\]$} $start {}] ni $ports} { lappend hidden "$interface $delay into $end from $start" }
                }
                set diff [expr {$handoff - $slack}]
                set project_diff [expr {$project - $slack}]
                if {abs($diff) > [dict get $allowed handoff]} { lappend misses [format "%s %s %+.4f" $interface $delay $diff] }
                if {abs($project_diff) > [dict get $allowed project]} {
                    lappend project_misses [format "%s %s %+.4f" $interface $delay $project_diff]
                }
                puts [format "  %-6s %-6s %-9s %-5s %9.4f %9.4f %+8.4f %8.4f %9.4f %+8.4f %8.4f%s" $mode $corner $interface $delay \
                          $slack $handoff $diff [dict get $allowed handoff] $project $project_diff [dict get $allowed project] \
                          [memory_mark $reading $interface $delay]]
            }
        }
        set paths [expr {[llength $interfaces] / 3 * 2 - $untimed}]
        check signoff_${mode}_$corner [expr {![llength $misses]}] \
            [format "%d of %d interface paths from the hand-off SDC within %.4f ns of sign-off's %s" \
                 [expr {$paths - [llength $misses]}] $paths [dict get $allowed handoff] [join $misses {; }]]
        check signoff_${mode}_$corner [expr {![llength $project_misses]}] \
            [format "%d of %d from the project's constraints within %.4f ns %s" \
                 [expr {$paths - [llength $project_misses]}] $paths [dict get $allowed project] [join $project_misses {; }]]
        check signoff_${mode}_$corner [expr {![llength $hidden]}] \
            "sign-off's worst path into each input interface's worst endpoint starts at the interface [join $hidden {; }]"
    }
}

# Count the worst port paths that the memory's typical view times at the grade
if {$grade ne ""} {
    set marked 0
    dict for {mode by_corner} $readings {
        dict for {corner reading} $by_corner {
            if {[dict exists $reading handoff memory]} {
                dict for {interface delays} [dict get $reading handoff memory] { incr marked [dict size $delays] }
            }
        }
    }
    puts "  note  $marked worst port paths at this grade start or end at a memory, each timed with its typical view"
}

if {$faults} {
    puts "Hand-off $folder at $grade_text: $faults checks failed"
    exit 1
}
puts "Hand-off $folder at $grade_text: every check passed"
