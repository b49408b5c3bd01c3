# Leakage of a routed level

proc fail {message} {
    puts "FAIL leakage: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc check {} {
    set corner [setting LEAKAGE_CORNER TT]
    set out [setting LEAKAGE_OUT ""]
    set module [setting LEAKAGE_MODULE ""]
    set kit $::env(FLOW_HOME)/platforms/asap7
    set netlist $out/layout/final.v
    if {$module eq ""} { fail "LEAKAGE_MODULE is not set" }
    if {![file readable $netlist]} { fail "$netlist is missing" }

    # Read the libraries of every flavour, with the SRAMs' typical view
    set libraries {}
    foreach flavour {R L SL} {
        foreach {part date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
            lappend libraries $kit/lib/NLDM/asap7sc7p5t_${part}_${flavour}VT_${corner}_nldm_$date
        }
    }
    lappend libraries $kit/lib/NLDM/fakeram7_256x32.lib $kit/lib/NLDM/fakeram7_64x256.lib
    set lefs [list $kit/lef/asap7_tech_1x_201209.lef]
    foreach flavour {R L SL} { lappend lefs $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
    lappend lefs $kit/lef/fakeram7_256x32.lef $kit/lef/fakeram7_64x256.lef
    set tile_lef [setting LEAKAGE_TILE_LEF ""]
    if {$tile_lef ne ""} {
        lappend lefs $tile_lef
        lappend libraries [setting LEAKAGE_TILE_LIB ""]
    }
    foreach file [concat $libraries $lefs] {
        if {![file readable $file]} { fail "$file is missing" }
    }
    foreach library $libraries { read_liberty $library }
    foreach lef $lefs { read_lef $lef }
    read_verilog $netlist
    link_design $module

    # Count the cells by threshold flavour
    set counts [dict create R 0 L 0 SL 0]
    foreach cell [get_cells *] {
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavour]} { dict incr counts $flavour }
    }
    puts [format "cells RVT %d, LVT %d, SLVT %d" [dict get $counts R] [dict get $counts L] [dict get $counts SL]]

    # Read the leakage column of the power report
    with_output_to_variable text { report_power -digits 9 }
    set leakage ""
    foreach line [split $text \n] {
        if {[lindex $line 0] eq "Total"} { set leakage [lindex $line 3] }
    }
    if {![string is double -strict $leakage]} { fail "no total leakage in the power report:\n$text" }
    puts [format "PASS leakage %s %s: %.3f uW" $module $corner [expr {$leakage * 1e6}]]
}

if {[catch check message]} { fail $message }
exit 0
