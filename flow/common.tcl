# Shared stage setup

set level $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(FLOW_THREADS)
source [file dirname [info script]]/settings/$level.tcl

set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]

# Take options that only the installed layout tool knows from its hook file
set hold_repair_options {}
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} { source $::env(FLOW_HOOKS) }

set liberty_groups {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                    OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib}

# With a list of corners the session times every corner in every mode, each corner from its own libraries
proc read_libraries {{corners {}}} {
    global platform vt_list corner liberty_groups liberty_files
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_list {
        set tag [dict get {RVT R LVT L SLVT SL} $vt]
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach lef $::env(FLOW_MACRO_LEFS) { read_lef $lef }
    if {![llength $corners]} { set corners [list $corner] }
    set liberty_files [dict create]
    set done {}
    foreach each $corners {
        set files {}
        foreach vt $vt_list {
            foreach group $liberty_groups { lappend files $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $each] }
        }
        set view [dict get {SS slow TT typical FF fast} $each]
        foreach lib $::env(FLOW_MACRO_LIBS) { lappend files [string map [list @CORNER@ $view] $lib] }
        foreach file $files {
            if {$file in $done} continue
            read_liberty $file
            lappend done $file
        }
        dict set liberty_files $each $files
    }
}

proc read_constraints {} {
    global platform
    read_sdc $::env(FLOW_SDC)
    source $platform/setRC.tcl
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    if {[info exists ::clock_wire_layer]} { set_wire_rc -clock -layer $::clock_wire_layer }
}

# Read each mode's constraints and make a scene for each mode and corner; func stays the mode of commands
proc read_modes {corners} {
    global platform timing_modes liberty_files
    foreach mode $timing_modes {
        set ::SIGNOFF_MODE $mode
        read_sdc -mode $mode $::env(FLOW_SDC)
    }
    unset ::SIGNOFF_MODE
    foreach mode $timing_modes {
        foreach each $corners { define_scene ${mode}_$each -mode $mode -liberty [dict get $liberty_files $each] }
    }
    source $platform/setRC.tcl
    if {[info exists ::clock_wire_layer]} { set_wire_rc -clock -layer $::clock_wire_layer }
    foreach mode [lreverse $timing_modes] {
        set_mode $mode
        if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
    }
}

proc open_stage {name {corners {}}} {
    global results
    read_libraries $corners
    read_db $results/$name.odb
    if {[llength $corners]} {
        read_modes $corners
    } else {
        read_constraints
    }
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
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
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

proc report_clocks {name} {
    global results liberty_files
    set file $results/$name.clocks.rpt
    set scenes [expr {[dict size $liberty_files] > 1 ? [lmap each [dict keys $liberty_files] { string cat func_ $each }] : {{}}}]
    close [open $file w]
    foreach scene $scenes {
        set options [expr {$scene eq "" ? {} : [list -scenes $scene]}]
        set fh [open $file a]
        puts $fh "scene $scene"
        close $fh
        report_clock_latency {*}$options >> $file
        report_clock_skew {*}$options >> $file
        report_clock_skew -hold {*}$options >> $file
        puts "scene $scene"
        report_clock_latency {*}$options
    }
}

proc report_hold {name} {
    global results
    set file $results/$name.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $file
    report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -format end -slack_max 0 >> $file
    report_tns -min >> $file
    report_wns -min >> $file
    report_worst_slack -min
    report_tns -min
}
