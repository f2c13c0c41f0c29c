# Clock tree

source flow/lib.tcl
flow_load 8_clock_tree 7_place_detail
flow_free_test_straps
flow_lane_padding
set_placement_padding -masters $tie_cell -left 1 -right 1
estimate_parasitics -placement

# Build one tree for each clock, with the skew bounded so that none is spent on timing
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew -max_slew $cts_max_slew \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
set tree_lines [flow_check_clock_tree]

# Read the constraints again, so that the port budgets count from the mean arrival of the tree, and time
# the shift mode beside the functional one
set ::clock_tree_built 1
flow_add_shift_mode
estimate_parasitics -placement

# Repair setup in both modes at both corners. With the test straps free, scan_en would reach the hclk
# registers under the budget of a clk input, a path that no mode times.
flow_hold_spare_flops
repair_timing -setup -setup_margin $cts_setup_margin

# Repair hold in both modes, with the test straps of the functional mode free as well
flow_free_test_straps
flow_repair_hold
flow_release_spare_flops

# Legalize and check in the functional mode
detailed_placement
optimize_mirroring
check_placement -verbose
flow_check_macros
global_connect
flow_check_supplies
flow_read_sdc $flow_func_sdc
flow_check_constraints
flow_save 1
flow_report {*}$tree_lines
