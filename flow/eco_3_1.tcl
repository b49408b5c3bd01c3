# Timing ECO with spares, and leakage recovery that keeps the control paths' reserve

source [file dirname [info script]]/eco_3_0.tcl
source [file dirname [info script]]/reserve.tcl

# Give leakage back as release 3.0 does, with the spares left alone and no control class taken under its floor
if {[info exists spare_recovery_slack]} {
    set floor [expr {min([sta::worst_slack -max], $recovery_floor)}]
    set hold_floor [expr {min([sta::worst_slack -min], $eco_hold_margin)}]
    set candidates {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[spare $inst] || [$inst isDoNotTouch] || ![string match *_ASAP7_75t_SL $name]} continue
        set slack [output_slack [$inst getName]]
        if {$slack >= $spare_recovery_slack} { lappend candidates [list [$inst getName] $slack $name [regsub {_SL$} $name _L]] }
    }
    set candidates [lsort -real -decreasing -index 1 $candidates]
    puts "leakage recovery: [llength $candidates] SLVT cells keep $spare_recovery_slack ps or more"

    set classes [control_endpoints $level_kind]
    set floors [control_floors $classes $control_reserve]
    set kept [swap_in_groups $candidates {
        expr {[sta::worst_slack -max] >= $floor && [sta::worst_slack -min] >= $hold_floor && [within_floors $classes $floors]}
    }]
    puts [format "leakage recovery: %d cells back to LVT, setup %.2f ps, hold %.2f ps" [llength $kept] \
        [sta::worst_slack -max] [sta::worst_slack -min]]
    control_floors $classes $control_reserve
    save_stage 11_eco
    report_stage 11_eco
    report_hold 11_eco
}
