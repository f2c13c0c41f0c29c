# Timing model of one corner

source flow/lib.tcl
source flow/handoff_settings.tcl
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set cell_lib [dict get $handoff_corners $corner]
regexp {__(\w+)\.lib$} $cell_lib -> view
set name rsse_$view
puts "== $name"

# Load this corner alone. With both corners in one session the fast view took the slow clock-to-output
# delays, which would hide hold misses at the top.
read_liberty $cell_lib_dir/$cell_lib
read_liberty $::env(FLOW_SRAM_LIB)
read_db $::env(HANDOFF_DB)/final.odb
read_spef $out/$name.spef

# Read the functional constraints without their driving cells. A driving cell on the clock ports would be
# counted into every arc of the model, and the top adds its own drivers.
flow_read_sdc $out/work/rsse_func.sdc
report_checks -path_delay max -group_path_count 1 -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3

write_timing_model -library_name $name $out/$name.lib
puts "Wrote $out/$name.lib"
