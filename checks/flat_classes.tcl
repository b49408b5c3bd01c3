# Flat timing by path class

# Run the flat timing check in this session
# Its closing exit is held back, so that the design that it loaded stays for the classes. Any failure still
# ends the session with the check's own status.
rename exit flat_exit
proc exit {{status 0}} {
    if {$status} {
        puts "FAIL flat classes: flat timing failed"
        flat_exit $status
    }
    set ::flat_timing_passed 1
    return -code return
}
set failed [catch { source [file join [file dirname [info script]] flat_timing.tcl] } message]
rename exit {}
rename flat_exit exit
if {$failed || ![info exists ::flat_timing_passed]} {
    puts "FAIL flat classes: flat timing ended without its verdict: $message"
    exit 1
}

proc fail {message} {
    puts "FAIL flat classes: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { fail "$name is not set" }
    return $default
}

# Return the objects of a class, or stop the class when there are none
proc need {what objects} {
    if {![llength $objects]} { error "no $what" }
    return $objects
}

proc cells {pattern} { need "cells $pattern" [get_cells -quiet $pattern] }

proc pins {pattern} { need "pins $pattern" [get_pins -quiet $pattern] }

# Return the worst path over a class's option sets as {slack start end}, or nothing
proc worst {side option_sets} {
    set found {}
    foreach options $option_sets {
        foreach path [find_timing_paths -path_delay $side {*}$options -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {![string is double -strict $slack] || abs($slack) > 1e6} continue
            if {![llength $found] || $slack < [lindex $found 0]} {
                set found [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            }
        }
    }
    return $found
}

proc check {} {
    set corner [setting FLAT_CORNER SS]
    set report [setting FLAT_CLASSES_REPORT ""]

    # Sort the registers into the strip's and each tile's
    set srams [get_cells -quiet -filter "ref_name =~ fakeram7_*" *]
    set strip {}
    set inside [dict create]
    foreach cell [all_registers -cells] {
        set name [get_full_name $cell]
        if {[regexp {^(u_tile\d+)/} $name -> tile]} {
            dict lappend inside $tile $cell
        } elseif {![string match fakeram7_* [get_property $cell ref_name]]} {
            lappend strip $cell
        }
    }
    puts [format "flat classes at %s: %d strip registers, %d tiles with registers, %d SRAMs" \
        $corner [llength $strip] [dict size $inside] [llength $srams]]

    # Define the classes, each a list of option sets
    # A chain path is one through a chain output into a tile's register. The timer puts both pins of a chain net
    # on one node, so a second -through at the chain input would miss the paths.
    # Internal paths are timed tile by tile, so that the chain paths stay out.
    set tile_registers [concat {*}[dict values $inside]]
    set classes {
        chain {list [list -through [pins u_tile*/chain_out_*] -to [need "tile registers" $tile_registers]]}
        {tile result to deskew} {list [list -through [pins u_tile*/result_*] -to [cells u_deskew.*]]}
        {strip internal} {list [list -from [need "strip registers" $strip] -to $strip]}
        {tile internal} {need "tile registers" [lmap {tile cells} $inside { list -from $cells -to $cells }]}
        {from input ports} {list [list -from [need "input ports" [all_inputs -no_clocks]]]}
        {to output ports} {list [list -to [need "output ports" [all_outputs]]]}
        {to SRAM} {list [list -to [need "fakeram7_* SRAMs" $srams]]}
        {from SRAM} {list [list -through [get_pins -filter "direction == output" -of_objects [need "fakeram7_* SRAMs" $srams]]]}
    }

    # Time each class for setup and hold
    set channel [open $report w]
    puts $channel [join {class check slack_ps worst_start worst_end} \t]
    set format "%-22s %-5s %9s  %s"
    puts [format $format class check slack "worst path"]
    set empty [dict create]
    set worst_of [dict create]
    foreach {name script} $classes {
        set reason ""
        if {[catch $script option_sets]} {
            set reason $option_sets
            set option_sets {}
        }
        foreach {side label} {max setup min hold} {
            set found {}
            if {[llength $option_sets]} { set found [worst $side $option_sets] }
            if {![llength $found]} {
                set row [list $name $label "no path" - -]
                dict set empty $name [expr {$reason eq "" ? $name : "$name ($reason)"}]
            } else {
                lassign $found slack start end
                set row [list $name $label [format %.1f $slack] $start $end]
                if {![dict exists $worst_of $label] || $slack < [lindex [dict get $worst_of $label] 0]} {
                    dict set worst_of $label [list $slack $name]
                }
            }
            puts $channel [join $row \t]
            flush $channel
            set ends $reason
            if {[llength $found]} { set ends "$start -> $end" }
            puts [format $format {*}[lrange $row 0 2] $ends]
        }
    }
    close $channel

    # Give the verdict
    if {[dict size $empty]} { fail "$corner: no path in [join [dict values $empty] {, }]" }
    set figures {}
    foreach label {setup hold} {
        lassign [dict get $worst_of $label] slack name
        lappend figures [format "worst %s %.1f ps (%s)" $label $slack $name]
    }
    puts "PASS flat classes $corner: [expr {[llength $classes] / 2}] classes, [join $figures {, }]"
}

if {[catch check message]} { fail $message }
exit 0
