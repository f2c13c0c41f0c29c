# Power grid

source flow/lib.tcl
flow_load 2_pdn 1_floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: met1 rails, met4 straps up, met5 straps across, out to the west and east edges where the block is fed
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch $pdn_met4_pitch -offset [expr {$pdn_met4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $pdn_met5_width -pitch $pdn_met5_pitch -offset [expr {$pdn_met5_pitch / 2}] \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Macro grid: the met5 straps land on each memory's met4 ring
define_pdn_grid -macro -name sram -cells $sram_master -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

flow_check_supplies
flow_check_grid
flow_write_sources
flow_save
set flow_timed 0
flow_report
