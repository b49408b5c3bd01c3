# Flat timing of the top

proc fail {message} {
    puts "FAIL flat timing: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# Run the whole check, so that any error ends in a failure
proc check {} {
    set corner [setting FLAT_CORNER SS]
    set top_out [setting FLAT_TOP build/signoff/westbury]
    set tile_out [setting FLAT_TILE build/signoff/westbury_tile]
    set sdc [setting FLAT_SDC constraints/westbury.sdc]
    set tiles [setting FLAT_TILES 8]
    set latency_limit 595.0
    set skew_limit 100.0
    set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

    # Check the inputs
    set top_netlist $top_out/layout/final.v
    set tile_netlist $tile_out/layout/final.v
    set top_spef $top_out/parasitics/$corner.spef
    set tile_spef $tile_out/parasitics/$corner.spef
    foreach file [list $top_netlist $tile_netlist $top_spef $tile_spef $sdc] {
        if {![file readable $file]} { fail "$file is missing" }
    }
    puts "flat timing at $corner: $top_netlist with $tiles copies of $tile_netlist"

    # Read the cell libraries of the threshold flavours in use
    set text ""
    foreach file [list $top_netlist $tile_netlist] {
        set channel [open $file]
        append text [read $channel]
        close $channel
    }
    set flavours {R}
    foreach flavour {L SL SRAM} {
        if {[regexp "_ASAP7_75t_$flavour\\M" $text]} { lappend flavours $flavour }
    }
    unset text
    set libraries {}
    foreach flavour $flavours {
        foreach {part date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
            lappend libraries $kit/asap7sc7p5t_${part}_${flavour}VT_${corner}_nldm_$date
        }
    }
    # The SRAMs have a typical view only, so every corner reads it.
    lappend libraries $kit/fakeram7_256x32.lib $kit/fakeram7_64x256.lib
    puts "reading [llength $libraries] libraries for flavours $flavours"
    foreach library $libraries {
        if {![file readable $library]} { fail "$library is missing" }
        read_liberty $library
    }

    # Link the top over the tile's netlist
    # The router's timer needs the cells' LEF, keeps the hierarchy only when asked and then names each tile copy's module apart.
    if {[info commands read_lef] ne ""} {
        set lefs $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
        foreach flavour $flavours { lappend lefs $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
        lappend lefs $::env(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
        foreach lef $lefs { read_lef $lef }
        set hierarchy -hier
    } else {
        set hierarchy -no_black_boxes
    }
    read_verilog $tile_netlist
    read_verilog $top_netlist
    link_design $hierarchy westbury
    if {[catch { get_cells -quiet * } cells] || ![llength $cells]} { fail "the top can't be linked, see the messages above" }
    set copies [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name =~ westbury_tile*" *] { get_full_name $cell }]]
    set expected {}
    for {set index 0} {$index < $tiles} {incr index} { lappend expected u_tile$index }
    if {$copies ne $expected} { fail "the top holds tiles {$copies}, not {$expected}" }

    # Read the parasitics, each tile copy under its instance
    set sources [list $top_spef ""]
    foreach copy $copies { lappend sources $tile_spef $copy }
    foreach {spef path} $sources {
        set channel [open $spef]
        set divider ""
        while {[gets $channel line] >= 0 && $divider eq ""} { regexp {^\*DIVIDER\s+(\S)} $line -> divider }
        close $channel
        if {$divider eq ""} { fail "$spef has no DIVIDER line" }
        # A flat layout with slashes in its names is extracted with another divider. The timer must then split
        # names at that divider while it reads the file, or it looks for modules that do not exist.
        if {$divider ne "/"} {
            if {[info commands ::sta::set_path_divider] eq ""} { fail "$spef needs the divider '$divider', which this timer can't set" }
            ::sta::set_path_divider $divider
        }
        if {$path eq ""} {
            read_spef $spef
        } else {
            read_spef -path $path $spef
        }
        if {$divider ne "/"} { ::sta::set_path_divider / }
    }

    # Constrain in mode func
    set ::SIGNOFF_MODE func
    set ::clock_tree_built 1
    # Source the SDC at the global level, where its own variables belong
    uplevel #0 [list source $sdc]
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -late -net_delay 1.05

    # Check that every loaded net has parasitics
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $report]} { fail "the annotation report can't be read" }
    set missing {}
    foreach line [split $report "\n"] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        if {[get_pins -quiet $name] ne ""} {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            fail "unannotated driver $name is not in the design"
        }
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            lappend missing $name
        }
    }
    if {[llength $missing]} { fail "[llength $missing] loaded nets have no parasitics, first [lindex $missing 0]" }
    puts "parasitics: every loaded net annotated"

    # Report the worst paths
    set failures {}
    foreach {side label} {max setup min hold} {
        report_checks -path_delay $side -format full_clock_expanded -digits 1
        set slack($label) [worst_slack -$side]
        if {![string is double -strict $slack($label)] || abs($slack($label)) > 1e6} { fail "no $label path is timed (worst slack $slack($label))" }
        puts [format "worst %s slack %.1f ps" $label $slack($label)]
        if {$slack($label) < 0} { lappend failures [format "%s %.1f ps" $label $slack($label)] }
    }

    # Time each chain net between neighbouring tiles
    puts "chain paths (ps):"
    puts [format "  %-10s %-10s %-22s %9s %9s" from to pin setup hold]
    set chain_worst(setup) INF
    set chain_worst(hold) INF
    set chain_count 0
    for {set index 0} {$index < $tiles - 1} {incr index} {
        set source u_tile$index
        set target u_tile[expr {$index + 1}]
        set outputs [get_pins -quiet $source/chain_out_*]
        if {![llength $outputs]} { fail "$source has no chain_out pins" }
        foreach output [lsort -dictionary [lmap pin $outputs { get_full_name $pin }]] {
            set bit [string range $output [string length $source/chain_out_] end]
            set input [get_pins -quiet $target/chain_in_$bit]
            if {$input eq ""} { fail "$target has no pin chain_in_$bit" }
            set net [get_nets -quiet -of_objects $input]
            set ends [lsort [lmap pin [get_pins -quiet -of_objects $net] { get_full_name $pin }]]
            if {$ends ne [lsort [list $output [get_full_name $input]]]} {
                puts "  $target/chain_in_$bit is not wired to $output alone: $ends"
                lappend failures "$target/chain_in_$bit wired to {$ends}"
            }
            set loads [get_pins -quiet -filter "direction == input" -of_objects [get_nets -quiet $target/chain_in_$bit]]
            if {![llength $loads]} { fail "$target/chain_in_$bit reaches no cell in the tile" }
            foreach {property label} {slack_max setup slack_min hold} {
                set worst INF
                foreach load $loads {
                    set value [get_property $load $property]
                    if {$value ne "INF" && ($worst eq "INF" || $value < $worst)} { set worst $value }
                }
                if {$worst eq "INF"} { fail "no $label check is timed through $target/chain_in_$bit" }
                set chain($label) $worst
                if {$chain_worst($label) eq "INF" || $worst < $chain_worst($label)} { set chain_worst($label) $worst }
            }
            puts [format "  %-10s %-10s %-22s %9.1f %9.1f" $source $target chain_in_$bit $chain(setup) $chain(hold)]
            incr chain_count
        }
    }
    puts [format "%d chain paths, worst setup %.1f ps, worst hold %.1f ps" $chain_count $chain_worst(setup) $chain_worst(hold)]
    foreach label {setup hold} {
        if {$chain_worst($label) < 0} { lappend failures [format "chain %s %.1f ps" $label $chain_worst($label)] }
    }

    # Report the port path that sets hold at the attribute port's ready input
    set ready_port [get_ports -quiet attr_ready]
    set ready_cells [get_cells -quiet u_output.attr_valid*]
    set ready_paths {}
    if {[llength $ready_port] && [llength $ready_cells]} {
        set ready_paths [find_timing_paths -path_delay min -from $ready_port -to $ready_cells]
    }
    if {[llength $ready_paths]} {
        puts [format "hold attr_ready to u_output.attr_valid %.1f ps" [get_property [lindex $ready_paths 0] slack]]
    } else {
        puts "hold attr_ready to u_output.attr_valid: no path"
    }

    # Measure insertion delay and skew over every register, tiles included
    # Each clock pin counts midway between its early and late arrival, so the 5% OCV spread is not taken as skew.
    # Only standard cells count, because the SRAMs are clocked early on purpose.
    set latency_worst 0.0
    set skew_worst 0.0
    set tile_latencies {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set period [get_property $clock period]
        set pins 0
        foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
            if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
            with_output_to_variable report [list report_arrival $pin]
            if {[regexp "\\($name \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $report -> early late]} {
                set latency [expr {($early + $late) / 2.0}]
            } elseif {[regexp "\\($name v\\) f (-?\[0-9.\]+):(-?\[0-9.\]+)" $report -> early late]} {
                set latency [expr {($early + $late) / 2.0 - $period / 2.0}]
            } else {
                fail "no arrival of $name at [get_full_name $pin]: $report"
            }
            if {[regexp {^u_tile([0-9]+)/} [get_full_name $pin] -> index]} {
                dict lappend tile_latencies $name,$index $latency
            }
            if {!$pins || $latency > $latest} { set latest $latency; set latest_pin [get_full_name $pin] }
            if {!$pins || $latency < $earliest} { set earliest $latency; set earliest_pin [get_full_name $pin] }
            incr pins
        }
        if {!$pins} { fail "clock $name reaches no register" }
        set skew [expr {$latest - $earliest}]
        puts [format "clock %s: %d registers, insertion %.1f ps at %s, earliest %.1f ps at %s, skew %.1f ps" \
            $name $pins $latest $latest_pin $earliest $earliest_pin $skew]
        set latency_worst [expr {max($latency_worst, $latest)}]
        set skew_worst [expr {max($skew_worst, $skew)}]
    }
    # Compare the mean clock arrival at the registers of neighbouring tiles, which the chain paths see as skew
    set neighbour_worst 0.0
    for {set index 0} {$index < $tiles} {incr index} {
        if {![dict exists $tile_latencies clk,$index]} { fail "clk reaches no register of u_tile$index" }
        set values [dict get $tile_latencies clk,$index]
        set tile_arrival($index) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        if {$index} {
            set difference [expr {$tile_arrival($index) - $tile_arrival([expr {$index - 1}])}]
            puts [format "clk at u_tile%d: %.1f ps on average, %+.1f ps from u_tile%d" $index $tile_arrival($index) \
                $difference [expr {$index - 1}]]
            set neighbour_worst [expr {max($neighbour_worst, abs($difference))}]
        } else {
            puts [format "clk at u_tile0: %.1f ps on average" $tile_arrival(0)]
        }
    }
    puts [format "neighbour skew between tiles %.1f ps at most" $neighbour_worst]

    if {$latency_worst > $latency_limit} { lappend failures [format "insertion %.1f ps over %.0f" $latency_worst $latency_limit] }
    if {$skew_worst > $skew_limit} { lappend failures [format "skew %.1f ps over %.0f" $skew_worst $skew_limit] }

    # Give the verdict
    set figures [format "setup %.1f ps, hold %.1f ps, chain setup %.1f ps, chain hold %.1f ps, insertion %.1f ps, skew %.1f ps, neighbour skew %.1f ps" \
        $slack(setup) $slack(hold) $chain_worst(setup) $chain_worst(hold) $latency_worst $skew_worst $neighbour_worst]
    if {[llength $failures]} { fail "$corner: [join $failures {, }] ($figures)" }
    puts "PASS flat timing $corner: $figures"
}

if {[catch check message]} { fail $message }
exit 0
