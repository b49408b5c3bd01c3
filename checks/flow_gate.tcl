# Flow gate

source [file dirname [info script]]/../flow/common.tcl

set failures 0
proc fail {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}
proc pass {text} { puts "ok: $text" }

# Read the stitched database, or a DEF in its place
read_libraries
if {[info exists ::env(GATE_DEF)]} {
    set source $::env(GATE_DEF)
    read_def $source
} else {
    set source $results/5_scan_stitch.odb
    read_db $source
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
puts "gate on $source as $level, constraints $::env(FLOW_SDC) in mode $::env(SIGNOFF_MODE)"

# Record every query pattern that matches nothing while the SDC is read.
# Each pattern is asked again on its own, so a list in which one name misses is caught too.
set unmatched {}
proc check_query {command keys flags args} {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-quiet -of_objects}} {
            return
        } elseif {$word in $keys} {
            lappend options $word [lindex $args [incr index]]
        } elseif {$word in $flags} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    foreach pattern $patterns {
        if {![llength [::gate_$command -quiet {*}$options [list $pattern]]]} {
            lappend ::unmatched [join [list $command {*}$options "{$pattern}"]]
        }
    }
}
proc watch_query {command keys flags} {
    rename ::$command ::gate_$command
    proc ::$command {args} [format {
        set result [::gate_%1$s {*}$args]
        check_query %1$s {%2$s} {%3$s} {*}$args
        return $result
    } $command $keys $flags]
}
watch_query get_ports {-filter -of_objects} {-regexp -nocase}
watch_query get_pins {-filter -of_objects -hsc} {-hierarchical -regexp -nocase -leaf}
watch_query get_cells {-filter -of_objects -hsc} {-hierarchical -regexp -nocase}
watch_query get_nets {-filter -of_objects -hsc} {-hierarchical -regexp -nocase}
watch_query get_clocks {-filter} {-regexp -nocase}

read_constraints

foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command {}
    rename ::gate_$command ::$command
}

# Fail on queries that matched nothing
foreach query [lsort -unique $unmatched] { fail "no object matches $query" }
if {![llength $unmatched]} { pass "every query of the SDC matches" }

# Fail on unconstrained endpoints
if {[check_setup -verbose -unconstrained_endpoints]} {
    pass "no unconstrained endpoints"
} else {
    fail "unconstrained endpoints (listed above)"
}

# Macros
set core [$block getCoreArea]
set tech [ord::get_db_tech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set rows [$block getRows]
if {[llength $rows]} {
    set row [lindex $rows 0]
    lassign [$row getOrigin] row_x row_y
    set site_width [[$row getSite] getWidth]
    set site_height [[$row getSite] getHeight]
}
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set bad 0
foreach inst $macros {
    set name [$inst getName]
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        fail "macro $name is not placed"
        incr bad
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail [format "macro %s at (%.3f %.3f %.3f %.3f) is outside the core (%.3f %.3f %.3f %.3f)" $name \
            [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] \
            [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
        incr bad
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid || [$box xMax] % $grid || [$box yMax] % $grid} {
        fail [format "macro %s at (%.4f %.4f) is off the manufacturing grid of %.4f um" $name [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$grid / $dbu}]]
        incr bad
    } elseif {[llength $rows] && (($x - $row_x) % $site_width || ($y - $row_y) % $site_height)} {
        fail [format "macro %s at (%.3f %.3f) is off the site grid of %.3f x %.3f um" $name [expr {$x / $dbu}] [expr {$y / $dbu}] \
            [expr {$site_width / $dbu}] [expr {$site_height / $dbu}]]
        incr bad
    }

    # Allow no rotation, because the pins' layers have a fixed direction, and no mirror that the macro's symmetry forbids
    set orient [$inst getOrient]
    set allowed [list R0]
    if {[$master getSymmetryX]} { lappend allowed MX }
    if {[$master getSymmetryY]} { lappend allowed MY }
    if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
    if {$orient ni $allowed} {
        fail "macro $name is $orient, not one of $allowed"
        incr bad
    }
}

# Find overlapping macros
set count [llength $macros]
for {set first 0} {$first < $count} {incr first} {
    set box [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
        set other [[lindex $macros $second] getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            fail "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
            incr bad
        }
    }
}
if {!$bad} { pass "$count macros inside the core, apart, on the grid and in legal orientations" }

# Supply pins of every cell and macro
set supply_pins 0
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        incr supply_pins
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr open_pins
            if {$open_pins <= 20} {
                set found [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
                puts "  [$inst getName]/[[$iterm getMTerm] getName] is on $found, not $expected"
            }
        }
    }
}
if {$open_pins} {
    fail "$open_pins of $supply_pins supply pins are not on VDD or VSS"
} else {
    pass "$supply_pins supply pins on VDD and VSS"
}

if {$failures} {
    puts "flow gate: $failures failures"
    exit 1
}
puts "flow gate: passed"
