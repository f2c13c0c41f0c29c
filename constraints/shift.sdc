# Kinabalu-RSSE scan shift mode

set mode shift
set clk_period 40.000
set hclk_period 40.000

# Crossing bound, one functional clk period
set crossing_bound 13.333

source [file join [file dirname [file normalize [info script]]] rsse.sdc]
