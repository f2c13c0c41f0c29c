# Kinabalu-RSSE flight stepping limits, tighter than the base's
kind = "block"
kit = "sky130hd"

# The flight parts need 60 ps of hold uncertainty on both clocks in both modes. The entries are read ahead of
# the locked limits, whose 40 ps they tighten, because the first entry that gives a key for a clock binds.
[[timing.clock]]
name = ["clk"]
modes = ["func", "shift"]
uncertainty_ns = [0.06, 0.4]

[[timing.clock]]
name = ["hclk"]
modes = ["func", "shift"]
uncertainty_ns = [0.06, 0.6]
