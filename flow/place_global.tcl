# Global placement

source flow/lib.tcl
flow_load 4_place_global 3_scan_swap

# Buffer the ports, so that each port drives or loads one cell
buffer_ports
global_connect

flow_free_test_straps
flow_lane_padding
utl::teeStringBegin
global_placement -timing_driven -density $place_density
set log [utl::teeStringEnd]

# Keep the placer's final density overflow and its last routing estimate for the report
regexp {Final overflow: ([0-9.]+)} $log -> overflow
set routing "none"
foreach {match top} [regexp -all -inline {Routing estimate: top 1% at ([0-9.]+)} $log] { set routing $top }

flow_save
flow_report "density_overflow $overflow" "routing_top_1pct $routing of capacity"
