# Shared stage setup

set level $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(FLOW_THREADS)
source [file dirname [info script]]/settings/$level.tcl

set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]

proc read_libraries {} {
    global platform vt_list corner
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_list {
        set tag [dict get {RVT R LVT L SLVT SL} $vt]
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach lef $::env(FLOW_MACRO_LEFS) { read_lef $lef }
    foreach vt $vt_list {
        foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
        }
    }
    set view [dict get {SS slow TT typical FF fast} $corner]
    foreach lib $::env(FLOW_MACRO_LIBS) { read_liberty [string map [list @CORNER@ $view] $lib] }
}

proc read_constraints {} {
    global platform
    read_sdc $::env(FLOW_SDC)
    source $platform/setRC.tcl
}

proc open_stage {name} {
    global results
    read_libraries
    read_db $results/$name.odb
    read_constraints
}

proc save_stage {name} {
    global results
    write_db $results/$name.odb
    write_def $results/$name.def
    puts "saved $results/$name.odb and .def"
}

proc report_stage {name} {
    global results
    set file $results/$name.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $file
    report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end -slack_max 0 >> $file
    report_tns >> $file
    report_wns >> $file
    report_design_area >> $file

    # Count cells by threshold voltage
    set counts [dict create R 0 L 0 SL 0]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} { dict incr counts $vt }
        incr total
    }
    set vt_line [format "cells %d: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $total \
        [expr {100.0 * [dict get $counts R] / $total}] [expr {100.0 * [dict get $counts L] / $total}] \
        [expr {100.0 * [dict get $counts SL] / $total}]]
    set fh [open $file a]
    puts $fh $vt_line
    close $fh
    puts "$name: $vt_line"
    set ::slvt_share [expr {double([dict get $counts SL]) / $total}]
    report_worst_slack -max
    report_tns
    report_design_area
}
