# Timing ECO on the routed layout, both corners at once

source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
source $results/10_route.references.tcl
read_libraries $hold_corners
read_db $results/10_route.odb

# Read a mode for each corner, so that the port budgets of each corner count from the register that sign-off
# picks with that corner alone
foreach mode $timing_modes {
    foreach each $hold_corners {
        set ::SIGNOFF_MODE $mode
        set ::budget_reference_pins [dict get $budget_references $each]
        read_sdc -mode ${mode}_at_$each $::env(FLOW_SDC)
    }
}
unset ::SIGNOFF_MODE ::budget_reference_pins
foreach mode $timing_modes {
    foreach each $hold_corners {
        define_scene ${mode}_$each -mode ${mode}_at_$each -liberty [dict get $liberty_files $each]
    }
}
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
foreach mode [lreverse $timing_modes] {
    foreach each [lreverse $hold_corners] {
        set_mode ${mode}_at_$each
        set_propagated_clock [all_clocks]
    }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_dont_use $dont_use
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Note the slack left by routing
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "routed: setup %.2f ps, hold %.2f ps" $setup $hold]
report_stage 11_eco_routed
report_hold 11_eco_routed

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

# Repair setup at SS and hold at both corners in one pass, so that neither spends the other's slack. A level
# may set a setup margin, which is 0 ps otherwise.
if {![info exists eco_setup_margin]} { set eco_setup_margin 0 }
set block [ord::get_db_block]
if {$setup < $eco_setup_margin || $hold < $eco_hold_margin} {
    # Record each net's pins and each cell's place, to find the wires that the repair makes stale
    set pins_before [dict create]
    foreach net [$block getNets] { dict set pins_before [$net getName] [net_pins $net] }
    set places [dict create]
    foreach inst [$block getInsts] { dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]] }

    global_route -start_incremental
    if {$setup < $eco_setup_margin} { repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap }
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
set setup [sta::worst_slack -max]
puts [format "repaired: setup %.2f ps, hold %.2f ps" $setup [sta::worst_slack -min]]

# Give leakage back: SLVT cells whose paths keep ample setup slack go back to LVT, clock cells left as they
# are. The flavours share footprints and pins, so the wires stay.
if {[info exists recovery_slack]} {
    set floor [expr {min($setup, $recovery_floor)}]
    set hold_floor [expr {min([sta::worst_slack -min], $eco_hold_margin)}]
    set candidates {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_SL $name]} continue
        set slack 1e9
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            if {[sta::is_clock $pin]} { set slack -1e9 }
            set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
        if {$slack >= $recovery_slack} { lappend candidates [list [$inst getName] $slack [regsub {_SL$} $name _L]] }
    }
    set candidates [lsort -real -decreasing -index 1 $candidates]
    puts "leakage recovery: [llength $candidates] SLVT cells keep $recovery_slack ps or more"

    # Swap them in groups, and take a group back if the worst setup slack falls under the floor, or hold under the
    # margin, which a slower register's hold time can do
    set swapped 0
    set size 256
    set index 0
    while {$index < [llength $candidates]} {
        set group [lrange $candidates $index [expr {$index + $size - 1}]]
        foreach item $group {
            lassign $item name slack lvt
            replace_cell $name $lvt
        }
        if {[sta::worst_slack -max] >= $floor && [sta::worst_slack -min] >= $hold_floor} {
            incr swapped [llength $group]
            incr index [llength $group]
            continue
        }
        foreach item $group {
            lassign $item name slack lvt
            replace_cell $name [regsub {_L$} $lvt _SL]
        }
        if {$size > 8} {
            set size [expr {$size / 4}]
        } else {
            incr index [llength $group]
        }
    }
    puts [format "leakage recovery: %d cells back to LVT, setup %.2f ps, hold %.2f ps" $swapped \
        [sta::worst_slack -max] [sta::worst_slack -min]]
}

save_stage 11_eco
report_stage 11_eco
report_hold 11_eco
report_clocks 11_eco
