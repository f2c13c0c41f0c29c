tb/models/sky130_fd_sc_hd__sdlclkp_2.v
rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/rsse_input.sv
rtl/rsse_regbank.sv
rtl/rsse_tap_set.sv
rtl/rsse_stream_control.sv
tests/unit/tb_regbank.sv
