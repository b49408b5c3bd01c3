# Port reach

source [file dirname [info script]]/../flow/common.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "final/final"}]
set stage_name [file tail $stage]
set report_dir $::env(REPORT_DIR)
set db_file $results/$stage.odb
if {![file exists $db_file]} { error "no database $db_file" }
file mkdir $report_dir

# Read the stage with the clocks of the SDC
puts "port reach: $level at $stage"
read_libraries
read_db $db_file
read_constraints
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Leave out clock and scan pins
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set scan_patterns {scan_in* scan_out* scan_en}

proc skipped_pin {name} {
    if {$name in $::clock_ports} { return 1 }
    foreach pattern $::scan_patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Group ports by name
# cfg_rst_n is timed with the register port on cfg_clk, so it joins that group.
set port_groups {
    chain_in_* chain_in
    chain_out_* chain_out
    result_* result
    setup_* setup
    quad_* quad
    attr_* attr
    reg_* reg
    cfg_rst_n reg
}

proc port_group {name direction} {
    foreach {pattern group} $::port_groups {
        if {[string match $pattern $name]} { return $group }
    }
    return [expr {$direction eq "input" ? "other inputs" : "other outputs"}]
}

# Sort cells by kind
# A hold buffer is a cell named holdN, as the repair names what it inserts, or a cell on a hold master, which
# catches a buffer that the repair resized and so kept its old name.
set master_kinds [dict create]
set cell_kinds [dict create]
proc cell_kind {inst} {
    global master_kinds cell_kinds hold_cells
    set name [$inst getName]
    if {[dict exists $cell_kinds $name]} { return [dict get $cell_kinds $name] }
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $master_kinds $master_name]} {
        set lib_cell [lindex [get_lib_cells -quiet */$master_name] 0]
        if {[$master isBlock]} {
            set kind macro
        } elseif {[$master isSequential]} {
            set kind register
        } elseif {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
            set kind tie
        } elseif {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
            set kind buffer
        } else {
            set kind logic
        }
        dict set master_kinds $master_name $kind
    }
    set kind [dict get $master_kinds $master_name]
    if {$kind in {buffer logic} && ([regexp {^hold[0-9]+$} $name] || $master_name in $hold_cells)} { set kind hold }
    dict set cell_kinds $name $kind
    return $kind
}

proc cell_area {inst} {
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

# Measure distances between pins
proc object_xy {object} {
    if {[string match *dbBTerm* $object]} {
        set box [[lindex [$object getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        return [list $x [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
    }
    lassign [$object getAvgXY] found x y
    if {!$found} { error "pin [object_name $object] has no shape" }
    list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

proc object_name {object} {
    if {[string match *dbBTerm* $object]} { return [$object getName] }
    string map {\\ ""} "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

proc distance {from to} {
    lassign [object_xy $from] x0 y0
    lassign [object_xy $to] x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# Trace to the first registers
# Each traced cell is keyed to the cell that led to it, so the path to any end can be read back.
proc trace_forward {net} {
    set parents [dict create]
    set ends {}
    set queue [list [list $net ""]]
    for {set index 0} {$index < [llength $queue]} {incr index} {
        lassign [lindex $queue $index] net from
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[cell_kind $inst] in {register macro}} {
                lappend ends [list $iterm $from]
                continue
            }
            set name [$inst getName]
            if {[dict exists $parents $name]} continue
            dict set parents $name $from
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [list [$out getNet] $inst] }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ends [list $bterm $from] }
        }
    }
    list $ends $parents
}

# Trace back to the driving registers
proc trace_backward {net} {
    set parents [dict create]
    set starts {}
    set queue [list [list $net ""]]
    for {set index 0} {$index < [llength $queue]} {incr index} {
        lassign [lindex $queue $index] net from
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { lappend starts [list $bterm $from] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[cell_kind $inst] in {register macro tie}} {
                lappend starts [list $iterm $from]
                continue
            }
            set name [$inst getName]
            if {[dict exists $parents $name]} continue
            dict set parents $name $from
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
                    lappend queue [list [$input getNet] $inst]
                }
            }
        }
    }
    list $starts $parents
}

# Measure one pin against its farthest register
proc measure {group label pin net way} {
    if {$way eq "forward"} {
        lassign [trace_forward $net] found parents
    } else {
        lassign [trace_backward $net] found parents
    }
    if {![llength $found]} { return {} }
    set best {}
    foreach item $found {
        set reach [distance $pin [lindex $item 0]]
        if {![llength $best] || $reach > [lindex $best 0]} { set best [list $reach {*}$item] }
    }
    lassign $best reach target from
    set counts [dict create buffer 0 logic 0 hold 0]
    set hold_area 0.0
    while {$from ne ""} {
        set kind [cell_kind $from]
        dict incr counts $kind
        if {$kind eq "hold"} { set hold_area [expr {$hold_area + [cell_area $from]}] }
        set from [dict get $parents [$from getName]]
    }
    set cone_holds 0
    set cone_area 0.0
    foreach name [dict keys $parents] {
        if {[dict get $::cell_kinds $name] ne "hold"} continue
        incr cone_holds
        set cone_area [expr {$cone_area + [cell_area [$::block findInst $name]]}]
    }
    set cells [expr {[dict get $counts buffer] + [dict get $counts logic] + [dict get $counts hold]}]
    list $group $label $way [llength $found] [object_name $target] $reach $cells \
        [dict get $counts buffer] [dict get $counts logic] [dict get $counts hold] $hold_area $cone_holds $cone_area
}

# Measure the ports
set rows {}
set skipped 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[skipped_pin $name]} { incr skipped; continue }
    set direction [string tolower [$bterm getIoType]]
    set way [expr {$direction eq "input" ? "forward" : "backward"}]
    set row [measure [port_group $name $direction] $name $bterm [$bterm getNet] $way]
    if {![llength $row]} { error "port $name meets no register, macro or port" }
    lappend rows $row
}
puts "ports: [llength $rows] measured, $skipped clock and scan ports left out"

# Measure the tile pins at the top
# A tile output is traced forward to the strip or the next tile, and an input back to the strip, unless
# another tile drives it, which the chain rows cover already.
set tile_name [expr {[info exists tile_master] ? $tile_master : ""}]
set unconnected {}
set tile_rows 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_name} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        if {[skipped_pin $pin] || $pin eq "clk"} continue
        set label [object_name $iterm]
        if {$net eq "NULL"} { lappend unconnected $label; continue }
        if {[$iterm isOutputSignal]} {
            lassign [trace_forward $net] ends
            if {![llength $ends]} { lappend unconnected $label; continue }
            set to_tiles [llength [lsearch -all -regexp [lmap end $ends { object_name [lindex $end 0] }] {^u_tile[0-9]+/}]]
            if {[string match result_* $pin]} {
                set group "tile result"
            } elseif {$to_tiles == [llength $ends]} {
                set group "tile chain"
            } else {
                set group "tile chain to strip"
            }
            lappend rows [measure $group $label $iterm $net forward]
            incr tile_rows
        } else {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $tile_name} continue
            set group [expr {[string match chain_in_* $pin] ? "tile chain from strip" : "tile inputs"}]
            lappend rows [measure $group $label $iterm $net backward]
            incr tile_rows
        }
    }
}
if {$tile_rows} { puts "tile pins: $tile_rows measured" }
if {[llength $unconnected]} {
    puts "tile pins with no load at this level: [llength $unconnected], first [lindex $unconnected 0]"
}

# Write one row a pin
set tag $level.[string map {/ _} $stage_name]
set rows_file $report_dir/port_reach.$tag.tsv
set fh [open $rows_file w]
puts $fh [join {group pin trace found farthest distance_um cells buffers logic hold_buffers hold_area_um2
    cone_hold_buffers cone_hold_area_um2} \t]
foreach row $rows {
    lassign $row group label way count target reach cells buffers logic holds hold_area cone_holds cone_area
    puts $fh [join [list $group $label $way $count $target [format %.2f $reach] $cells $buffers $logic $holds \
        [format %.3f $hold_area] $cone_holds [format %.3f $cone_area]] \t]
}
close $fh

# Summarize each group
set order {chain_in chain_out result setup quad attr reg "other inputs" "other outputs" "tile result" "tile chain"
           "tile chain from strip" "tile chain to strip" "tile inputs"}
set table_file $report_dir/port_reach.$tag.txt
set lines {}
lappend lines "port reach of $level at $stage ($db_file)"
lappend lines "clocks from $::env(FLOW_SDC)"
lappend lines "The path of an input runs to the farthest register of its fan-out, and that of an output from the farthest"
lappend lines "register of its fan-in. Buffers leave out hold buffers, and logic counts every other cell, inverters included."
lappend lines "The cone holds every hold buffer between the pin and its first registers."
lappend lines [format "%-22s %5s %8s %8s %6s %5s %6s %6s %6s %10s %6s %10s" group pins "dist" "dist" cells cells \
    "buf" "logic" "hold" "hold um2" "cone" "cone um2"]
lappend lines [format "%-22s %5s %8s %8s %6s %5s %6s %6s %6s %10s %6s %10s" "" "" "mean um" "max um" mean max \
    mean mean path path hold hold]
foreach group $order {
    set members [lsearch -all -inline -exact -index 0 $rows $group]
    if {![llength $members]} continue
    set count [llength $members]
    set reaches [lmap row $members { lindex $row 5 }]
    set cells [lmap row $members { lindex $row 6 }]
    set sum [dict create buffer 0 logic 0 hold 0 hold_area 0.0 cone 0 cone_area 0.0]
    foreach row $members {
        lassign [lrange $row 7 12] buffers logic holds hold_area cone cone_area
        dict incr sum buffer $buffers
        dict incr sum logic $logic
        dict incr sum hold $holds
        dict set sum hold_area [expr {[dict get $sum hold_area] + $hold_area}]
        dict incr sum cone $cone
        dict set sum cone_area [expr {[dict get $sum cone_area] + $cone_area}]
    }
    lappend lines [format "%-22s %5d %8.1f %8.1f %6.2f %5d %6.2f %6.2f %6d %10.3f %6d %10.3f" $group $count \
        [expr {[tcl::mathop::+ {*}$reaches] / $count}] [tcl::mathfunc::max {*}$reaches] \
        [expr {double([tcl::mathop::+ {*}$cells]) / $count}] [tcl::mathfunc::max {*}$cells] \
        [expr {double([dict get $sum buffer]) / $count}] [expr {double([dict get $sum logic]) / $count}] \
        [dict get $sum hold] [dict get $sum hold_area] [dict get $sum cone] [dict get $sum cone_area]]
}
foreach row $rows {
    if {[lindex $row 0] ni $order} { error "row of [lindex $row 1] in group [lindex $row 0], which the table lacks" }
}

set fh [open $table_file w]
puts $fh [join $lines \n]
close $fh
puts [join $lines \n]
puts "wrote $table_file and $rows_file"
