# Fill and final results

source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
open_stage 11_eco $hold_corners
file mkdir $results/final

# Fill every gap of the rows, taps kept, and join the fill to the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

# Stop on router markers left after fill
lassign [split $signal_layers -] bottom top
set drc_file $results/final/drc.rpt
detailed_route -check_only -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $drc_file
if {[file size $drc_file] > 0} { error "router markers after fill, see $drc_file" }

write_db $results/final/final.odb
write_def $results/final/final.def
write_verilog $results/final/final.v
puts "wrote $results/final/final.odb, .def and .v"

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage final/final
report_hold final/final
report_clocks final/final
