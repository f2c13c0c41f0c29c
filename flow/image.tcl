# Layout picture

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(IMAGE_DEF)

# Draw a row per pixel, the coarsest scale at which cells are still drawn, and leave out the supply
# straps, which would hide the placement. A routed layout is drawn at two rows per pixel, which keeps the
# file small with every signal wire shown.
set view [expr {[info exists ::env(IMAGE_VIEW)] ? $::env(IMAGE_VIEW) : "placed"}]
set scale [expr {$view eq "routed" ? 2 * $row_height : $row_height}]

# Mark the cells that IMAGE_CELLS lists (lines of "added NAME" or "resized NAME"), added ones in green and
# resized ones in yellow, over the macros and the core outline. Highlights are drawn only by the GUI, which
# runs off screen for this picture. The other cells and the wires are left out and half a row goes to a
# pixel, so that a single buffer shows.
proc draw_changes {} {
    set block [ord::get_db_block]
    set in [open $::env(IMAGE_CELLS)]
    set counts {added 0 resized 0}
    foreach line [split [read $in] "\n"] {
        if {![regexp {^(added|resized) (\S+)$} $line -> kind name] || [$block findInst $name] eq "NULL"} continue
        gui::highlight_inst $name [expr {$kind eq "added" ? 0 : 1}]
        dict incr counts $kind
    }
    close $in
    puts "Marked [dict get $counts added] added and [dict get $counts resized] resized cells"
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    save_image -area $area -resolution [expr {$::row_height / 2}] $::env(IMAGE_OUT)
}

if {[info exists ::env(IMAGE_CELLS)]} {
    gui::show draw_changes false
} else {
    save_image -resolution $scale -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_OUT)
}
