# Timing of the placed layout

source flow/lib.tcl
flow_load 8_timing 7_place_detail
estimate_parasitics -placement

# List the worst setup endpoints with their start, logic depth and slack
proc worst_paths {corner count} {
    set rows {}
    foreach end [find_timing_paths -path_delay max -corner $corner -group_path_count $count -endpoint_path_count 1] {
        set cells {}
        foreach pin [[$end path] pins] {
            set inst [$pin instance]
            if {$inst ne "NULL" && [lsearch -exact $cells [get_full_name $inst]] < 0} { lappend cells [get_full_name $inst] }
        }
        lappend rows [list [$end slack] [get_full_name [$end startpoint]] [get_full_name [$end endpoint]] [expr {max(0, [llength $cells] - 2)}]]
    }
    return [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
}

set file $reports/timing.rpt
set out [open $file w]
puts $out "Placed timing, functional mode, wires estimated from placement"
puts $out ""
foreach corner [dict keys $corners] {
    puts $out [format "%s setup: worst %.3f ns, total %.3f ns" $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]]
    puts $out [format "%s hold:  worst %.3f ns, total %.3f ns" $corner [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
puts $out ""
puts $out "Worst setup endpoints at ss (slack ns, logic depth, start, end)"
foreach row [worst_paths ss 20] {
    lassign $row slack start end depth
    puts $out [format "%8.3f %3d  %s -> %s" [expr {$slack * 1e9}] $depth $start $end]
}

# Forecast the slew part of the ECO: pins that would break its 1.0 ns limit on data at ss
set_max_transition 1.0 [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators
set log [utl::teeStringEnd]
puts $out ""
puts $out "ECO forecast: [regexp -all -line {VIOLATED} $log] pins above 1.0 ns of slew at ss"
set_max_transition 1.5 [current_design]
close $out

# Full paths, slew and load
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $file
report_checks -path_delay min -corner ff -group_path_count 3 -digits 3 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
puts "Wrote $file"
