# Stand-alone constraints of one mode

set ::clock_tree_built 1
source flow/lib.tcl
source flow/handoff_settings.tcl
set out $::env(HANDOFF_OUT)
set mode $::env(HANDOFF_MODE)
set sdc $::env(HANDOFF_SDC)
set name rsse_$mode[expr {[info exists ::env(HANDOFF_GRADE)] ? $::env(HANDOFF_GRADE) : ""}]
set helper /opt/signoff/sdc.tcl
puts "== $name from $sdc"

# Load every hand-off corner with its parasitics, so that the reference registers suit all three
define_corners {*}[dict keys $handoff_corners]
dict for {corner lib} $handoff_corners {
    read_liberty -corner $corner $cell_lib_dir/$lib
    read_liberty -corner $corner $::env(FLOW_SRAM_LIB)
}
read_db $::env(HANDOFF_DB)/final.odb
dict for {corner lib} $handoff_corners {
    regexp {__(\w+)\.lib$} $lib -> view
    read_spef -corner $corner $out/rsse_$view.spef
}

# Read the constraints as sign-off reads them behind the tree, which measures the clock arrivals
flow_read_sdc $sdc

# Resolve a clock's budget reference to plain words, once for each clock
proc arrival_words {clock} {
    global arrivals
    if {![dict exists $arrivals $clock]} {
        set words {}
        foreach {option value} [at_mean_arrival $clock] {
            if {$option eq "-reference_pin"} { set value [object get_pins [get_full_name $value]] }
            lappend words $option $value
        }
        if {"-reference_pin" ni $words} { error "$clock reaches no register through a built tree" }
        dict set arrivals $clock $words
        puts "Budgets of $clock count from [join [lrange $words 2 end]]"
    }
    return [dict get $arrivals $clock]
}
set arrivals {}

# Text of an object query, kept apart so that it is written without quotes
proc object {command args} {
    set text "\[[render [list $command {*}$args]]\]"
    dict set ::objects $text 1
    return $text
}
set objects {}

# Quote each word of a command, except the object queries
proc render {words} {
    join [lmap word $words {
        if {[dict exists $::objects $word]} {
            set word
        } elseif {[regexp {\[(get_|all_|current_design)} $word]} {
            error "the constraints combine object queries in a way that cannot be written out: $word"
        } else {
            list $word
        }
    }]
}

# Write a timing command as a line of the output, or answer an object query with its text
proc record {command args} {
    global lines
    switch -glob -- $command {
        get_* - all_* - current_design { return [object $command {*}$args] }
        at_mean_arrival {
            if {![dict size $::arrivals]} { lappend lines "set_propagated_clock [object all_clocks]" }
            return [arrival_words {*}$args]
        }
        mean_clock_arrival { error "mean_clock_arrival gives one number a corner, which a single SDC cannot hold" }
        default { lappend lines [render [list $command {*}$args]] }
    }
    return ""
}
set lines {}

# Evaluate the constraints again in a reader of their own, where every timing command is written out with
# its words resolved instead of run. The clock arrival helper is not sourced there, and its first use also
# writes the propagated clocks that it sets.
set reader [interp create]
$reader alias unknown record
$reader alias helper_skipped puts "Skipped $helper"
$reader eval [list set helper $helper]
$reader eval {
    rename source source_file
    proc source {file} {
        if {[file normalize $file] eq $::helper} { helper_skipped; return }
        uplevel 1 [list source_file $file]
    }
}
$reader eval [list source $sdc]
interp delete $reader

# Write the mode's constraints, and a copy without driving cells for the timing models
file mkdir $out/work
set block_sdc [open $out/$name.sdc w]
set model_sdc [open $out/work/$name.sdc w]
foreach file [list $block_sdc $model_sdc] {
    puts $file "# rsse $mode mode, from $sdc with the port budgets resolved on $::env(HANDOFF_DB)/final.odb"
}
foreach line $lines {
    puts $block_sdc $line
    if {![string match set_driving_cell* $line]} { puts $model_sdc $line }
}
close $block_sdc
close $model_sdc
puts "Wrote $out/$name.sdc, [llength $lines] commands"
