# Functional ECO on a routed layout

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/settings/westbury_1_1.tcl
set ::clock_tree_built 1

read_libraries $hold_corners
read_db $::env(ECO_START)
read_modes $hold_corners
set block [ord::get_db_block]

source $::env(ECO_PLAN)
set report_file $::env(ECO_REPORT)
set report [open $report_file w]
proc note {text} {
    puts $text
    puts $::report $text
    flush $::report
}

# Find registers by their RTL names, without the suffix that synthesis adds
set registers [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential]} { dict set registers [lindex [split [string map {\\ {}} [$inst getName]] \$] 0] $inst }
}

proc register {name} {
    if {![dict exists $::registers $name]} { error "no register $name in the layout" }
    dict get $::registers $name
}

proc combinational {inst} {
    set master [$inst getMaster]
    expr {![$master isSequential] && ![$master isBlock] && [$master getType] eq "CORE"}
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Walk back from the changed registers' data pins to registers, blocks and ports
set targets {}
set cone [dict create]
set work {}
foreach entry [dict get $plan registers] {
    set inst [register [dict get $entry name]]
    lappend targets $inst
    set net [[$inst findITerm [dict get $entry pin]] getNet]
    if {$net ne "NULL"} { lappend work $net }
}
set seen [dict create]
while {[llength $work]} {
    set work [lassign $work net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set iterm [driver $net]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {![combinational $inst]} continue
    dict set cone [$inst getName] $inst
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend work [$input getNet] }
    }
}

# Keep cone cells that still drive anything outside the cone
set walked [dict size $cone]
set target_pins [dict create]
foreach inst $targets { dict set target_pins [$inst getName] 1 }
set changed 1
while {$changed} {
    set changed 0
    foreach name [dict keys $cone] {
        set inst [dict get $cone $name]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[llength [$net getBTerms]]} { set outside 1 } else { set outside 0 }
            foreach load [$net getITerms] {
                if {$load eq $iterm} continue
                set load_inst [$load getInst]
                set load_name [$load_inst getName]
                if {[dict exists $cone $load_name]} continue
                if {[dict exists $target_pins $load_name] && [[$load getMTerm] getName] eq "D"} continue
                set outside 1
            }
            if {$outside} {
                dict unset cone $name
                set changed 1
                break
            }
        }
    }
}
set removed [lsort [dict keys $cone]]
set shared [expr {$walked - [llength $removed]}]

# Nets whose pins change: the removed cells' nets that stay, and the leaves of the new cells
set touched [dict create]
foreach name $removed {
    foreach iterm [[dict get $cone $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set inside 1
        foreach other [$net getITerms] {
            set other_name [[$other getInst] getName]
            if {[dict exists $target_pins $other_name] && [[$other getMTerm] getName] eq "D"} continue
            if {![dict exists $cone $other_name]} { set inside 0 }
        }
        if {!$inside} { dict set touched [$net getName] $net }
    }
}
foreach cell [dict get $plan cells] {
    dict for {pin connection} [dict get $cell pins] {
        if {![dict exists $connection leaf]} continue
        set leaf [dict get $connection leaf]
        if {[dict exists $leaf port]} {
            set net [$block findNet [string map {[ \\[ ] \\]} [dict get $leaf port]]]
        } else {
            set net [[[register [dict get $leaf instance]] findITerm [dict get $leaf pin]] getNet]
        }
        if {$net ne "NULL"} { dict set touched [$net getName] $net }
    }
}
set gone [dict create]
foreach name $removed {
    foreach iterm [[dict get $cone $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} continue
        dict set gone [$net getName] 1
    }
}
set new_nets [llength [dict get $plan nets]]
set added [llength [dict get $plan cells]]
note [format "expected: %d cells added, %d cells removed, 0 cells moved, %d nets rerouted (%d new, %d gone, %d with other pins)" \
    $added [llength $removed] [expr {$new_nets + [dict size $gone] + [dict size $touched]}] $new_nets [dict size $gone] \
    [dict size $touched]]
note "registers changed: [llength $targets], cone cells kept for other loads: $shared"
set masters [dict create]
foreach name $removed { dict incr masters [[[dict get $cone $name] getMaster] getName] }
note "removed by cell: [lsort -stride 2 -integer -index 1 -decreasing $masters]"
foreach name $removed { note "remove $name" }
if {[info exists ::env(ECO_EXPECT_ONLY)] && $::env(ECO_EXPECT_ONLY)} {
    close $report
    exit
}

# Time the routed start, for the record of the touched paths
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
proc report_touched {label} {
    set pins {}
    foreach inst $::targets { lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && name == D"] }
    foreach scene {func_SS func_FF} {
        set setup [get_property [lindex [find_timing_paths -to $pins -path_delay max -scenes $scene -sort_by_slack] 0] slack]
        set hold [get_property [lindex [find_timing_paths -to $pins -path_delay min -scenes $scene -sort_by_slack] 0] slack]
        note [format "%s: %s counter inputs setup %.2f ps, hold %.2f ps" $label $scene $setup $hold]
    }
    note [format "%s: whole layout setup %.2f ps, hold %.2f ps" $label [sta::worst_slack -max] [sta::worst_slack -min]]
}
report_touched before

# Remember every cell's place and every net's pins, to find what the ECO moves and which wires go stale
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set pins_before [dict create]
foreach net [$block getNets] { if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] } }
set places [dict create]
set statuses [dict create]
remove_fillers
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    dict set statuses [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# Take out the old logic
foreach inst $targets { [$inst findITerm D] disconnect }
foreach name $removed {
    set inst [dict get $cone $name]
    odb::dbInst_destroy $inst
}
set dropped 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] || [llength [$net getBTerms]]} continue
    odb::dbNet_destroy $net
    incr dropped
}
note "removed [llength $removed] cells and $dropped nets left without pins"

# Put in the new logic
set db [ord::get_db]
foreach name [dict get $plan nets] { odb::dbNet_create $block $name }
proc leaf_net {leaf} {
    if {[dict exists $leaf port]} {
        set net [$::block findNet [string map {[ \\[ ] \\]} [dict get $leaf port]]]
    } else {
        set iterm [[register [dict get $leaf instance]] findITerm [dict get $leaf pin]]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block "[dict get $leaf instance]_[dict get $leaf pin]"]
            $iterm connect $net
        }
    }
    if {$net eq "NULL"} { error "no net for leaf $leaf" }
    return $net
}
foreach cell [dict get $plan cells] {
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} { error "no cell [dict get $cell master]" }
    set inst [odb::dbInst_create $block $master [dict get $cell name]]
    dict for {pin connection} [dict get $cell pins] {
        if {[dict exists $connection leaf]} {
            set net [leaf_net [dict get $connection leaf]]
        } else {
            set net [$block findNet [dict get $connection net]]
        }
        [$inst findITerm $pin] connect $net
    }
}
foreach entry [dict get $plan registers] {
    set iterm [[register [dict get $entry name]] findITerm [dict get $entry pin]]
    if {[dict get $entry net] ne ""} {
        $iterm connect [$block findNet [dict get $entry net]]
    } else {
        $iterm connect [leaf_net [dict get $entry leaf]]
    }
}
global_connect
note "added [llength [dict get $plan cells]] cells and [llength [dict get $plan nets]] nets"

# Nets that carry a leaf's signal through buffers, so that a new load can take the nearest
proc buffered_copies {net} {
    set copies [list $net]
    set work [list $net]
    while {[llength $work]} {
        set work [lassign $work each]
        foreach iterm [$each getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL" && $out ni $copies} {
                lappend copies $out
                lappend work $out
            }
        }
    }
    return $copies
}
set leaf_nets [dict create]
foreach name [dict keys $touched] { dict set leaf_nets $name 1 }

# Seed each new cell at the centre of its placed neighbours: the other pins of new nets, and the driver
# of a leaf net without buffers. A few rounds place cells that only meet new ones.
set new_cells [lmap cell [dict get $plan cells] { $block findInst [dict get $cell name] }]
set copies [dict create]
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set others [$net getITerms]
            if {[dict exists $leaf_nets [$net getName]]} {
                if {![dict exists $copies [$net getName]]} { dict set copies [$net getName] [buffered_copies $net] }
                if {[llength [dict get $copies [$net getName]]] > 1} continue
                set others [list [driver $net]]
            }
            foreach other $others {
                if {$other eq "NULL"} continue
                set other_inst [$other getInst]
                if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
                lassign [$other_inst getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setPlacementStatus PLACED
    }
}
foreach inst $new_cells {
    if {![$inst isPlaced]} { error "[$inst getName] has no placed neighbour" }
}

# Legalise the new cells alone
foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} { $inst setPlacementStatus LOCKED }
}
set seeds [dict create]
foreach inst $new_cells { dict set seeds [$inst getName] [$inst getLocation] }
detailed_placement
set moves {}
foreach inst $new_cells {
    lassign [dict get $seeds [$inst getName]] x0 y0
    lassign [$inst getLocation] x1 y1
    lappend moves [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
}
set moves [lsort -real $moves]
note [format "legalised %d new cells: median move %.2f um, largest %.2f um" [llength $moves] \
    [lindex $moves [expr {[llength $moves] / 2}]] [lindex $moves end]]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} { $inst setPlacementStatus [dict get $statuses $name] }
}
check_placement -verbose

# Join each new load of a buffered leaf to the nearest copy of its signal
set rejoined 0
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $copies [$net getName]]} continue
        set best $net
        set best_distance inf
        foreach copy [dict get $copies [$net getName]] {
            lassign [[[driver $copy] getInst] getLocation] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$distance < $best_distance} {
                set best $copy
                set best_distance $distance
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            incr rejoined
        }
    }
}
note "joined $rejoined new pins to nearer buffered copies of their leaf signals"

# Count cells that moved or changed size, which must be none
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        note "moved or resized: $name"
        incr moved
    }
}
if {$moved} { error "$moved cells of the start moved or changed size" }

# Take the wires off every net whose pins changed, and route those nets again
proc stale_nets {} {
    set stale {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]} { lappend stale $net }
    }
    return $stale
}
proc reroute {stale label} {
    global block results signal_layers platform
    foreach net $stale {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    note "$label: routing [llength $stale] nets again"
    global_route -end_incremental
    lassign [split $signal_layers -] bottom top
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $results/eco/$label.drc.rpt -verbose 1
    if {[file size $results/eco/$label.drc.rpt] > 0} { error "router markers left, see $results/eco/$label.drc.rpt" }
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set stale [stale_nets]
reroute $stale patch
report_touched patched

# Repair only the new logic and the nets whose pins changed: every other cell and net of the start is held
set held_cells {}
set held_nets {}
foreach inst [$block getInsts] { if {[dict exists $places [$inst getName]]} { lappend held_cells [$inst getName] } }
set stale_names [lmap net $stale { $net getName }]
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && [dict exists $pins_before $name] && $name ni $stale_names} { lappend held_nets $name }
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup < $eco_setup_margin || $hold < $eco_hold_margin} {
    set_dont_touch [get_cells $held_cells]
    set_dont_touch [get_nets $held_nets]
    set_dont_use $dont_use
    foreach net [$block getNets] { if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] } }
    foreach inst [$block getInsts] { dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]] }
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 {*}$hold_repair_options
    set_dont_use $hold_cells
    foreach inst [$block getInsts] { if {![dict exists $statuses [$inst getName]] || [$inst getName] in $held_cells} continue }
    foreach name $held_cells { [$block findInst $name] setPlacementStatus LOCKED }
    detailed_placement
    foreach name $held_cells { set inst [$block findInst $name]; $inst setPlacementStatus [dict get $statuses $name] }
    set repaired [stale_nets]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $places $name] || [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && $net ni $repaired} { lappend repaired $net }
        }
    }
    reroute $repaired repair
    unset_dont_touch [get_cells $held_cells]
    unset_dont_touch [get_nets $held_nets]
}
report_touched final

# Fill, and write the revision
filler_placement $fill_cells
global_connect
check_placement -verbose
lassign [split $signal_layers -] bottom top
set drc_file $results/eco/fill.drc.rpt
detailed_route -check_only -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $drc_file
if {[file size $drc_file] > 0} { error "router markers after fill, see $drc_file" }
set antennas [check_antennas -report_file $results/eco/antenna.rpt]
if {$antennas > 0} { error "$antennas nets break the antenna rules" }

file mkdir $results/final
write_db $results/final/final.odb
write_def $results/final/final.def
write_verilog $results/final/final.v
note "wrote $results/final/final.odb, .def and .v"
report_stage final/final
report_hold final/final
report_clocks final/final
close $report
