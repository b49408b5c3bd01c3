# Spare cell groups

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

proc master_of {name} {
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_SL]
    if {$master eq "NULL"} { error "no SLVT master $name" }
    return $master
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} { error "port $name has no net" }
    return $net
}

# Collect what is placed already, taps and macros with their halo, by row
set rows [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box yMin] [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]
}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_bottom [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 0 }]]
set taken [dict create]

proc take {x0 y0 x1 y1} {
    global taken row_bottom row_height
    set first [expr {max(0, ($y0 - $row_bottom) / $row_height)}]
    set last [expr {($y1 - $row_bottom - 1) / $row_height}]
    for {set index $first} {$index <= $last} {incr index} { dict lappend taken $index [list $x0 $x1] }
}

set halo [expr {[info exists macro_halo] ? round($macro_halo * $dbu) : 0}]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    take [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# Find the free run of sites nearest a point, in the rows nearest it first
proc free_spot {x y width radius} {
    global rows taken row_bottom row_height
    set best {}
    foreach row $rows {
        lassign $row row_y left right step orient
        set dy [expr {abs($row_y - $y)}]
        if {$dy > $radius || ([llength $best] && $dy >= [lindex $best 0])} continue
        set index [expr {($row_y - $row_bottom) / $row_height}]
        set blocked [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]
        set start [expr {$left + round(double($x - $width / 2 - $left) / $step) * $step}]
        for {set shift 0} {$shift * $step <= $radius - $dy} {incr shift} {
            foreach candidate [list [expr {$start - $shift * $step}] [expr {$start + $shift * $step}]] {
                if {$candidate < $left || $candidate + $width > $right} continue
                set free 1
                foreach span $blocked {
                    if {[lindex $span 1] > $candidate && [lindex $span 0] < $candidate + $width} { set free 0; break }
                }
                if {!$free} continue
                set distance [expr {$dy + abs($candidate + $width / 2 - $x)}]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance $candidate $row_y $orient]
                }
            }
            if {[llength $best]} break
        }
    }
    return $best
}

# Place one group in a row from its origin, mark it taken and list every pin's role
proc place_group {group kinds spot} {
    global block listing scan_enable row_height
    lassign $spot distance x y orient
    set high NULL
    set low NULL
    set counts [dict create]
    foreach kind $kinds {
        lassign $kind cell role
        set master [master_of $cell]
        set base [string tolower [regsub {x[0-9p]+$} $cell ""]]
        set name spare_${group}_${base}_[expr {[dict exists $counts $base] ? [dict get $counts $base] : 0}]
        dict incr counts $base
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set pins {}
        foreach mterm [$master getMTerms] {
            set pin [$mterm getName]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set iterm [$inst findITerm $pin]
            if {$role eq "tie_high" || $role eq "tie_low"} {
                set net [odb::dbNet_create $block spare_${group}_[string range $role 4 end]]
                $iterm connect $net
                if {$role eq "tie_high"} { set high $net } else { set low $net }
                lappend pins $pin=$role
            } elseif {$role eq "flop"} {
                switch -- $pin {
                    D { $iterm connect $low; lappend pins D=low }
                    SE { $iterm connect $scan_enable; lappend pins SE=scan_enable }
                    CLK { $iterm connect [port_net $block [lindex $kind 2]]; lappend pins CLK=clock:[lindex $kind 2] }
                    default { lappend pins $pin=[lindex $kind 3] }
                }
            } elseif {[$mterm getIoType] eq "OUTPUT"} {
                lappend pins $pin=open
            } else {
                set net [expr {$role eq "high" ? $high : $low}]
                if {$net eq "NULL"} { error "$name: its group's tie cell comes later" }
                $iterm connect $net
                lappend pins $pin=$role
            }
        }
        if {$role ne "flop"} {
            $inst setDoNotTouch 1
        }
        lappend listing [list $group $name [$master getName] $x $y [expr {$orient eq "MX" ? "FS" : "N"}] [lsort $pins]]
        take $x $y [expr {$x + [$master getWidth]}] [expr {$y + $row_height}]
        set x [expr {$x + [$master getWidth]}]
    }
    foreach net [list $high $low] {
        if {$net ne "NULL"} { $net setDoNotTouch 1 }
    }
}

proc group_width {kinds} {
    set width 0
    foreach kind $kinds { incr width [[master_of [lindex $kind 0]] getWidth] }
    return $width
}

set scan_enable [port_net $block scan_en]

# Gates tie high where that leaves their output low, to keep the group's outputs at rest
set group_kinds [list {TIEHIx1 tie_high} {TIELOx1 tie_low}]
foreach gate $spare_gates {
    lappend group_kinds [list $gate [expr {[string match NAND* $gate] || [string match AOI* $gate] ? "high" : "low"}]]
}
lappend group_kinds [list $spare_flop flop clk chain]
set width [group_width $group_kinds]
set radius [expr {round($spare_search_radius * $dbu)}]

# Lay the grid over the standard-cell rows
set row_left [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 1 }]]
set row_right [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 2 }]]
set row_top [expr {[tcl::mathfunc::max {*}[lmap row $rows { lindex $row 0 }]] + $row_height}]
lassign $spare_grid columns levels
set ys {}
for {set level 0} {$level < $levels} {incr level} {
    lappend ys [expr {$row_bottom + ($level + 0.5) * ($row_top - $row_bottom) / $levels}]
}
if {[info exists spare_pitch]} {
    # Anchor the columns on the gap between the output SRAMs, so one group stands between them
    set edges {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $out_ram_master} continue
        lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
    set edges [lsort -integer $edges]
    if {[llength $edges] != 4} { error "expected two output SRAMs, found [expr {[llength $edges] / 2}]" }
    set anchor [expr {([lindex $edges 1] + [lindex $edges 2]) / 2}]
    set pitch [expr {round($spare_pitch * $dbu)}]
    set xs {}
    for {set x [expr {$anchor - $pitch * (($anchor - $row_left) / $pitch)}]} {$x < $row_right} {incr x $pitch} { lappend xs $x }
} else {
    set xs {}
    for {set column 0} {$column < $columns} {incr column} {
        lappend xs [expr {$row_left + ($column + 0.5) * ($row_right - $row_left) / $columns}]
    }
}

# Place a group at each point of the grid, or leave the point out where no row has room nearby
set listing {}
set count 0
set skipped 0
foreach y $ys {
    foreach x $xs {
        set spot [free_spot [expr {round($x)}] [expr {round($y)}] $width $radius]
        if {![llength $spot]} {
            puts [format "no room for a group near %.1f %.1f um" [expr {$x / $dbu}] [expr {$y / $dbu}]]
            incr skipped
            continue
        }
        place_group [format g%02d $count] $group_kinds $spot
        incr count
    }
}
puts "placed $count spare groups, $skipped grid points left out"

# Place the register port's own spare flops on its clock
if {[info exists spare_port_flops]} {
    lassign $spare_port_flops clock chain x y
    set kinds [list {TIELOx1 tie_low}]
    lappend kinds [list $spare_flop flop $clock chain:$chain] [list $spare_flop flop $clock chain:$chain]
    set spot [free_spot [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] [group_width $kinds] $radius]
    if {![llength $spot]} { error "no room for the register port's spare flops near $x $y um" }
    place_group cfg $kinds $spot
    puts "placed two spare flops on $clock"
}

# Write the insertion list
set fh [open $results/spares.tsv w]
puts $fh [join {group instance master x y orient pins} \t]
foreach item $listing { puts $fh [join [lreplace $item end end [join [lindex $item end] " "]] \t] }
close $fh
puts "wrote [llength $listing] spare cells to $results/spares.tsv"
