# Placement and timing repair, threshold swaps first

source [file dirname [info script]]/common.tcl
open_stage 5_scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Place again with the chains wired, timing driven
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_stage 6_place_global

# Buffer the inputs, then repair slew, load and fanout and legalize
buffer_ports -inputs
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement
report_stage 6_place_design

# Swap thresholds on the failing cones, then size and buffer what still misses
foreach step $setup_repair_steps {
    if {$step eq "vt_swap"} {
        repair_timing -setup -setup_margin 0 -sequence vt_swap
    } else {
        repair_timing -setup -setup_margin 0
    }
    detailed_placement
    estimate_parasitics -placement
    report_stage 6_place_$step
}
check_placement -verbose

report_stage 6_place

# Stop on too many SLVT cells, before the database is saved
if {$::slvt_share > $slvt_limit} {
    error [format "SLVT cells are %.1f%% of the cells, over %.0f%%" [expr {100 * $::slvt_share}] [expr {100 * $slvt_limit}]]
}
save_stage 6_place
