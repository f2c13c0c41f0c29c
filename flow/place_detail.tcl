# Detailed placement

source flow/lib.tcl
flow_load 7_place_detail 6_repair

flow_lane_padding

# Keep tie cells a site away from their neighbours, which breaks npc.2 on some cells
set_placement_padding -masters $tie_cell -left 1 -right 1

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose
flow_check_macros
global_connect
flow_check_supplies
flow_check_constraints
flow_save 1
flow_report
