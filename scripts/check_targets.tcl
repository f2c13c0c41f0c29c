# Targets outside sign-off

source flow/settings.tcl
set faults 0
proc fail {text} { incr ::faults; puts "targets: FAIL: $text" }
proc pass {text} { puts "targets: pass: $text" }
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set all_checks {outline clocks hold_buffers eco_forecast hold_ends}
set checks [setting TARGETS_CHECKS $all_checks]
foreach check $checks {
    if {$check ni $all_checks} { fail "unknown check $check, known: $all_checks" }
}
set design [setting TARGETS_DEF]
set folder [setting TARGETS_OUT build/checks/targets]
file mkdir $folder
if {$design eq "" || ![file exists $design]} {
    puts "targets: FAIL: no layout in TARGETS_DEF ('$design')"
    exit 1
}

# Run a report into a file and read it back, since some reports bypass the Tcl channels
proc report_text {name args} {
    set file $::folder/$name.rpt
    {*}$args > $file
    set in [open $file]
    set text [read $in]
    close $in
    return $text
}

# Load the layout
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc area {master} { return [expr {[um [$master getWidth]] * [um [$master getHeight]]}] }
proc physical_only {master} {
    return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP} ||
                  [string match *__decap_* [$master getName]] || [string match *__fill_* [$master getName]]}]
}

# Count the standard cells without the spares, which serve no function until a later change uses them
proc spare {inst} { return [string match $::spare_prefix* [$inst getName]] }
set cell_count 0
set cell_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[spare $inst]} {
        incr spare_count
        continue
    }
    if {[physical_only $master]} continue
    incr cell_count
    set cell_area [expr {$cell_area + [area $master]}]
}
puts [format "targets: %s holds %d standard cells, %.0f um2, and %d spares" $design $cell_count $cell_area $spare_count]

# Outline: about 1.6 to 1, long west to east
if {"outline" in $checks} {
    set die [$block getDieArea]
    set width [um [$die dx]]
    set height [um [$die dy]]
    set aspect [expr {$width / $height}]
    set tolerance 0.05
    set line [format "die %.1f x %.1f um, aspect %.3f, target %.2f +- %.2f" $width $height $aspect $core_aspect $tolerance]
    if {abs($aspect - $core_aspect) > $tolerance} { fail $line } else { pass $line }

    # Run the floorplan check and keep its two utilization lines. The floorplan DEF gives the synthesized
    # cells, the layout the placed ones.
    set floorplan [setting TARGETS_FLOORPLAN_DEF]
    if {$floorplan eq "" || ![file exists $floorplan]} {
        fail "no floorplan DEF in TARGETS_FLOORPLAN_DEF ('$floorplan') for the utilization"
    } else {
        set status [catch {exec env CHECK_FLOORPLAN_DEF=$floorplan CHECK_PLACED_DEF=$design \
                               [info nameofexecutable] -exit scripts/check_floorplan.tcl 2>@1} output]
        set found 0
        foreach line [split $output "\n"] {
            if {[regexp {^(pass|FAIL): ((start|placed) utilization.*)$} $line -> verdict text]} {
                incr found
                if {$verdict eq "pass"} { pass $text } else { fail $text }
            }
        }
        if {$found != 2} { fail "the floorplan check gave $found of 2 utilization lines (exit status $status)" }
    }
}

# Timing at ss and ff, from placement estimates or the given parasitics. The clock check reports the
# typical corner as well, for the integration notes.
if {"clocks" in $checks} { dict set corners tt sky130_fd_sc_hd__tt_025C_1v80.lib }
set timed [expr {"clocks" in $checks || "eco_forecast" in $checks || "hold_ends" in $checks}]
set mode [setting TARGETS_MODE func]
if {$timed} {
    define_corners {*}[dict keys $corners]
    set sram_lib [setting TARGETS_SRAM_LIB $pdk/libs.ref/sky130_sram_macros/lib/${sram_master}_TT_1p8V_25C.lib]
    dict for {corner spec} $corners {
        read_liberty -corner $corner $cell_lib_dir/[lindex $spec 0]
        read_liberty -corner $corner $sram_lib
    }

    # Count the register clock pins on each clock port's own net, to tell whether a tree is built
    set tree_built 1
    foreach clock {clk hclk} {
        set direct 0
        foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk0 clk1}} { incr direct }
        }
        if {$direct > 16} { set tree_built 0 }
        puts "targets: $direct clock pins hang on the $clock port net"
    }
    set ::clock_tree_built $tree_built
    set sdc constraints/[setting TARGETS_SDC_PREFIX]$mode[setting TARGETS_SDC_SUFFIX].sdc
    if {![file exists $sdc]} {
        puts "targets: FAIL: no constraints in $sdc"
        exit 1
    }
    read_sdc $sdc
    puts "targets: $mode mode from $sdc"
    if {$tree_built} { set_propagated_clock [all_clocks] }

    # Take each corner's parasitics from a folder of SPEF files named by their Liberty corner, such as
    # sign-off's parasitics folder, or else estimate them from placement
    set parasitics [setting TARGETS_PARASITICS]
    if {$parasitics ne ""} {
        dict for {corner spec} $corners {
            regexp {__(\w+)\.lib$} [lindex $spec 0] -> view
            set spef $parasitics/$view.spef
            if {![file exists $spef]} {
                puts "targets: FAIL: no parasitics for $corner in $spef"
                exit 1
            }
            read_spef -corner $corner $spef
            puts "targets: $corner parasitics from $spef"
        }
    } else {
        source $platform/setRC.tcl
        estimate_parasitics -placement
        puts "targets: parasitics estimated from placement"
    }
}

# Clock tree: skew and insertion delay of each clock at each corner. Half of the 5% of the period that the
# budgets allow between placed and routed timing goes to skew, the other half to the 5% derates acting on
# the insertion delay (10% of it between launch and capture), so skew stays under 2.5% of the period and
# insertion under 25%.
if {"clocks" in $checks} {
    if {!$tree_built} {
        fail "no clock tree in $design, so skew and insertion delay can't be judged"
    } else {
        # Take the derates off for this report. With them the early and late derates widen the spread by 5%
        # of the insertion and count it twice, since the slack that sign-off judges already holds them.
        unset_timing_derate

        # Read the grade's clock periods from its design file, since the bounds follow the period
        package require json
        set design_file [setting TARGETS_DESIGN design[setting TARGETS_SDC_SUFFIX].json]
        set stated [dict create]
        if {[catch {
            set in [open $design_file]
            foreach entry [dict get [json::json2dict [read $in]] clocks] { dict set stated [dict get $entry port] [dict get $entry period_ns] }
            close $in
        } message]} {
            fail "no clock periods read from $design_file: $message"
        }

        foreach clock [setting TARGETS_CLOCKS {clk hclk}] {
            set period [get_property [get_clocks $clock] period]
            set skew_limit [expr {0.025 * $period}]
            set insertion_limit [expr {0.25 * $period}]
            set expected [expr {[dict exists $stated $clock] ? [dict get $stated $clock] : "none"}]
            set line [format "%s period %.3f ns in %s, %s ns in %s, so skew under %.3f ns and insertion under %.3f ns" \
                          $clock $period $sdc $expected $design_file $skew_limit $insertion_limit]
            if {$mode eq "func" && ($expected eq "none" || abs($period - $expected) > 0.0005)} { fail $line } else { pass $line }
            foreach corner [dict keys $corners] {
                set text [report_text latency_${clock}_$corner report_clock_latency -clocks $clock -scenes $corner -digits 3]
                set rise [lindex [regexp -inline {rise -> rise.*?(?=fall -> fall|$)} $text] 0]
                if {![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $rise -> earliest latest] ||
                    ![regexp -line {^\s*([-0-9.]+)\s+skew$} $rise -> skew]} {
                    fail "no latency report for $clock at $corner"
                    continue
                }
                set line [format "%s at %s: insertion %.3f to %.3f ns (limit %.3f), skew %.3f ns (limit %.3f)" \
                              $clock $corner $earliest $latest $insertion_limit $skew $skew_limit]
                if {$latest > $insertion_limit || $skew > $skew_limit} { fail $line } else { pass $line }
            }
        }
    }
}

# Hold buffers: cells that the hold repair added, by their name and by their absence from the start database
if {"hold_buffers" in $checks} {
    set start [setting TARGETS_START_DEF]
    set pattern [setting TARGETS_HOLD_PATTERN hold*]
    if {$start eq "" || ![file exists $start]} {
        fail "no start DEF in TARGETS_START_DEF ('$start') to find the added cells"
    } else {
        set in [open $start]
        set text [read $in]
        close $in
        set components [lindex [regexp -inline {COMPONENTS.*END COMPONENTS} $text] 0]
        set before [dict create]
        foreach {match name} [regexp -all -inline -line {^\s*- (\S+) \S+} $components] { dict set before $name 1 }
        if {![dict size $before]} { fail "no components in $start" }
        set hold_count 0
        set hold_area 0.0
        set other_count 0
        set other_area 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [physical_only $master] || [spare $inst]} continue
            if {[dict exists $before [$inst getName]]} continue
            if {![regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [$master getName]]} continue
            if {[string match $pattern [$inst getName]]} {
                incr hold_count
                set hold_area [expr {$hold_area + [area $master]}]
            } else {
                incr other_count
                set other_area [expr {$other_area + [area $master]}]
            }
        }
        set share [expr {100.0 * $hold_area / $cell_area}]
        puts [format "targets: %d added buffers not named %s, %.0f um2" $other_count $pattern $other_area]
        set line [format "%d hold buffers (%s, not in %s), %.0f um2, %.2f %% of cell area (limit 8 %%)" \
                      $hold_count $pattern [file tail $start] $hold_area $share]
        if {$share >= 8.0} { fail $line } else { pass $line }
    }
}

# Hold endpoints of this mode short of 60 ps at ff, with their shortfall, written for the forecast
proc write_hold_ends {file} {
    set_clock_uncertainty -hold 0.060 [all_clocks]
    set out [open $file w]
    set count 0
    foreach path [find_timing_paths -path_delay min -scenes ff -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
        puts $out "[get_full_name [get_property $path endpoint]]\t[expr {-[get_property $path slack]}]"
        incr count
    }
    close $out
    puts [format "targets: %s mode: %d endpoints under 0 ps of hold slack at ff with 60 ps of hold uncertainty, worst %.3f ns" \
              $::mode $count [worst_slack -min -scene ff]]
}
if {"hold_ends" in $checks} { write_hold_ends $folder/hold_ends_$mode.tsv }

# ECO forecast on the base database (design review R7): endpoints short of 60 ps of hold at ff in either
# mode, and nets over 1.0 ns at ss. A shortfall up to 0.1 ns takes one buffer, which is about the least
# delay of a delay cell at ff, and each further 0.1 ns another, so the count is an upper bound where one
# buffer serves several endpoints. Each slow net takes one added or resized cell. The forecast is held
# under 900 cells, which leaves room under the 3% limit for cells that legalization moves.
if {"eco_forecast" in $checks} {
    set budget 900

    # Count the hold endpoints of this mode here, and those of the shift mode in a session of its own
    write_hold_ends $folder/hold_ends_func.tsv
    file delete $folder/hold_ends_shift.tsv
    set env(TARGETS_MODE) shift
    set env(TARGETS_CHECKS) hold_ends
    if {[catch {exec [info nameofexecutable] -exit [info script] >@ stdout 2>@ stderr} message]} {
        fail "the shift mode's hold endpoints were not counted: $message"
    }
    set shortfall [dict create]
    foreach file [list $folder/hold_ends_func.tsv $folder/hold_ends_shift.tsv] {
        if {![file exists $file]} {
            fail "no hold endpoint list in $file"
            continue
        }
        set in [open $file]
        foreach line [split [string trim [read $in]] "\n"] {
            if {$line eq ""} continue
            lassign [split $line "\t"] pin short
            if {![dict exists $shortfall $pin] || [dict get $shortfall $pin] < $short} { dict set shortfall $pin $short }
        }
        close $in
    }
    set hold_ends [dict size $shortfall]
    set hold_buffers 0
    set worst_short 0.0
    dict for {pin short} $shortfall {
        incr hold_buffers [expr {max(1, int(ceil($short / 0.1)))}]
        set worst_short [expr {max($worst_short, $short)}]
    }
    puts [format "targets: %d endpoints in either mode need about %d hold buffers, largest shortfall %.3f ns" \
              $hold_ends $hold_buffers $worst_short]

    # Count nets whose driver or a load sees more than 1.0 ns at ss, and more than the ECO's repair target,
    # which lies its slew margin under the limit. Liberty's tighter pin limits also show in the report, so
    # the slew itself is compared.
    set repair_target [expr {1.0 * (1.0 - $eco_slew_margin / 100.0)}]
    proc slow_nets {name threshold} {
        set text [report_text $name report_check_types -max_slew -violators -scenes ss -max_count 1000000 -digits 3 -no_line_splits]
        set nets [dict create]
        set rows 0
        foreach line [split $text "\n"] {
            if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin_name limit slew slack]} continue
            incr rows
            if {$slew <= $threshold} continue
            set pin [get_pins -quiet $pin_name]
            set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $pin_name]}]
            dict set nets [expr {[llength $net] ? [get_full_name $net] : $pin_name}] 1
        }
        if {[regexp -all {VIOLATED} $text] != $rows} { fail "[regexp -all {VIOLATED} $text] slew violations reported in $name, $rows read" }
        return [dict keys $nets]
    }
    set_max_transition $repair_target [current_design]
    set held_nets [slow_nets slew_ss_held $repair_target]

    # Count again with the test straps free, as the ECO repairs them. The flow's timer checks no transition
    # on a net that the mode holds constant, so the ECO frees them, and the forecast does the same.
    unset_case_analysis [get_ports {scan_en scan_mode}]
    set free_nets [slow_nets slew_ss $repair_target]
    set over_limit [slow_nets slew_ss_limit 1.0]
    set net_count [llength $free_nets]
    puts [format "targets: %d nets over 1.0 ns and %d over the ECO's repair target of %.2f ns at ss with the test straps free, %d over %.2f ns with them held" \
              [llength $over_limit] $net_count $repair_target [llength $held_nets] $repair_target]

    # Name the slow nets of the straps' buffer trees, from each port through buffers and inverters
    set strap_tree [dict create]
    set pending [lmap port {scan_en scan_mode} {[$block findBTerm $port] getNet}]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $strap_tree [$net getName]]} continue
        dict set strap_tree [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![regexp {__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    set strap_slow [lmap net $free_nets {expr {[dict exists $strap_tree $net] ? $net : [continue]}}]
    puts "targets: [llength $strap_slow] of the slow nets belong to the [dict size $strap_tree] nets of the test straps' trees: [lrange $strap_slow 0 5]"
    set total [expr {$hold_buffers + $net_count}]
    set limit [expr {int(0.03 * $cell_count)}]
    set line "ECO forecast $total cells ($hold_buffers hold buffers for $hold_ends endpoints, $net_count slow nets), budget $budget (3 % of cells is $limit)"
    if {$total > $budget} { fail $line } else { pass $line }
}

if {$faults} {
    puts "targets: $faults faults"
    exit 1
}
puts "targets: all checked targets met"
