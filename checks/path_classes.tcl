# Timing by path class

proc fail {message} {
    puts "FAIL path classes: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { fail "$name is not set" }
    return $default
}

# Return the objects a class starts or ends at, and fail if the name finds none
proc need {kind objects} {
    if {![llength $objects]} { fail "no $kind found, the netlist's names have changed" }
    return $objects
}

proc ports {direction pattern} {
    set all [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}]
    set found {}
    foreach port $all {
        if {[string match $pattern [get_full_name $port]]} { lappend found $port }
    }
    need "$direction ports $pattern" $found
}

proc cells {pattern} { need "cells $pattern" [get_cells -quiet $pattern] }

proc pins {pattern} { need "pins $pattern" [get_pins -quiet $pattern] }

# Return sign-off's own setup slack in ps at each endpoint, from the facts that its timing run records in ns
proc signoff_setup {facts} {
    if {![file readable $facts]} { fail "$facts is missing" }
    set slacks [dict create]
    set channel [open $facts]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[lrange $fields 0 2] ne {slack max setup}} continue
        set value [expr {[lindex $fields 4] * 1000.0}]
        set end [lindex $fields 5]
        if {![dict exists $slacks $end] || $value < [dict get $slacks $end]} { dict set slacks $end $value }
    }
    close $channel
    if {![dict size $slacks]} { fail "$facts holds no setup slack" }
    return $slacks
}

# Time one class: worst slack with its start and end, and the ends that fail
proc measure {side options} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side {*}$options -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
        }
    }
    if {$worst eq ""} { return {} }

    # Read the clock reconvergence pessimism that the worst path gets back
    set ends {}
    foreach name [list $start $end] {
        lappend ends [expr {[get_pins -quiet $name] ne "" ? [get_pins $name] : [get_ports $name]}]
    }
    with_output_to_variable text {
        report_checks -path_delay $side -from [lindex $ends 0] -to [lindex $ends 1] -format full_clock_expanded -digits 4
    }
    if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> crpr]} {
        set crpr -
    }

    # Count each failing end once, whichever path group it falls in
    set failing {}
    if {$worst < 0} {
        set limit 1000000
        set paths [find_timing_paths -path_delay $side {*}$options -group_path_count $limit \
            -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]
        if {[llength $paths] >= $limit} { fail "more than $limit failing paths, the count would be cut short" }
        foreach path $paths {
            if {[get_property $path slack] < 0} { dict set failing [get_full_name [get_property $path endpoint]] 1 }
        }
    }
    list $worst [dict size $failing] $start $end $crpr
}

proc check {} {
    set level [setting CLASS_LEVEL ""]
    set out [setting CLASS_OUT ""]
    set sdc [setting CLASS_SDC ""]
    set corner [setting CLASS_CORNER ""]
    set report [setting CLASS_REPORT ""]
    set class_set [setting CLASS_SET path]
    set kit $::env(FLOW_HOME)/platforms/asap7
    if {$level ni {tile top}} { fail "CLASS_LEVEL is '$level', not tile or top" }
    if {$class_set ni {path control settling}} { fail "CLASS_SET is '$class_set', not path, control or settling" }
    if {$class_set ne "path" && $corner ne "SS"} { fail "the $class_set classes are timed for setup at SS only" }
    switch -- $corner {
        SS { set side max; set label setup; set view slow }
        FF { set side min; set label hold; set view fast }
        default { fail "CLASS_CORNER is '$corner', not SS or FF" }
    }
    set module [expr {$level eq "tile" ? "westbury_tile" : "westbury"}]

    # Check the inputs
    set netlist $out/layout/final.v
    set spef $out/parasitics/$corner.spef
    set inputs [list $netlist $spef $sdc]
    if {$level eq "top"} {
        set tile_dir [setting CLASS_TILE_LIB_DIR ""]
        set tile_lib [setting CLASS_TILE_LIB $tile_dir/westbury_tile_$view.lib]
        set tile_lef [setting CLASS_TILE_LEF $tile_dir/westbury_tile.lef]
        lappend inputs $tile_lib $tile_lef
    }
    foreach file $inputs {
        if {![file readable $file]} { fail "$file is missing" }
    }
    puts "path classes of $module at $corner ($label): $netlist, $sdc"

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
    # The SRAMs have a typical view only, so every corner reads it.
    lappend libraries $kit/lib/NLDM/fakeram7_256x32.lib $kit/lib/NLDM/fakeram7_64x256.lib
    if {$level eq "top"} { lappend libraries $tile_lib }
    puts "reading [llength $libraries] libraries for flavours $flavours"
    foreach library $libraries {
        if {![file readable $library]} { fail "$library is missing" }
        read_liberty $library
    }

    # Link over the cells' LEF, which the router's timer needs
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

    # Read the parasitics
    set channel [open $spef]
    set divider ""
    while {[gets $channel line] >= 0 && $divider eq ""} { regexp {^\*DIVIDER\s+(\S)} $line -> divider }
    close $channel
    if {$divider ne "/"} { fail "$spef has the divider '$divider', which this timer can't read" }
    read_spef $spef

    # Constrain in mode func on the built clock tree
    set channel [open $sdc]
    set head [read $channel 400]
    close $channel
    if {[string match "*Created by write_sdc*" $head]} {
        # Sign-off writes its effective SDC in ns and fF, so read it in those units and then go back to the
        # libraries' units, which the tables are given in.
        with_output_to_variable text { report_units }
        set units {}
        foreach quantity {time capacitance resistance} {
            if {![regexp "\\m$quantity\\s+1(\\S+)" $text -> unit]} { fail "the $quantity unit can't be read from:\n$text" }
            lappend units -$quantity $unit
        }
        set_cmd_units -time ns -capacitance fF -resistance kohm
        read_sdc $sdc
        set_cmd_units {*}$units
    } else {
        set ::SIGNOFF_MODE func
        set ::env(SIGNOFF_MODE) func
        set ::clock_tree_built 1
        uplevel #0 [list source $sdc]
    }
    foreach clock [all_clocks] { set_propagated_clock $clock }
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
    # Read the parasitics again, because the port budgets asked for arrivals before the SDC set the port loads,
    # and the timer keeps the nets' reduced models from then on.
    read_spef $spef

    # Check that every loaded net has parasitics
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $text]} { fail "the annotation report can't be read" }
    set missing 0
    foreach line [split $text "\n"] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        if {[get_pins -quiet $name] ne ""} {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            fail "unannotated driver $name is not in the design"
        }
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            incr missing
        }
    }
    if {$missing} { fail "$missing loaded nets have no parasitics" }

    # Define the classes
    set classes {}
    set columns {}
    if {$class_set eq "control"} {
        # Read the control classes, which the layout flow shares
        set file [setting CLASS_CONTROL [file join [file dirname [info script]] control_classes.tcl]]
        if {![file readable $file]} { fail "$file is missing" }
        uplevel #0 [list source $file]
        if {![dict exists $::control_classes $level]} { fail "$file holds no classes of the $level" }
        set columns {target_ps over_target_ps signoff_slack_ps}
        set signoff [signoff_setup $out/timing/func/$corner/sta.tsv]
        set reserves [dict create]

        # Match each class's cells, failing on a pattern that matches none
        dict for {name patterns} [dict get $::control_classes $level] {
            if {[catch { control_class_cells $patterns } cells]} { fail $cells }
            puts "class $name: [llength $cells] cells from [join $patterns]"
            lappend classes $name [list -to $cells]

            # Take sign-off's worst slack over the class's endpoints
            set members [dict create]
            foreach cell $cells { dict set members [get_full_name $cell] 1 }
            set worst ""
            dict for {end slack} $signoff {
                if {![dict exists $members [string range $end 0 [string last / $end]-1]]} continue
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            dict set reserves $name [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
        }
    } elseif {$class_set eq "settling"} {
        # Read sign-off's own slacks
        set facts $out/timing/func/$corner/sta.tsv
        set signoff [signoff_setup $facts]

        # Pair each first stage with the register that its output feeds
        # The scan chain often runs from the first stage to the second too, so scan inputs are left out.
        set registers [dict create]
        foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
        set columns {clock period_ps from_clock signoff_slack_ps}
        set pairs [dict create]
        foreach first [lsort -dictionary [lmap cell [cells *sync*meta*] { get_full_name $cell }]] {
            set seconds {}
            foreach path [find_timing_paths -path_delay max -from [get_cells $first] -group_path_count 10000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
                set end [get_full_name [get_property $path endpoint]]
                set cut [string last / $end]
                if {$cut < 0 || ![dict exists $registers [string range $end 0 $cut-1]]} continue
                if {[string range $end $cut+1 end] in {SI SE}} continue
                lappend seconds $end
                set launch [get_name [get_property $path startpoint_clock]]
                set clock [get_name [get_property $path endpoint_clock]]
            }
            if {[llength $seconds] != 1} { fail "$first feeds [llength $seconds] registers, not one: $seconds" }
            set second [lindex $seconds 0]
            if {$launch ne $clock} { fail "$first on $launch feeds $second on $clock" }
            if {![dict exists $signoff $second]} { fail "sign-off's $facts has no setup slack at $second" }

            # Name the clocks that launch into the first stage
            set sources {}
            foreach path [find_timing_paths -path_delay max -to [get_cells $first] -group_path_count 10000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
                set end [get_full_name [get_property $path endpoint]]
                if {[string range $end [string last / $end]+1 end] in {SI SE}} continue
                set source [get_property $path startpoint_clock]
                if {$source ne "" && [get_name $source] ni $sources} { lappend sources [get_name $source] }
            }
            if {![llength $sources]} { set sources - }

            # Name the pair after its synchronizer
            set name $first
            regsub {\.[^.]*meta[^.]*$} $first {} name
            puts "pair $name: $first -> $second on $clock, from [join $sources ,]"
            lappend classes $name [list -from [get_cells $first] -to [get_pins $second]]
            dict set pairs $name [list $clock [format %.1f [get_property [get_clocks $clock] period]] [join $sources ,] \
                [format %.1f [dict get $signoff $second]]]
        }
    } elseif {$level eq "tile"} {
        foreach {unit prefix} {divide u_divide.u_fma first u_attribute.two_pipes.u_first second u_attribute.two_pipes.u_second} {
            for {set stage 1} {$stage <= 5} {incr stage} {
                lappend classes "fma $unit s$stage" [list -to [cells $prefix.s${stage}_*]]
            }
        }
        lappend classes "chain in" [list -from [ports input chain_in_*]]
        lappend classes "chain out" [list -to [ports output chain_out_*]]
        lappend classes "west_data to first s1" [list -from [cells *west_data*] -to [cells u_attribute.two_pipes.u_first.s1_*]]
        lappend classes "tile_index in" [list -from [ports input tile_index*]]
        lappend classes "rst_n in" [list -from [ports input rst_n]]
        lappend classes "result out" [list -to [ports output result_*]]
        lappend classes "scan in" [list -from [ports input scan_in*]]
        lappend classes "scan out" [list -to [ports output scan_out*]]
        lappend classes "internal reg to reg" [list -from [all_registers -cells] -to [all_registers -cells]]
    } else {
        foreach group {setup quad attr reg scan} {
            lappend classes "$group in" [list -from [ports input ${group}_*]]
            lappend classes "$group out" [list -to [ports output ${group}_*]]
        }
        lappend classes "rst_n in" [list -from [ports input rst_n]]
        lappend classes "cfg_rst_n in" [list -from [ports input cfg_rst_n]]
        lappend classes "rst_n to attr_valid" [list -from [ports input rst_n] -to [cells u_output.attr_valid*]]
        lappend classes "quad_valid to queue count" [list -from [ports input quad_valid] -to [cells u_queue.count*]]

        # Macros, and the strip's own registers apart from them
        set srams [need "SRAM macros" [get_cells -quiet -filter "ref_name =~ fakeram7_*" *]]
        set tiles [need "tile macros" [get_cells -quiet -filter "ref_name =~ westbury_tile*" *]]
        set macro_names [lmap cell [concat $srams $tiles] { get_full_name $cell }]
        set strip {}
        foreach cell [all_registers -cells] {
            if {[get_full_name $cell] ni $macro_names} { lappend strip $cell }
        }
        need "strip registers" $strip
        set sram_outputs [need "SRAM output pins" [get_pins -quiet -filter "direction == output" -of_objects $srams]]
        set tile_inputs {}
        foreach pin [get_pins -quiet -filter "direction == input" -of_objects $tiles] {
            if {![string match */clk [get_full_name $pin]]} { lappend tile_inputs $pin }
        }
        need "tile input pins" $tile_inputs

        lappend classes "to SRAM" [list -to $srams]
        lappend classes "from SRAM" [list -through $sram_outputs]
        lappend classes "tile result to deskew" [list -through [pins u_tile*/result_*] -to [cells u_deskew.*]]
        lappend classes "strip to tile" [list -from $strip -to $tile_inputs]
        lappend classes "tile to tile chain" [list -through [pins u_tile*/chain_out_*] -to [pins u_tile*/chain_in_*]]
        lappend classes "u_regs.groups" [list -to [cells u_regs.groups*]]
        lappend classes "internal reg to reg" [list -from $strip -to $strip]
    }

    # Time each class
    set channel [open $report w]
    puts $channel [join [concat {class check slack_ps failing worst_start worst_end crpr_ps} $columns] \t]
    set format "%-26s %-5s %10s %8s  %s -> %s  crpr %s"
    puts [join [concat [list [format $format class check slack failing start end crpr]] $columns] "  "]
    set timed 0
    set untimed {}
    set differences {}
    foreach {name options} $classes {
        set result [measure $side $options]
        if {![llength $result]} {
            set row [list $name $label "no path" - - - -]
            lappend untimed $name
        } else {
            lassign $result slack count start end crpr
            set row [list $name $label [format %.1f $slack] $count $start $end $crpr]
            incr timed
        }
        switch -- $class_set {
            control {
                set over -
                if {[llength $result]} { set over [format %+.1f [expr {$slack - $::control_reserve}]] }
                set notes [list $::control_reserve $over [dict get $reserves $name]]
            }
            settling { set notes [dict get $pairs $name] }
            default { set notes {} }
        }
        # Note where this timer and sign-off's differ by more than 1 ps
        # The router's timer gives some complex cells up to 15 ps more delay than sign-off's timer does.
        if {$class_set ne "path" && [llength $result]} {
            set figure [lindex $notes end]
            if {![string is double -strict $figure]} { fail "sign-off records no setup slack for $name" }
            if {abs($slack - $figure) > 1.0} {
                lappend differences [format "%s %.1f ps here and %.1f ps in sign-off's timing" $name $slack $figure]
            }
        }
        puts $channel [join [concat $row $notes] \t]
        flush $channel
        puts [join [concat [list [format $format {*}$row]] $notes] "  "]
    }
    close $channel
    foreach line $differences { puts "note: $line" }
    if {!$timed} { fail "no class holds a timed path" }
    if {$class_set ne "path" && [llength $untimed]} { fail "no timed path in [join $untimed {, }]" }
    if {$class_set eq "path"} {
        puts "PASS path classes $module $corner: [expr {[llength $classes] / 2}] classes in $report"
    } else {
        puts "PASS path classes $module $corner $class_set: [expr {[llength $classes] / 2}] classes in $report"
    }
}

if {[catch check message]} { fail $message }
exit 0
