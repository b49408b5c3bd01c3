# Hand-off timing of one level, mode and corner

proc fail {message} {
    puts "FAIL hand-off timing: $message"
    exit 1
}

set views $::env(HANDOFF_VIEWS)
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set view [dict get {SS slow TT typical FF fast} $corner]
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set netlist $views/$level/$level.v
set spef $views/$level/$level.$corner.spef
set sdc $views/$level/$level.$mode.sdc
if {[file exists $views/$level/$level.$mode.$corner.sdc]} { set sdc $views/$level/$level.$mode.$corner.sdc }
if {[info exists ::env(HANDOFF_SDC)]} { set sdc $::env(HANDOFF_SDC) }

# List the cell libraries of the corner, then the macros
set libraries {}
foreach flavour {RVT LVT SLVT} {
    foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
        lappend libraries $kit/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date
    }
}
if {$level eq "westbury"} {
    # The SRAMs have a typical view only, so every corner reads it.
    lappend libraries $kit/fakeram7_256x32.lib $kit/fakeram7_64x256.lib $views/westbury_tile/westbury_tile_$view.lib
}
foreach file [concat $libraries [list $netlist $spef $sdc]] {
    if {![file readable $file]} { fail "$file is missing" }
}

# Link the netlist and read its parasitics and constraints
puts "hand-off timing of $level, mode $mode, at $corner with $sdc"
foreach library $libraries { read_liberty $library }
read_verilog $netlist
link_design $level
read_spef $spef
read_sdc $sdc

# Check recovery, removal and clock gating as sign-off does
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Report the worst paths and slacks in ps
set_cmd_units -time ps
report_checks -path_delay max -format full_clock_expanded -digits 4
report_checks -path_delay min -format full_clock_expanded -digits 4
puts [format "RESULT setup %.4f hold %.4f" [worst_slack -max] [worst_slack -min]]
