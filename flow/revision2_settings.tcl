# Revision 2 settings

source flow/settings.tcl

# Routing of the patch. It stays below met4, which keeps met4, via3 and met5 as they are, and the old wires
# of a changed net are kept wherever they reach those layers.
set revision2_route_layers met1-met3
set revision2_held_layers {met4 via3 met5}
set revision2_anchor_layers {met1 met2 met3}

# Fill. It is taken out within its clearance of a new wire (space_to_non_fill of the platform's rules) and
# put back around the new wires on the layers that the patch routes.
set revision2_fill_layers {met1 met2 met3}
set revision2_fill_clearance 3.0

# Spares for the patch, by the kind of cell, and the distances within which they are taken. A single-drive
# cell is taken within 150 um of the pins it serves. A new net over 400 um is driven by a buf_4 repeater,
# the first one beside the flop that starts it, and repeaters stand at most 500 um apart: a 587 um run on
# met3 into a buf_4 broke the antenna side-area ratio with two spare diodes on it.
set revision2_flops {sdfrtp_1}
set revision2_muxes {mux2_1}
set revision2_nands {nand2_1}
set revision2_nors {nor2_1}
set revision2_inverters {inv_1}

# An xnor2_1 at 110 um from its register read 1.09 ns at ss, over the flight limit, so an XOR cell drives
# the D pin from at most 80 um. A mux2, which drives harder, serves as the XOR from up to 150 um.
set revision2_xor_caps {xnor2_1 80 xor2_1 80 mux2_1 150}
set revision2_weak_reach 80

set revision2_and_or_inverts {a21oi_1}
set revision2_repeaters {buf_4}
set revision2_diodes {diode_2}
set revision2_gate_cap 150
set revision2_flop_cap 150
set revision2_repeat_length 400
set revision2_repeat_span 500
