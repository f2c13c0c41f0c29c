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
save_image -resolution $scale -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_OUT)
