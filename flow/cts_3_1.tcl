# Clock tree with spares, and the spares' area paid back

source [file dirname [info script]]/cts_3_0.tcl
source [file dirname [info script]]/reserve.tcl

# Keep the spare flops from every later pass, now that the chains and the tree have connected them
set flops 0
foreach inst [$block getInsts] {
    if {[spare $inst] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
        incr flops
    }
}
puts "$flops spare flops kept from repair"

# Size down cells with ample slack until cells and taps are back at the planned share of the core
proc placed_area {block} {
    set dbu [$block getDefUnits]
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    return $area
}

proc smaller_master {master} {
    global dont_use smaller
    if {[dict exists $smaller [$master getName]]} { return [dict get $smaller [$master getName]] }
    dict set smaller [$master getName] NULL
    if {![regexp {^(.+)x([0-9p]+f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base drive vt]} { return NULL }
    set best NULL
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            set name [$other getName]
            if {![regexp "^[string map {. \\.} $base]x\[0-9p\]+f?_ASAP7_75t_${vt}\$" $name]} continue
            if {[$other getWidth] >= [$master getWidth]} continue
            set barred 0
            foreach pattern $dont_use { if {[string match $pattern $name]} { set barred 1 } }
            if {$barred} continue
            if {[lsort [lmap term [$other getMTerms] { $term getName }]] ne [lsort [lmap term [$master getMTerms] { $term getName }]]} continue
            if {$best eq "NULL" || [$other getWidth] > [$best getWidth]} { set best $other }
        }
    }
    dict set smaller [$master getName] $best
    return $best
}

if {[info exists size_down_utilization]} {
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
    set goal [expr {$size_down_utilization * $core_area}]
    set area [placed_area $block]
    puts [format "cells and taps %.1f um2, %.2f%% of the core; goal %.1f um2" $area [expr {100 * $area / $core_area}] $goal]

    set smaller [dict create]
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[spare $inst] || [$inst isDoNotTouch] || [$master isSequential] || [$master isBlock]} continue
        if {[string match HB* [$master getName]] || [string match ICG* [$master getName]]} continue
        set target [smaller_master $master]
        if {$target eq "NULL"} continue
        set slack [output_slack [$inst getName]]
        if {$slack >= $size_down_slack} {
            lappend candidates [list [$inst getName] $slack [$master getName] [$target getName]]
        }
    }
    set candidates [lsort -real -decreasing -index 1 $candidates]
    puts "size-down: [llength $candidates] cells keep $size_down_slack ps or more"

    set classes [control_endpoints $level_kind]
    set floors [control_floors $classes $control_reserve]
    set floor [expr {min([sta::worst_slack -max], 10.0)}]
    set slews [sta::max_slew_violation_count]
    set loads [sta::max_capacitance_violation_count]
    set kept [swap_in_groups $candidates {
        expr {[sta::worst_slack -max] >= $floor && [within_floors $classes $floors]
              && [sta::max_slew_violation_count] <= $slews && [sta::max_capacitance_violation_count] <= $loads}
    } {expr {[placed_area $block] <= $goal}}]
    set area [placed_area $block]
    puts [format "size-down: %d cells, cells and taps %.1f um2, %.2f%% of the core, setup %.2f ps" [llength $kept] \
        $area [expr {100 * $area / $core_area}] [sta::worst_slack -max]]
    control_floors $classes $control_reserve
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
    report_stage 7_cts
}
save_stage 7_cts
