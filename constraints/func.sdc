# Kinabalu-RSSE functional mode

set mode func
set clk_period 13.333
set hclk_period 20.000

source [file join [file dirname [file normalize [info script]]] rsse.sdc]
