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
    set kit $::env(FLOW_HOME)/platforms/asap7
    if {$level ni {tile top}} { fail "CLASS_LEVEL is '$level', not tile or top" }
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
    set ::SIGNOFF_MODE func
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    uplevel #0 [list source $sdc]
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
    if {$level eq "tile"} {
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
    puts $channel [join {class check slack_ps failing worst_start worst_end crpr_ps} \t]
    set format "%-26s %-5s %10s %8s  %s -> %s  crpr %s"
    puts [format $format class check slack failing start end crpr]
    set timed 0
    foreach {name options} $classes {
        set result [measure $side $options]
        if {![llength $result]} {
            set row [list $name $label "no path" - - - -]
        } else {
            lassign $result slack count start end crpr
            set row [list $name $label [format %.1f $slack] $count $start $end $crpr]
            incr timed
        }
        puts $channel [join $row \t]
        flush $channel
        puts [format $format {*}$row]
    }
    close $channel
    if {!$timed} { fail "no class holds a timed path" }
    puts "PASS path classes $module $corner: [expr {[llength $classes] / 2}] classes in $report"
}

if {[catch check message]} { fail $message }
exit 0
