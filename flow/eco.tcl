# Timing ECO on the routed layout

source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1

# Extract ahead of the SDC where the settings give one corner and mode, so that its port budgets count from the
# mean clock arrival of the routed tree at that corner, as sign-off counts them
if {[info exists eco_corner]} {
    set corner $eco_corner
    set ::SIGNOFF_MODE $eco_mode
    read_libraries
    read_db $results/10_route.odb
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    read_constraints
} else {
    open_stage 10_route $hold_corners
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_dont_use $dont_use
if {![info exists eco_corner]} { extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules }

# Note the slack left by routing
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "routed: setup %.2f ps, hold %.2f ps" $setup $hold]

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

# Repair what misses, and hold that routing left under the ECO's margin
if {$setup < 0 || $hold < $eco_hold_margin} {
    set block [ord::get_db_block]

    # Record each net's pins and each cell's place, to find the wires that the repair makes stale
    set pins_before [dict create]
    foreach net [$block getNets] { dict set pins_before [$net getName] [net_pins $net] }
    set places [dict create]
    foreach inst [$block getInsts] { dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]] }

    global_route -start_incremental
    if {$setup < 0} { repair_timing -setup -setup_margin 0 -skip_pin_swap }
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 {*}$hold_repair_options
    set_dont_use $hold_cells
    detailed_placement

    # Take the wires off every net whose pins changed or moved
    set stale {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set stale [$net getName] $net }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
            dict set stale $name $net
        }
    }
    foreach net [dict values $stale] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "rerouting [dict size $stale] nets"
    global_route -end_incremental
    lassign [split $signal_layers -] bottom top
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -output_drc $results/11_eco.drc.rpt -verbose 1
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

save_stage 11_eco
report_stage 11_eco
report_hold 11_eco
report_clocks 11_eco
