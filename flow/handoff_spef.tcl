# Parasitics of one hand-off corner

source flow/settings.tcl
source flow/handoff_settings.tcl
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
regexp {__(\w+)\.lib$} [dict get $handoff_corners $corner] -> view
set rules $pdk/libs.tech/openlane/rules.openrcx.sky130A.[dict get $handoff_rules $corner].calibre

# Load the routed layout from its DEF
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(HANDOFF_DB)/final.def

# Give the cuts the kit's resistance
dict for {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with this corner's rules
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
write_spef $out/rsse_$view.spef
puts "Wrote $out/rsse_$view.spef with the [dict get $handoff_rules $corner] rules"
