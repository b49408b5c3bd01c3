# Hand-off constraints

source [file dirname [info script]]/common.tcl

set mode $::env(SIGNOFF_MODE)
set handoff $::env(FLOW_HANDOFF_SDC)
# One file serves SS and FF unless the level asks for a file for each corner
set corners [expr {[info exists ::env(FLOW_HANDOFF_CORNERS)] ? $::env(FLOW_HANDOFF_CORNERS) : {SS FF}}]

# Open the final block at both corners with sign-off's extraction
set ::clock_tree_built 1
read_libraries $corners
read_db $results/final/final.odb
foreach each $corners {
    read_spef -name $each [string map [list @CORNER@ $each] $::env(FLOW_SPEF)]
    define_scene $each -liberty [dict get $liberty_files $each] -spef $each
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Clock arrival {early late} of each register by corner, macros and clock gates left out
proc register_arrivals {clock} {
    global corners
    set name [get_name $clock]
    set head "($name ^) r "
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        set times {}
        foreach each $corners {
            with_output_to_variable text [list report_arrival -scene $each -digits 6 $pin]
            set at [string first $head $text]
            if {$at < 0} break
            if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} break
            dict set times $each [list $early $late]
        }
        if {[dict size $times] == [llength $corners]} { dict set found [get_full_name $pin] $times }
    }
    if {![dict size $found]} { error "no register of $name has a clock arrival at every corner" }
    return $found
}

# Pick the register nearest the mean early and late arrival at every corner, or nearest the arrivals of the
# registers that sign-off's own constraints name at each corner, where those are given
proc nearest_mean {arrivals {targets {}}} {
    global corners
    set count [dict size $arrivals]
    set mean {}
    foreach each $corners {
        foreach side {0 1} {
            set sum 0.0
            dict for {pin times} $arrivals { set sum [expr {$sum + [lindex [dict get $times $each] $side]}] }
            dict set mean $each $side [expr {$sum / $count}]
            if {[dict exists $targets $each]} {
                dict set mean $each $side [lindex [dict get $arrivals [dict get $targets $each] $each] $side]
            }
        }
    }
    set ranked {}
    dict for {pin times} $arrivals {
        set off 0.0
        foreach each $corners {
            foreach side {0 1} {
                set off [expr {max($off, abs([lindex [dict get $times $each] $side] - [dict get $mean $each $side]))}]
            }
        }
        lappend ranked [list $off $pin]
    }
    return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
}

# Write the constraints as the timer holds them, in ps and fF
set_cmd_units -time ps -capacitance fF
set written $handoff.written
write_sdc -digits 6 $written
set channel [open $written]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
file delete $written

# Name one reference register for each clock, the same at every corner.
# Sign-off times each corner in its own session, so the register that the budgets count from changes with the
# corner. One file has to serve SS and FF alike, so take the register whose early and late arrival stay nearest
# the mean at both.
set reference {}
foreach line [split $text \n] {
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin} $line -> name]} { dict set reference $name "" }
}
dict for {name _} $reference {
    set arrivals [register_arrivals [get_clocks $name]]
    set targets {}
    if {[info exists ::env(FLOW_SIGNOFF_SDC)]} {
        foreach each $corners {
            set file [string map [list @CORNER@ $each] $::env(FLOW_SIGNOFF_SDC)]
            set source [open $file]
            set pattern [string map [list @NAME@ $name] {\-clock \[get_clocks \{@NAME@\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}}]
            set found [regexp -- $pattern [read $source] -> pin]
            close $source
            if {!$found || ![dict exists $arrivals $pin]} { error "$file names no register of $name as its reference" }
            dict set targets $each $pin
            puts "$name: sign-off counts $each budgets from $pin"
        }
    }
    lassign [nearest_mean $arrivals $targets] off pin
    dict set reference $name $pin
    puts [format "%s: reference pin %s, within %.3f ps of the %s early and late arrival at %s" $name $pin $off \
        [expr {[dict size $targets] ? "sign-off references'" : "mean"}] [join $corners " and "]]
}

# Put in the reference registers.
# Drop the library from the driving cells, because it names the slow one and the same cell serves every corner.
set lines {}
foreach line [split $text \n] {
    if {$line eq "" || [string match "#*" $line]} continue
    regsub -all { {2,}} $line " " line
    regsub {^(set_driving_cell) -library \S+} $line {\1} line
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> name] && [dict exists $reference $name]} {
        if {[regexp -indices {\-reference_pin \[get_pins \{[^\}]+\}\]} $line span]} {
            set line [string replace $line {*}$span "-reference_pin \[get_pins {[dict get $reference $name]}\]"]
        }
    }
    lappend lines $line
}

# Refuse anything but plain SDC commands, values that are not yet numbers, and port delays that count from the
# clock edge, because every budget of the source counts from the mean clock arrival
foreach line $lines {
    set command [lindex [split $line] 0]
    if {![regexp {^(current_design|create_clock|create_generated_clock|set_[a-z_]+)$} $command]} {
        error "$handoff: unexpected command '$command'"
    }
    if {[regexp {\$} [regsub -all {\{[^\{\}]*\}} $line {}]]} { error "$handoff: unresolved value in '$line'" }
    if {$command in {set_input_delay set_output_delay} && ![string match "*-reference_pin *" $line]} {
        error "$handoff: no reference pin in '$line'"
    }
}

# Write the file with its units, and time it on-chip-variation as sign-off does
set channel [open $handoff w]
puts $channel "# $level hand-off constraints, mode $mode[expr {[llength $corners] == 1 ? ", corner $corners" : ""}]"
puts $channel "# Times are in ps and capacitances in fF. Reference pins name registers of the final netlist."
puts $channel "set_units -time ps -capacitance fF"
puts $channel "set_operating_conditions -analysis_type on_chip_variation"
puts $channel [join $lines \n]
close $channel
puts "wrote $handoff, [llength $lines] commands"
