# Abstract and netlist of the block

source flow/lib.tcl
set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_DB)/final.odb
set block [ord::get_db_block]

# Obstruct each layer in use over the whole block
write_abstract_lef -bloat_occupied_layers $out/rsse.lef
puts "Wrote $out/rsse.lef"

# Leave the fill and tap cells out of the netlist, since they have no signal pins
write_verilog -remove_cells [concat $fill_cells $tap_cell] $out/rsse.v
puts "Wrote $out/rsse.v"

# Record what the views are checked against: die, ports and the signal nets that carry wires. Extraction
# leaves out the nets of unloaded inputs, which have a pin shape and no wire.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { incr nets }
}
set facts [open $out/work/database.txt w]
puts $facts [format "die %.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $facts "ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]"
puts $facts "nets $nets"
close $facts
puts "Database: $nets signal nets with wires, [llength [$block getBTerms]] ports"
