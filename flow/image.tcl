# Layout picture

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(IMAGE_DEF)

# Draw a row per pixel, the coarsest scale at which cells are still drawn, and leave out the supply
# straps, which would hide the placement
save_image -resolution $row_height -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_OUT)
