# Kinabalu-RSSE flight scan shift mode

source [file join [file dirname [file normalize [info script]]] shift.sdc]

# Flight stepping
# The flight parts need 60 ps of hold uncertainty on both clocks, where the base has 40 ps.
set_clock_uncertainty -hold 0.060 [get_clocks {clk hclk}]
# The flight parts need 1.0 ns of transition on every core net, where the base allows 1.5 ns.
set_max_transition 1.0 [current_design]
