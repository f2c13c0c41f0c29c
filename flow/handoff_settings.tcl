# Kinabalu-RSSE hand-off settings

# Hand-off corners, with the typical one that the flow does not time, and their extraction rules
set handoff_corners [dict create \
    ss [dict get $corners ss] tt sky130_fd_sc_hd__tt_025C_1v80.lib ff [dict get $corners ff]]
set handoff_rules {ss max tt nom ff min}

