# Setup reserve of the control paths

source [file dirname [info script]]/../checks/control_classes.tcl

# Return each control class's endpoint pins, clock pins left out
proc control_endpoints {kind} {
    global control_classes
    set classes [dict create]
    dict for {name patterns} [dict get $control_classes $kind] {
        set pins {}
        foreach pin [get_pins -of_objects [control_class_cells $patterns] -filter "direction == input"] {
            if {![sta::is_clock $pin]} { lappend pins $pin }
        }
        dict set classes $name $pins
    }
    return $classes
}

proc worst_of {pins} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Give each class a floor: the reserve, or what it keeps now where that is less
proc control_floors {classes reserve} {
    set floors [dict create]
    dict for {name pins} $classes {
        set worst [worst_of $pins]
        dict set floors $name [expr {min($worst, $reserve)}]
        puts [format "control class %-26s %4d ends, worst setup %.1f ps" $name [llength $pins] $worst]
    }
    return $floors
}

proc within_floors {classes floors} {
    dict for {name pins} $classes {
        if {[worst_of $pins] < [dict get $floors $name]} { return 0 }
    }
    return 1
}

# Swap cells in groups, largest slack first, and take a group back when a check fails; return the swaps kept
proc swap_in_groups {candidates accept {done {expr 0}}} {
    set kept {}
    set size 256
    set index 0
    while {$index < [llength $candidates]} {
        set group [lrange $candidates $index [expr {$index + $size - 1}]]
        foreach item $group {
            lassign $item name slack from to
            replace_cell $name $to
        }
        if {[uplevel 1 $accept]} {
            lappend kept {*}$group
            incr index [llength $group]
            if {[uplevel 1 $done]} break
            continue
        }
        foreach item $group {
            lassign $item name slack from to
            replace_cell $name $from
        }
        if {$size > 8} {
            set size [expr {$size / 4}]
        } else {
            incr index [llength $group]
        }
    }
    return $kept
}

# Worst setup slack at a cell's outputs, or none for a clock cell
proc output_slack {name} {
    set slack 1e9
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        if {[sta::is_clock $pin]} { return -1e9 }
        set value [get_property $pin slack_max]
        if {$value ne "INF"} { set slack [expr {min($slack, $value)}] }
    }
    return $slack
}

proc spare {inst} { string match spare_* [$inst getName] }
