# Budget references of the layout ECO against sign-off's

proc fail {message} {
    puts "FAIL budget references: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { fail "$name is not set" }
    return $default
}

# Return the clock latency of a register's clock pin, midway between early and late, as both picks measure it
proc latency {clock pin} {
    set object [get_pins -quiet $pin]
    if {$object eq ""} { fail "register pin $pin is not in the netlist" }
    with_output_to_variable text { report_arrival -digits 4 $object }
    set head "([get_name $clock] ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        fail "no rising arrival of [get_name $clock] at $pin:\n$text"
    }
    expr {($early + $late) / 2.0 - [sta::time_sta_ui [lindex [$clock waveform] 0]]}
}

proc check {} {
    set level [setting REFERENCE_LEVEL ""]
    set out [setting REFERENCE_OUT ""]
    set layout [setting REFERENCE_LAYOUT ""]
    set corner [setting REFERENCE_CORNER ""]
    set report [setting REFERENCE_REPORT ""]
    set tolerance [setting REFERENCE_TOLERANCE 0.1]
    set kit $::env(FLOW_HOME)/platforms/asap7
    if {$level ni {tile top}} { fail "REFERENCE_LEVEL is '$level', not tile or top" }
    switch -- $corner {
        SS { set view slow }
        FF { set view fast }
        default { fail "REFERENCE_CORNER is '$corner', not SS or FF" }
    }
    set module [expr {$level eq "tile" ? "westbury_tile" : "westbury"}]

    # Check the inputs
    set netlist $out/layout/final.v
    set spef $out/parasitics/$corner.spef
    set sdc $out/timing/func/$corner/effective.sdc
    set facts $out/timing/func/$corner/sta.tsv
    set picks $layout/10_route.references.tcl
    set inputs [list $netlist $spef $sdc $facts $picks]
    if {$level eq "top"} {
        set tile_dir [setting REFERENCE_TILE_LIB_DIR ""]
        set tile_lib $tile_dir/westbury_tile_$view.lib
        set tile_lef $tile_dir/westbury_tile.lef
        lappend inputs $tile_lib $tile_lef
    }
    foreach file $inputs {
        if {![file readable $file]} { fail "$file is missing" }
    }
    puts "budget references of $module at $corner: $picks against $sdc"

    # Read the ECO's picks
    set budget_references {}
    source $picks
    if {![dict exists $budget_references $corner]} { fail "$picks has no references for $corner" }
    set eco [dict get $budget_references $corner]

    # Read sign-off's picks from its effective SDC
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set signoff [dict create]
    foreach {match clock pin} [regexp -all -inline -- {-clock \[get_clocks \{([^\}]+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        dict set signoff $clock $pin 1
    }
    unset text
    if {![dict size $signoff]} { fail "$sdc names no reference pin" }
    dict for {clock pins} $signoff {
        if {[dict size $pins] != 1} { fail "$sdc gives $clock the reference pins [dict keys $pins], not one" }
        dict set signoff $clock [lindex [dict keys $pins] 0]
    }
    if {[lsort [dict keys $signoff]] ne [lsort [dict keys $eco]]} {
        fail "sign-off has references for {[dict keys $signoff]} and the ECO for {[dict keys $eco]}"
    }

    # Read the latencies that sign-off recorded, in ns, to compare with
    set recorded [dict create]
    set channel [open $facts]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            sink - reference { dict set recorded [lindex $fields 0] [lindex $fields 1] [lindex $fields 2] [lindex $fields 3] }
        }
    }
    close $channel
    dict for {clock pin} $signoff {
        if {![dict exists $recorded reference $clock $pin]} { fail "$facts does not record $pin as the reference of $clock" }
        if {![dict exists $recorded sink $clock]} { fail "$facts records no register latency of $clock" }
    }

    # Read the cell libraries of the threshold flavours in use
    set channel [open $netlist]
    set text [read $channel]
    close $channel
    set flavours {R}
    foreach flavour {L SL SRAM} {
        if {[regexp "_ASAP7_75t_$flavour\\M" $text]} { lappend flavours $flavour }
    }
    unset text
    set libraries {}
    foreach flavour $flavours {
        foreach {part date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
            lappend libraries $kit/lib/NLDM/asap7sc7p5t_${part}_${flavour}VT_${corner}_nldm_$date
        }
    }
    lappend libraries $kit/lib/NLDM/fakeram7_256x32.lib $kit/lib/NLDM/fakeram7_64x256.lib
    if {$level eq "top"} { lappend libraries $tile_lib }
    foreach library $libraries {
        if {![file readable $library]} { fail "$library is missing" }
        read_liberty $library
    }

    # Link over the cells' LEF
    set lefs [list $kit/lef/asap7_tech_1x_201209.lef]
    foreach flavour $flavours { lappend lefs $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
    lappend lefs $kit/lef/fakeram7_256x32.lef $kit/lef/fakeram7_64x256.lef
    if {$level eq "top"} { lappend lefs $tile_lef }
    foreach lef $lefs {
        if {![file readable $lef]} { fail "$lef is missing" }
        read_lef $lef
    }
    read_verilog $netlist
    link_design $module
    if {[catch { get_cells -quiet * } all_cells] || ![llength $all_cells]} { fail "$module can't be linked, see the messages above" }

    # Read sign-off's parasitics and constraints
    # Sign-off writes its effective SDC in ns and fF, so read it in those units and then go back to ps.
    read_spef $spef
    with_output_to_variable text { report_units }
    set units {}
    foreach quantity {time capacitance resistance} {
        if {![regexp "\\m$quantity\\s+1(\\S+)" $text -> unit]} { fail "the $quantity unit can't be read from:\n$text" }
        lappend units -$quantity $unit
    }
    if {[lrange $units 0 1] ne {-time ps}} { fail "the libraries give times in [lindex $units 1], not ps" }
    set_cmd_units -time ns -capacitance fF -resistance kohm
    read_sdc $sdc
    set_cmd_units {*}$units
    set_operating_conditions -analysis_type on_chip_variation
    read_spef $spef

    # Measure both references of each clock
    set channel [open $report w]
    puts $channel [join {level corner clock eco_reference eco_latency_ps signoff_reference signoff_latency_ps difference_ps signoff_mean_ps} \t]
    set format "%-5s %-6s %-8s %-52s %8s  %-52s %8s %9s %9s"
    puts [format $format level corner clock "ECO reference" ps "sign-off reference" ps difference mean]
    set differences {}
    foreach name [lsort [dict keys $signoff]] {
        set clock [get_clocks -quiet $name]
        if {$clock eq ""} { fail "$sdc defines no clock $name" }
        set pins [list [dict get $eco $name] [dict get $signoff $name]]
        set times {}
        foreach pin $pins kind {sink reference} {
            set time [latency $clock $pin]
            lappend times $time

            # Compare with sign-off's own figure
            if {![dict exists $recorded $kind $name $pin]} { fail "$facts records no latency of $name at $pin" }
            set figure [expr {[dict get $recorded $kind $name $pin] * 1000.0}]
            if {abs($time - $figure) > $tolerance} {
                lappend differences [format "%s latency at %s is %.2f ps here and %.2f ps in sign-off's timing" \
                    $name $pin $time $figure]
            }
        }
        lassign $times eco_time signoff_time

        # Take the mean that sign-off picked its reference by
        set values [dict values [dict get $recorded sink $name]]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1000.0}]
        set row [list $level $corner $name [lindex $pins 0] [format %.2f $eco_time] [lindex $pins 1] \
            [format %.2f $signoff_time] [format %+.2f [expr {$eco_time - $signoff_time}]] [format %.2f $mean]]
        puts $channel [join $row \t]
        puts [format $format {*}$row]
    }
    close $channel
    foreach line $differences { puts "note: $line" }
    puts "PASS budget references $module $corner: [dict size $signoff] clocks in $report"
}

if {[catch check message]} { fail $message }
exit 0
