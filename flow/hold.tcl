# Hold repair

source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
open_stage 7_cts $hold_corners

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
estimate_parasitics -placement

# Note the cells before the repair, to measure what it adds
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
report_worst_slack -min
report_tns -min

# Free the delay cells for hold alone; the platform bars them with every other xp cell
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Stop when hold buffers take too much of the cell area
set dbu [$block getDefUnits]
set added 0.0
set total 0.0
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set total [expr {$total + $area}]
    if {[dict exists $before [$inst getName]]} continue
    set added [expr {$added + $area}]
    incr count
}
set share [expr {$added / $total}]
set line [format "hold cells %d, %.1f um2, %.2f%% of %.1f um2 of cells" $count $added [expr {100 * $share}] $total]
puts $line

report_stage 8_hold
report_hold 8_hold
set fh [open $results/8_hold.rpt a]
puts $fh $line
close $fh
report_clocks 8_hold
if {$share > $hold_area_limit} {
    error [format "hold cells are %.1f%% of the cell area, over %.0f%%" [expr {100 * $share}] [expr {100 * $hold_area_limit}]]
}
save_stage 8_hold
