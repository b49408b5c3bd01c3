# Detailed route

source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
open_stage 9_global_route $hold_corners

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $results/10_route.congestion.rpt

lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $results/10_route.drc.rpt -verbose 1
if {[file size $results/10_route.drc.rpt] > 0} { error "router markers left, see $results/10_route.drc.rpt" }

# Stop on antenna faults, which the router should have cured
set antennas [check_antennas -report_file $results/10_route.antenna.rpt]
if {$antennas > 0} { error "$antennas nets break the antenna rules" }

# Time the routed layout from extracted wires
save_stage 10_route
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage 10_route
report_hold 10_route
report_clocks 10_route
