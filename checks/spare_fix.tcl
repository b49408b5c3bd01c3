# Cost of a spare gate fix

proc fail {message} {
    puts "FAIL spare fix: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { fail "$name is not set" }
    return $default
}

# Return the worst setup path that ends at one of the pins, or nothing
proc worst_path {pins} {
    set worst {}
    foreach path [find_timing_paths -path_delay max -to $pins -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path endpoint]] \
                [get_full_name [get_property $path startpoint]]]
        }
    }
    return $worst
}

# Write the full path report to one pin and sum the delays of its worst path's data part
# The report gives a path for each path group, and the one with the least slack is read. Rows with a load shown
# are driver pins and give cell delays; the other pin rows give wire delays.
proc path_delays {pin file {from {}}} {
    set options [list -to [get_pins $pin]]
    if {$from ne ""} {
        lappend options -from [expr {[get_ports -quiet $from] ne "" ? [get_ports $from] : [get_cells $from]}]
    }
    with_output_to_variable text {
        report_checks -path_delay max {*}$options -fields {slew cap input_pins nets} \
            -format full_clock_expanded -digits 1
    }
    set channel [open $file w]
    puts $channel $text
    close $channel

    set worst {}
    foreach block [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
        set lines [split $block \n]
        set start [lindex [lindex $lines 0] 0]
        if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \(} $block -> slack]} { fail "no slack in a path of $file" }
        if {[llength $worst] && $slack >= [dict get $worst slack]} continue

        set cell 0.0
        set wire 0.0
        set rows [dict create]
        set started 0
        foreach line $lines {
            if {[string match "*data arrival time*" $line]} break
            if {![regexp {^\s*([-0-9. ]+?)\s+[\^v]\s+(\S+)\s+\([^)]*\)\s*$} $line -> numbers name]} continue
            if {!$started} {
                set started [expr {$name eq $start || [string equal -length [string length $start/] $start/ $name]}]
                continue
            }
            set delay [lindex $numbers end-1]
            if {[llength $numbers] == 4} {
                set cell [expr {$cell + $delay}]
                set load [lindex $numbers 0]
            } else {
                set wire [expr {$wire + $delay}]
                set load -
            }
            dict set rows $name [list $delay $load]
        }
        if {!$started} { fail "a path of $file does not show its startpoint $start" }
        if {![dict exists $rows $pin]} { fail "a path of $file does not end at $pin" }
        set worst [dict create slack $slack start $start cell $cell wire $wire rows $rows]
    }
    if {![llength $worst]} { fail "no timed setup path ends at $pin" }
    return $worst
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc check {here} {
    # Check the inputs
    set out [setting SPARE_FIX_OUT ""]
    foreach name {FLOW_LEVEL FLOW_RESULTS} { setting $name "" }
    set results $::env(FLOW_RESULTS)
    set database [setting SPARE_FIX_DB $results/final/final.odb]
    set listing [setting SPARE_FIX_LIST $results/spares.tsv]
    set references $results/10_route.references.tcl
    foreach file [list $listing $database $references] {
        if {![file readable $file]} { fail "$file is missing" }
    }
    file mkdir $out

    # Read the insertion list and take each group's first NAND2
    set channel [open $listing]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $lines 0] ne [join {group instance master x y orient pins} \t]} { fail "$listing has no list header" }
    set nands [dict create]
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != 7} { fail "$listing: line not understood: $line" }
        lassign $fields group name master x y
        if {![string match NAND2x1_* $master] || [dict exists $nands $group]} continue
        dict set nands $group [list $name $master $x $y]
    }
    if {![dict size $nands]} { fail "$listing lists no NAND2 spare" }
    puts "[dict size $nands] spare groups with a NAND2 in $listing"

    # Load the routed database at SS in mode func
    uplevel #0 [list source [file join $here .. flow common.tcl]]
    uplevel #0 [list source [file join $here control_classes.tcl]]
    global level level_kind corner platform signal_layers clock_layers routing_adjustment control_classes
    if {$corner ne "SS"} { fail "the fix is timed at SS, not $corner" }
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE func
    read_libraries
    read_db $database
    source $references
    set ::budget_reference_pins [dict get $budget_references SS]
    read_constraints
    unset ::SIGNOFF_MODE ::budget_reference_pins
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    puts "loaded $database, $level_kind level, corner $corner"

    # Check the spares against the list
    dict for {group spare} $nands {
        lassign $spare name master x y
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { fail "$name of $listing is not in $database" }
        if {[[$inst getMaster] getName] ne $master} { fail "$name is a [[$inst getMaster] getName], not a $master" }
        if {[$inst getLocation] ne [list $x $y]} { fail "$name stands at [$inst getLocation], not at $x $y" }
        set high [[$inst findITerm B] getNet]
        if {$high eq "NULL" || [[$inst findITerm A] getNet] ne $high || [[$inst findITerm Y] getNet] ne "NULL"} {
            fail "$name is not a free spare, with A and B on the group's tie-high and Y open"
        }
    }

    # Collect the cases: each control class of the level, and the tile's FMA datapath
    set registers [dict create]
    foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
    set cases [dict get $control_classes $level_kind]
    if {$level_kind eq "tile"} { lappend cases {fma datapath} {u_divide.u_fma.s*} }
    set endpoints [dict create]
    foreach {name patterns} $cases {
        if {[catch { control_class_cells $patterns } cells]} { fail $cells }
        set pins {}
        foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
            set full [get_full_name $pin]
            set cut [string last / $full]
            if {[string range $full $cut+1 end] eq "D" && [dict exists $registers [string range $full 0 $cut-1]]} {
                lappend pins $pin
            }
        }
        if {![llength $pins]} { fail "class $name has no register data pin" }
        dict set endpoints $name $pins
        puts "class $name: [llength $pins] register data pins"
    }

    # Time the routed extraction for comparison
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    set routed [dict create]
    dict for {name pins} $endpoints {
        foreach pin $pins { dict set routed [get_full_name $pin] [get_property $pin slack_max] }
    }

    # Route every net anew in memory and time from the routes
    # The routed database keeps its wires, and the global router skips every net that has one, so the wires are
    # taken off first. Nothing is written back.
    set stripped 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr stripped
        }
    }
    puts "took the wires off $stripped nets"
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $routing_adjustment
    # Route without timing, which later calls keep. Timing-driven routes follow the slacks of the moment, and a
    # second full route then moved the feeder class's worst end by 2 ps with no change to the netlist.
    global_route -critical_nets_percentage 0
    estimate_parasitics -global_routing
    puts [format "estimated from global routing: worst setup %.1f ps" [sta::worst_slack -max]]

    set table {}
    dict for {name pins} $endpoints {
        set tag [string map {" " _} $name]

        # Find the class's worst end
        set worst [worst_path $pins]
        if {![llength $worst]} { fail "class $name has no timed setup path" }
        set end [lindex $worst 1]
        set register_name [string range $end 0 [string last / $end]-1]
        set register [$block findInst $register_name]
        if {$register eq "NULL"} { fail "$register_name is not in the database" }
        set data [$register findITerm D]
        set old [$data getNet]
        if {$old eq "NULL"} { fail "$end is on no net" }

        # Reroute the end's net on its own before timing it
        # The fix reroutes only the nets it touches, and such a route can differ a little from the full one, so
        # both sides are timed on incremental routes. The net is rerouted once without the data pin and once with
        # it, because an edit that leaves a net's pins as they were does not reroute it.
        set parking [odb::dbNet_create $block spare_fix_$tag]
        global_route -start_incremental
        $data disconnect
        $data connect $parking
        global_route -end_incremental
        global_route -start_incremental
        $data disconnect
        odb::dbNet_destroy $parking
        $data connect $old
        global_route -end_incremental
        estimate_parasitics -global_routing
        set before [path_delays $end $out/$level_kind.$tag.before.rpt]
        if {abs([dict get $before slack] - [lindex $worst 0]) > 0.05} {
            puts [format "note: %s: rerouting the net of %s on its own moves its slack from %.1f to %.1f ps" \
                $name $end [lindex $worst 0] [dict get $before slack]]
        }
        puts [format "class %s: worst end %s from %s, %.1f ps (cells %.1f ps, wires %.1f ps)" $name $end \
            [dict get $before start] [dict get $before slack] [dict get $before cell] [dict get $before wire]]

        # Pick the nearest group
        lassign [center $register] x y
        set best {}
        dict for {group spare} $nands {
            set inst [$block findInst [lindex $spare 0]]
            lassign [center $inst] spare_x spare_y
            set distance [expr {(abs($spare_x - $x) + abs($spare_y - $y)) / $dbu}]
            if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $group $inst] }
        }
        lassign $best distance group spare
        set spare_name [$spare getName]

        # Put the spare NAND2 in front of the data pin
        set input_a [$spare findITerm A]
        set output_y [$spare findITerm Y]
        set high [$input_a getNet]
        global_route -start_incremental
        $spare setDoNotTouch 0
        # The tie nets are kept from repair too, and odb won't take a pin off them either.
        $high setDoNotTouch 0
        if {[catch {
            $input_a disconnect
            $data disconnect
            $input_a connect $old
            set new [odb::dbNet_create $block spare_fix_$tag]
            $output_y connect $new
            $data connect $new
        } message]} { fail "can't connect $spare_name in front of $end: $message" }
        global_route -end_incremental
        estimate_parasitics -global_routing
        set after [path_delays $end $out/$level_kind.$tag.after.rpt]
        set same $after
        if {[dict get $after start] ne [dict get $before start]} {
            puts "note: $name: the worst path after the fix starts at [dict get $after start], so its delays are\
                read on the path from [dict get $before start]"
            set same [path_delays $end $out/$level_kind.$tag.after_same_start.rpt [dict get $before start]]
        }
        set rows [dict get $same rows]
        if {![dict exists $rows $spare_name/Y]} { fail "the path to $end after the fix does not pass $spare_name" }

        # Split the cost
        set cost [expr {[dict get $before slack] - [dict get $after slack]}]
        set nand [lindex [dict get $rows $spare_name/Y] 0]
        set detour [expr {[dict get $same wire] - [dict get $before wire]}]
        set other [expr {[dict get $same cell] - [dict get $before cell] - $nand}]
        set driver [lindex [dict keys [dict get $before rows]] end-1]
        set loads [list [lindex [dict get $before rows $driver] 1] -]
        if {[dict exists $rows $driver]} { lset loads 1 [lindex [dict get $rows $driver] 1] }
        set row [list $name $end $group [format %.1f $distance] [format %.1f [dict get $before slack]] \
            [format %.1f [dict get $after slack]] [format %.1f $cost] [format %.1f $nand] [format %.1f $detour]]
        lappend table $row
        puts [format "class %s: %s at %.1f um, %.1f ps after, cost %.1f ps (%s %.1f ps, wires %+.1f ps,\
            other cells %+.1f ps, setup and the rest %+.1f ps)" $name $spare_name $distance [dict get $after slack] $cost \
            $spare_name $nand $detour $other [expr {$cost - $nand - $detour - $other}]]
        puts [format "class %s: %s drives %s fF before and %s fF after, the spare %s fF" $name $driver {*}$loads \
            [lindex [dict get $rows $spare_name/Y] 1]]
        set extracted [dict get $routed $end]
        if {[string is double -strict $extracted]} { set extracted [format "%.1f ps" $extracted] }
        puts [format "note: %s: %s has %s with routed extraction, %.1f ps from global routing" $name $end \
            $extracted [lindex $worst 0]]

        # Take the spare back out
        global_route -start_incremental
        $data disconnect
        $output_y disconnect
        $input_a disconnect
        odb::dbNet_destroy $new
        $input_a connect $high
        $data connect $old
        $high setDoNotTouch 1
        $spare setDoNotTouch 1
        global_route -end_incremental

        # Route everything anew, which must give the first full route's slack back
        global_route
        estimate_parasitics -global_routing
        set back [lindex [worst_path [get_pins $end]] 0]
        puts [format "class %s: spare taken out, %.1f ps again" $name $back]
        if {abs($back - [lindex $worst 0]) > 0.05} {
            fail [format "%s has %.1f ps after the spare was taken out, not %.1f ps" $end $back [lindex $worst 0]]
        }
    }

    # Print and write the table
    set header {class endpoint group distance_um before_ps after_ps cost_ps cell_ps wire_ps}
    set width [tcl::mathfunc::max {*}[lmap row $table { string length [lindex $row 1] }]]
    set format "%-26s %-${width}s %-5s %11s %9s %8s %7s %7s %7s"
    set text [list [format $format {*}$header]]
    foreach row $table { lappend text [format $format {*}$row] }
    set channel [open $out/$level_kind.txt w]
    puts $channel [join $text \n]
    close $channel
    puts [join $text \n]
    set channel [open $out/$level_kind.tsv w]
    puts $channel [join $header \t]
    foreach row $table { puts $channel [join $row \t] }
    close $channel
    puts "PASS spare fix $level: [llength $table] cases in $out/$level_kind.tsv"
}

if {[catch { check [file dirname [info script]] } message]} { fail $message }
exit 0
