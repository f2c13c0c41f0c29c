# Stand-alone constraints

if {[llength $argv] ni {1 2}} {
    puts stderr "usage: tclsh flow/handoff_sdc.tcl FOLDER ?-without_driving_cells?"
    exit 2
}
lassign $argv folder option
set without_driving_cells [expr {$option eq "-without_driving_cells"}]
file mkdir $folder
set beside {[file join [file dirname [file normalize [info script]]] %s]}

# Copy an SDC with the files that it sources from its own folder inlined. A file sourced by its full path
# is copied beside the output and sourced from there, because it may return early, which would end the
# whole SDC if it were inlined.
proc expand {file} {
    global folder beside without_driving_cells
    set in [open $file]
    set lines {}
    foreach line [split [string trimright [read $in] "\n"] "\n"] {
        if {$without_driving_cells && [regexp {^\s*set_driving_cell\s} $line]} continue
        if {[regexp {^\s*source\s+\[file join \[file dirname \[file normalize \[info script\]\]\] (\S+)\]\s*$} $line -> name]} {
            lappend lines "# Inlined from $name" {*}[expand [file join [file dirname $file] $name]]
        } elseif {[regexp {^\s*source\s+(/\S+)\s*$} $line -> path]} {
            file copy -force $path [file join $folder [file tail $path]]
            lappend lines "source [format $beside [file tail $path]]"
        } else {
            lappend lines $line
        }
    }
    close $in
    return $lines
}

# Write each mode's constraints under the block's name
foreach mode {func shift} {
    set file [file join $folder rsse_$mode.sdc]
    set out [open $file w]
    puts $out [join [expand constraints/$mode.sdc] "\n"]
    close $out
    puts "Wrote $file"
}
