# Scan flop swap

source flow/lib.tcl
flow_load 3_scan_swap 2_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flop for its scan twin, but those of the reset synchronizer, which stay off the chains
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $master -> flop]} continue
    set name [$inst getName]
    set skip 0
    foreach pattern $scan_skip_patterns {
        if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip} {
        incr kept
        continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s$flop]
    if {$twin eq "NULL"} { error "$name: $master has no scan twin" }

    # Make the twin under a new name, move every signal onto it, then give it the flop's name
    set scan [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    if {$group ne "NULL"} { $group addInst $scan }
    $scan rename $name
    incr swapped
}
puts "Scan swap: $swapped flops swapped, $kept kept off the chains"

global_connect
flow_check_supplies
flow_save
set flow_timed 0
flow_report "scan_flops $swapped" "plain_flops $kept"
