# Global route

source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
open_stage 8_hold $hold_corners

# Keep signal wires off the hardened blocks above their own layers. Their supply vias leave rows with no
# track free on that layer, and a net that climbs over a block to a pin on its far side cannot pass them.
if {[info exists block_cover_layer]} {
    set block [ord::get_db_block]
    set cover [[ord::get_db_tech] findLayer $block_cover_layer]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tile_master} continue
        set box [$inst getBBox]
        odb::dbObstruction_create $block $cover [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_dont_use $dont_use

# Route, then repair against the routed estimates
global_route -congestion_report_file $results/9_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 {*}$hold_repair_options
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results/9_global_route.congestion.rpt
estimate_parasitics -global_routing

report_stage 9_global_route
report_hold 9_global_route
report_clocks 9_global_route
save_stage 9_global_route
