# Wire estimates from extraction rules

# Estimate wires with the sky130A rules of the slow corner (max RC), as sign-off extracts that corner. The fast
# corner reads the same rules until the layout is extracted, so its hold reads a little optimistic until then.
set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
