# Floorplan

source flow/lib.tcl
flow_load 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# Measure the synthesized cells and the macros
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set sram [[lindex $macros 0] getMaster]
set macro_width [um [$sram getWidth]]
set macro_height [um [$sram getHeight]]
puts [format "Cell area %.0f um2, %d macros of %.2f x %.2f um" $cell_area [llength $macros] $macro_width $macro_height]

# Macro columns from the east edge: output banks, then the decision banks. Snapping up keeps every
# column gap and the east margin within the halos, so no sliver of row is left between them.
proc snap_up {value grid} { return [expr {ceil($value / $grid - 1e-9) * $grid}] }
proc macro_columns {core_x1} {
    global macro_halo macro_width macro_column_gap site_width
    set x2 [snap_up [expr {$core_x1 - $macro_halo - $macro_width}] $site_width]
    set x1 [snap_up [expr {$x2 - $macro_column_gap - $macro_width}] $site_width]
    set x0 [snap_up [expr {$x1 - $macro_column_gap - $macro_width}] $site_width]
    return [list $x0 $x1 $x2]
}

# Put each row's top edge 0.8 um above a multiple of 6.9 um, where macro pins were seen to route
proc macro_rows {core_y0 core_y1} {
    global macro_outer_margin macro_height
    set north_top [expr {6.9 * floor(($core_y1 - $macro_outer_margin - 0.8) / 6.9) + 0.8}]
    set south_top [expr {6.9 * ceil(($core_y0 + $macro_outer_margin + $macro_height - 0.8) / 6.9) + 0.8}]
    return [list [expr {$north_top - $macro_height}] [expr {$south_top - $macro_height}]]
}

# Row area left once the rows are cut around the macros and their halos
proc free_area {core_x0 core_y0 rows sites} {
    global row_height site_width macro_halo macro_height
    set core_x1 [expr {$core_x0 + $sites * $site_width}]
    set core_y1 [expr {$core_y0 + $rows * $row_height}]
    lassign [macro_columns $core_x1] x0
    lassign [macro_rows $core_y0 $core_y1] north_y south_y
    set cut [expr {$core_x1 - ($x0 - $macro_halo)}]
    set area 0.0
    for {set row 0} {$row < $rows} {incr row} {
        set y0 [expr {$core_y0 + $row * $row_height}]
        set y1 [expr {$y0 + $row_height}]
        set width [expr {$sites * $site_width}]
        if {$y1 > $north_y - $macro_halo || $y0 < $south_y + $macro_height + $macro_halo} {
            set width [expr {$width - $cut}]
        }
        set area [expr {$area + $width * $row_height}]
    }
    return $area
}

# Size the core so that the cells fill the target share of the free rows, at the target aspect ratio
set core_x0 [expr {22 * $site_width}]
set core_y0 [expr {4 * $row_height}]
set keepout_area [expr {2 * (3 * $macro_width + 2 * $macro_column_gap + 2 * $macro_halo) * ($macro_height + $macro_halo + $macro_outer_margin)}]
set core_area [expr {$cell_area / $core_utilization + $keepout_area}]
for {set round 0} {$round < 20} {incr round} {
    set rows [expr {int(round(sqrt($core_area / $core_aspect) / $row_height))}]
    set sites [expr {int(round($core_area / ($rows * $row_height) / $site_width))}]
    set free [free_area $core_x0 $core_y0 $rows $sites]
    set core_area [expr {$core_area + $cell_area / $core_utilization - $free}]
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
puts [format "Core %.2f x %.2f um, %d rows of %d sites, %.1f %% of the free rows" \
    $core_width $core_height $rows $sites [expr {100 * $cell_area / $free}]]

# Keep a margin between core and die for the pins and the ends of the supply straps
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]
initialize_floorplan -site $site -die_area [list 0 0 $die_x1 $die_y1] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Routing tracks
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# Macro positions
lassign [macro_columns $core_x1] column_x(0) column_x(1) column_x(2)
lassign [macro_rows $core_y0 $core_y1] north_y south_y

# Place the banks: north row upright, south row mirrored, so every port 0 faces the channel
set macro_plan {
    u_dbank0 0 north R0
    u_dbank1 1 north R0
    u_obank0 2 north R0
    u_dbank2 0 south MX
    u_dbank3 1 south MX
    u_obank1 2 south MX
}
foreach {bank column row orient} $macro_plan {
    set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] "$bank*"]
    if {[llength $found] != 1} { error "expected one macro under $bank, found [llength $found]" }
    set y [expr {$row eq "north" ? $north_y : $south_y}]
    place_macro -macro_name [lindex $found 0] -location [list $column_x($column) $y] -orientation $orient -exact
    [$block findInst [lindex $found 0]] setPlacementStatus FIRM
    puts [format "Placed %s at %.3f %.3f %s" [lindex $found 0] $column_x($column) $y $orient]
}

# Rows, cut around every macro and its halo, with taps
tapcell -distance 14 -tapcell_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep the outer margins free for clk1 and addr1[0] on the macro top edges
set block_x0 [expr {$column_x(0) - $macro_halo}]
create_blockage -region [list $block_x0 [expr {$north_y + $macro_height}] $core_x1 $core_y1]
create_blockage -region [list $block_x0 $core_y0 $core_x1 $south_y]

# Keep the gaps between macro columns free for the pins on the macro side edges
foreach column {1 2} {
    set gap_x0 [expr {$column_x([expr {$column - 1}]) + $macro_width}]
    create_blockage -region [list $gap_x0 $north_y $column_x($column) [expr {$north_y + $macro_height}]]
    create_blockage -region [list $gap_x0 $south_y $column_x($column) [expr {$south_y + $macro_height}]]
}

# Soften the channel mouths in front of each left macro edge, where its pins enter
set mouth $channel_mouth_size
set channel_y0 [expr {$south_y + $macro_height + $macro_halo}]
set channel_y1 [expr {$north_y - $macro_halo}]
foreach column {0 1 2} {
    set x1 [expr {$column_x($column) + $mouth / 2}]
    set x0 [expr {$column_x($column) - $macro_halo - $mouth}]
    create_blockage -soft -region [list $x0 [expr {$channel_y1 - $mouth}] $x1 $channel_y1]
    create_blockage -soft -region [list $x0 $channel_y0 $x1 [expr {$channel_y0 + $mouth}]]
}

# Pins: AHB, clocks, resets and scan on the west part of the north edge, symbols west, LLRs east.
# The clk pin lands at the east end of that part (x = 277 um), above the last rows under the north edge.
# Queried on the placed layout (scripts/clock_entry.tcl), the longest way from the entry to a clk sink,
# through its gate for a gated register, is 2,729 um from there, 2,188 um from the gap between the first
# two macro columns (x = 818 um) and 2,578 um from the second gap. An entry over a gap was tried and kept
# out: no row lies in the gap, above the macros or in the outer margin, so the first buffer sits 460 um
# down the gap at the channel mouth, and the port's buf_2 driving that trunk reads 0.59 ns with a 0.82 ns
# edge at ss. The root buffer's output then comes 0.50 ns later than from this pin, and the routed tree
# reached its sinks 4.271 to 4.526 ns after the port at ss, against 3.245 to 3.503 ns from here.
set west_x1 [expr {$column_x(0) - $macro_halo}]
set north_ports [get_ports {clk hclk rst_n hresetn h* scan_*}]
set_io_pin_constraint -pin_names $north_ports -region [format "top:%.2f-%.2f" $core_x0 $west_x1]
set_io_pin_constraint -pin_names [get_ports sym_*] -region [format "left:%.2f-%.2f" $channel_y0 $channel_y1]
set_io_pin_constraint -pin_names [get_ports llr_*] -region [format "right:%.2f-%.2f" $channel_y0 $channel_y1]
place_pins -hor_layers met3 -ver_layers met2

set_routing_layers -signal $signal_layers -clock $signal_layers

# Fence the tap set in a band across the west region, between the register bank in its north-west corner,
# whose tap registers it copies, and the lanes along the channel, which read the copies. Its staged shift
# otherwise follows its reader into the channel, 1,000 um east of the other staged registers, and the
# branch behind its clock gate then sets the depth of the whole clk tree. The band is sized for two and a half
# times the tap set's synthesized area, to leave room for the scan flops and the placement density.
set tap_cells {}
set tap_area 0.0
foreach inst [$block getInsts] {
    if {[string match u_tap_set.* [$inst getName]]} {
        lappend tap_cells $inst
        set master [$inst getMaster]
        set tap_area [expr {$tap_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
if {![llength $tap_cells]} { error "no cell of u_tap_set found for its fence" }
set tap_rows [expr {int(ceil(2.5 * $tap_area / ($west_x1 - $core_x0) / $row_height))}]
set tap_middle [expr {$core_y0 + $row_height * round((($channel_y1 + $core_y1) / 2 - $core_y0) / $row_height)}]
set tap_y0 [expr {$tap_middle - $row_height * ($tap_rows / 2)}]
set tap_y1 [expr {$tap_y0 + $row_height * $tap_rows}]
set tap_region [odb::dbRegion_create $block tap_set]
odb::dbBox_create $tap_region [expr {round($core_x0 * $dbu)}] [expr {round($tap_y0 * $dbu)}] \
    [expr {round($west_x1 * $dbu)}] [expr {round($tap_y1 * $dbu)}]
set tap_group [odb::dbGroup_create $tap_region tap_set]
foreach inst $tap_cells { $tap_group addInst $inst }
puts [format "Fence tap_set: %d cells, %.0f um2, x %.2f to %.2f, y %.2f to %.2f um" [llength $tap_cells] $tap_area \
    $core_x0 $west_x1 $tap_y0 $tap_y1]

flow_check_macros
flow_save
set flow_timed 0
flow_report [format "start_cell_area %.0f um2" $cell_area]
