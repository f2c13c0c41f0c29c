# Global routing

set ::clock_tree_built 1
source flow/lib.tcl
flow_load 9_global_route 8_clock_tree
flow_add_shift_mode
set flow_parasitics -global_routing
flow_lane_padding
set_placement_padding -masters $tie_cell -left 1 -right 1

# Tie the memories' idle inputs one by one, then legalize the new tie cells
flow_split_memory_ties
detailed_placement
check_placement -verbose

# Layers and capacity
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route, and stop on overflow
global_route -congestion_report_file $reports/9_global_route.congestion.rpt
estimate_parasitics -global_routing

# Repair slew and load on the routed wires with the margins of placement. The test straps are free, because
# sign-off holds the scan_en and scan_mode trees to the limits too, although each mode keeps them constant.
flow_free_test_straps
flow_hold_spare_flops
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# Repair what the routes took from setup in the functional mode, and from hold in both
flow_read_sdc $flow_func_sdc
repair_timing -setup -setup_margin $route_setup_margin
flow_free_test_straps
flow_repair_hold
flow_release_spare_flops
flow_read_sdc $flow_func_sdc

# Legalize and route the changes
detailed_placement
optimize_mirroring
check_placement -verbose
global_route -congestion_report_file $reports/9_global_route.congestion.rpt

# Repair antennas with diodes, keeping a margin below the ratios
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_placement -verbose
set antennas [check_antennas -report_file $reports/9_global_route.antenna.rpt]

global_connect
flow_check_supplies
flow_check_constraints
flow_save
flow_report "antenna_nets $antennas"
