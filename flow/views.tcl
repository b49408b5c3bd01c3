# Abstract and timing view of a placed block

source [file dirname [info script]]/common.tcl

# Leave the port drivers out, because their delay would enter every arc of the view
set ::port_drivers 0
open_stage 6_place
estimate_parasitics -placement

set views $::env(FLOW_VIEWS)
set view $::env(FLOW_VIEW_NAME)
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
    puts "wrote $views/$level.lef"
}
write_timing_model -library_name ${level}_$view $views/${level}_$view.lib
puts "wrote $views/${level}_$view.lib"
