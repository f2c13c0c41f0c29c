# Fill and final database

set ::clock_tree_built 1
source flow/lib.tcl
flow_load 11_fill 10_detail_route
set flow_parasitics -extracted

# Fill the gaps in the rows, which keeps the wells and implants continuous
filler_placement $fill_cells
check_placement -verbose

# Fill each metal up to its density, clear of the wires and the macros
density_fill -rules $platform/fill.json

global_connect
flow_check_supplies
flow_check_constraints
flow_save 1
flow_report
