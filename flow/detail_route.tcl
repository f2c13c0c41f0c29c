# Detailed routing

set ::clock_tree_built 1
source flow/lib.tcl
flow_load 10_detail_route 9_global_route
set flow_parasitics -extracted
set_thread_count $route_threads

# Route on the guides of the global route, curing antennas on the way
detailed_route -output_drc $reports/10_detail_route.drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/10_detail_route.antenna.rpt]

# Count what the router's own checker still finds
drt::check_drc -output_file $reports/10_detail_route.check.rpt
set violations 0
set in [open $reports/10_detail_route.check.rpt]
foreach line [split [read $in] "\n"] { if {[string match "violation type:*" $line]} { incr violations } }
close $in

global_connect
flow_check_supplies
flow_check_constraints
flow_save
flow_report "route_violations $violations" "antenna_nets $antennas"
