# Synthesis

# Read a setting that the Makefile exports
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "synth.tcl: $name is not set" }
    return $default
}

set top [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set report_dir [setting SYNTH_REPORTS]
set lib_dir [setting SYNTH_LIB_DIR]
set_thread_count [setting SYNTH_THREADS 8]

# Read the cell libraries, RVT first because the first library sets the units
foreach vt [setting SYNTH_VT "RVT LVT"] {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}

# Read macro views last
foreach lib [setting SYNTH_MACRO_LIBS none] {
    if {$lib ne "none"} { read_liberty $lib }
}

# Bar flops without a scan twin, scan flops, latches and the platform's congested sizes
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep every register as written, stored at its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Name the sources and the black boxes
set boxes [setting SYNTH_BLACKBOXES none]
foreach box $boxes {
    if {$box ne "none"} { read_rtl -blackbox $box }
}
set includes {}
foreach dir [setting SYNTH_INCLUDES none] {
    if {$dir ne "none"} { lappend includes -include $dir }
}
read_rtl -top $top {*}$includes {*}[setting SYNTH_FILES]

# Constraints, in the functional mode unless the caller names another
if {![info exists ::env(SIGNOFF_MODE)]} { set ::env(SIGNOFF_MODE) func }
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Port budgets count from the registers' mean clock arrival, so the tree's depth must not enter port paths
set_clock_latency 0 [all_clocks]

# Keep the instantiated clock gates, enabled or not
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

synthesize -effort [setting SYNTH_EFFORT medium]

report_results > $report_dir/synth_results.rpt
report_cell_usage -flat > $report_dir/synth_cells.rpt
report_checks -path_count 20 > $report_dir/synth_paths.rpt
write_netlist $netlist
