# Kinabalu-RSSE functional mode

set mode func
set clk_period 13.333
set hclk_period 20.000

# Crossing and rst_n bounds, one functional clk period
set crossing_bound 13.333
set reset_bound 13.333

source [file join [file dirname [file normalize [info script]]] rsse.sdc]
