# Kinabalu-RSSE functional mode, 85 MHz grade

set mode func
set clk_period 11.764
set hclk_period 20.000

# Crossing and rst_n bounds, one functional clk period of the grade
set crossing_bound 11.764
set reset_bound 11.764

source [file join [file dirname [file normalize [info script]]] rsse.sdc]
