# Abstract and timing view of a routed block

source [file dirname [info script]]/common.tcl

# Write the SDC without its port drivers, because a driver's delay would enter every arc of the view
set views $::env(FLOW_VIEWS)
set view $::env(FLOW_VIEW_NAME)
set source [open $::env(FLOW_SDC)]
set lines [lmap line [split [read $source] \n] { if {[string match *set_driving_cell* $line]} continue; set line }]
close $source
set ::env(FLOW_SDC) $views/${top_module}_$view.sdc
set sdc [open $::env(FLOW_SDC) w]
puts $sdc [join $lines \n]
close $sdc

set ::clock_tree_built 1
open_stage final/final
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_clock_latency

# Write the abstract and a pin list with the slow view
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$top_module.lef
    puts "wrote $views/$top_module.lef"

    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set pins [open $views/$top_module.pins w]
    puts $pins "pin direction layer x_min y_min x_max y_max"
    foreach name [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
        set bterm [$block findBTerm $name]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $pins [format "%s %s %s %.3f %.3f %.3f %.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
                    [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
    }
    close $pins
    puts "wrote $views/$top_module.pins"
}
write_timing_model -library_name ${top_module}_$view $views/${top_module}_$view.lib
puts "wrote $views/${top_module}_$view.lib"
