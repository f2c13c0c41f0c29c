# Kinabalu-RSSE base (commercial) database
include = "signoff/rsse.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/rsse/synth/rsse.v"
def = "build/rsse/final.def"
gds = "build/rsse/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
