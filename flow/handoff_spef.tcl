# Parasitics of the hand-off corners

source flow/lib.tcl
source flow/handoff_settings.tcl
set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_DB)/final.odb

# Extract the routed wires with each corner's rules. A later extraction in the same session replaces the
# earlier one: the third came out byte for byte as in a session of its own.
dict for {corner rules} $handoff_rules {
    regexp {__(\w+)\.lib$} [dict get $handoff_corners $corner] -> view
    extract_parasitics -ext_model_file $pdk/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $out/rsse_$view.spef
    puts "Wrote $out/rsse_$view.spef with the $rules rules"
}
