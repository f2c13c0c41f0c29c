# Kinabalu-RSSE scan shift mode, 85 MHz grade

set mode shift
set clk_period 40.000
set hclk_period 40.000

# Crossing bound, one functional clk period of the grade
set crossing_bound 11.764

source [file join [file dirname [file normalize [info script]]] rsse.sdc]
