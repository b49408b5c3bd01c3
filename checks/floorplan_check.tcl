# Floorplan and scan check

set level $::env(FLOW_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(FLOW_RESULTS)/6_place.def"}]
source [file dirname [info script]]/../flow/settings/$level.tcl

set failures 0
proc fail {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}
proc pass {text} { puts "ok: $text" }

# Read the placed layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
if {[info exists ::env(FLOW_MACRO_LEFS)]} {
    foreach lef $::env(FLOW_MACRO_LEFS) { read_lef $lef }
}
read_def $def
set block [ord::get_db_block]
if {[$block getName] ne $top_module} { fail "design is [$block getName], not $top_module" }
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "checking $def as $level ($top_module)"

# Sum cells, taps and macros over the core
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[$master isBlock]} { lappend macros $inst }
    if {![$inst isPlaced]} {
        fail "[$inst getName] is not placed"
        break
    }
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {$cell_area / $core_area}]
puts [format "utilization %.1f%% of the rows, %.1f um2" [expr {100 * $utilization}] $core_area]

# Hold the tile to its utilization target
if {[info exists target_utilization]} {
    if {abs($utilization - $target_utilization) > 0.03} {
        fail [format "utilization %.1f%% is more than 3 points from %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
    } else {
        pass "utilization"
    }
}

# Find the side of each pin
proc pin_side {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
proc pin_layer {bterm} {
    [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName
}
proc pin_y {bterm} { [[lindex [$bterm getBPins] 0] getBBox] yMin }
proc pin_x {bterm} { [[lindex [$bterm getBPins] 0] getBBox] xMin }

set wrong 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
        fail "pin $name is not placed"
        incr wrong
        continue
    }
    set side [pin_side $bterm]
    if {$level_kind eq "tile"} {
        if {[string match chain_in_* $name]} {
            set expected west
            set partner [$block findBTerm [string map {chain_in_ chain_out_} $name]]
            if {$partner eq "NULL" || [pin_y $partner] != [pin_y $bterm] || [pin_layer $partner] ne [pin_layer $bterm]} {
                fail "$name and its chain_out partner differ in height or layer"
                incr wrong
            }
        } elseif {[string match chain_out_* $name]} {
            set expected east
        } else {
            set expected south
        }
    } else {
        if {[regexp {^(reg_|cfg_|scan_)} $name]} { set expected west } else { set expected south }
    }
    if {$side ne $expected} {
        fail "pin $name is on the $side edge, not $expected"
        incr wrong
    }
}

# Hold the top's south groups to their spans, west to east in the order setup, quad, attr
if {$level_kind eq "top"} {
    set width [expr {double([$die dx])}]
    set previous_high 0.0
    foreach group {setup quad attr} {
        lassign [dict get $south_pin_spans $group] low high
        if {$low < $previous_high} { fail "the $group span begins west of the span before it"; incr wrong }
        set previous_high $high
        foreach bterm [$block getBTerms] {
            if {![string match ${group}_* [$bterm getName]] || [llength [$bterm getBPins]] == 0} continue
            set at [expr {[pin_x $bterm] / $width}]
            if {$at < $low - 0.005 || $at > $high + 0.005} {
                fail "pin [$bterm getName] lies outside the $group span of the south edge"
                incr wrong
                break
            }
        }
    }
}
if {!$wrong} { pass "pin sides" }

# Hold the top to the outline that its settings give
if {$level_kind eq "top"} {
    set tile [[ord::get_db] findMaster $tile_master]
    lassign $die_margin margin_west margin_other
    set width [expr {$margin_west + $tile_count * [$tile getWidth] / $dbu + ($tile_count - 1) * $channel + $margin_other}]
    set height [expr {2 * $margin_other + $strip_height + $strip_gap + [$tile getHeight] / $dbu}]
    set die_width [expr {[$die dx] / $dbu}]
    set die_height [expr {[$die dy] / $dbu}]
    puts [format "outline %.3f x %.3f um, %.0f um2, from settings %.3f x %.3f um" $die_width $die_height \
        [expr {$die_width * $die_height}] $width $height]
    if {abs($die_width - $width) > 0.06 || abs($die_height - $height) > 0.28} {
        fail [format "outline %.3f x %.3f um differs from the settings' %.3f x %.3f um" $die_width $die_height $width $height]
    } elseif {[info exists die_area_limit] && $die_width * $die_height > $die_area_limit} {
        fail [format "die area %.0f um2 exceeds %.0f um2" [expr {$die_width * $die_height}] $die_area_limit]
    } else {
        pass "outline"
    }
}

# Hold the tiles to one row along the north edge, R0, with narrow channels
if {$level_kind eq "top"} {
    set tiles [lsort -integer -index 0 [lmap inst $macros {
        if {[[$inst getMaster] getName] ne $tile_master} continue
        list [[$inst getBBox] xMin] $inst
    }]]
    if {[llength $tiles] != $tile_count} { fail "[llength $tiles] tiles, not $tile_count" }
    set previous ""
    set bad 0
    foreach item $tiles {
        set inst [lindex $item 1]
        set box [$inst getBBox]
        if {[$inst getOrient] ne "R0"} { fail "[$inst getName] is [$inst getOrient], not R0"; incr bad }
        if {([$die yMax] - [$box yMax]) / $dbu > 10.0} { fail "[$inst getName] is not at the north edge"; incr bad }
        if {$previous ne ""} {
            set gap [expr {([$box xMin] - [$previous xMax]) / $dbu}]
            if {$gap > 8.0 || $gap < 0 || abs($gap - $channel) > 0.1} {
                fail [format "channel of %.2f um west of %s, settings give %.2f" $gap [$inst getName] $channel]
                incr bad
            }
            if {[$box yMin] != [$previous yMin]} { fail "[$inst getName] is out of the row"; incr bad }
        }
        set previous $box
    }
    if {!$bad} { pass "tile row" }

    # Keep standard cells out of the tile row and its channels
    if {[llength $tiles]} {
        set band [[lindex $tiles 0 1] getBBox]
        set intruders 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            if {[[$inst getBBox] yMax] > [$band yMin]} { incr intruders }
        }
        if {$intruders} { fail "$intruders cells in the tile row or its channels" } else { pass "keep-outs" }
    }

    # Hold the SRAMs to their orientation and to the strip, below the band under the tiles
    set bad 0
    set rams {}
    set outs {}
    foreach inst $macros {
        set name [[$inst getMaster] getName]
        if {$name eq $coef_ram_master} {
            lappend rams [list $inst MY]
        } elseif {$name eq $out_ram_master} {
            lappend outs [list [$inst getName] $inst]
        }
    }
    foreach pair [lsort -dictionary -index 0 $outs] orient $out_ram_orient {
        lappend rams [list [lindex $pair 1] $orient]
    }
    foreach pair $rams {
        lassign $pair inst orient
        if {[$inst getOrient] ne $orient} { fail "[$inst getName] is [$inst getOrient], not $orient"; incr bad }
        if {[llength $tiles] && ([$band yMin] - [[$inst getBBox] yMax]) / $dbu < $sram_band - 0.3} {
            fail [format "%s reaches within %.2f um of the tile row" [$inst getName] [expr {([$band yMin] - [[$inst getBBox] yMax]) / $dbu}]]
            incr bad
        }
    }
    if {[llength $rams] != 8} { fail "[llength $rams] SRAMs, not 8"; incr bad }
    if {!$bad} { pass "SRAM orientation and band" }
}

# Follow each chain from scan_in to scan_out, through repair buffers
proc next_stage {net} {
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set master [[$iterm getInst] getMaster]
        if {$pin eq "SI" || ([$master isBlock] && [string match scan_in* $pin])} { return $iterm }
        if {[regexp {^(BUF|INV|HB)} [$master getName]]} { lappend buffers $iterm }
    }
    foreach iterm $buffers {
        foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                set found [next_stage [$out getNet]]
                if {$found ne ""} { return $found }
            }
        }
    }
    return ""
}
proc reaches {net bterm} {
    if {[$bterm getNet] eq $net} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} continue
        foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches [$out getNet] $bterm]} { return 1 }
        }
    }
    return 0
}
proc follow_chain {block index} {
    set start [$block findBTerm "scan_in\[$index\]"]
    set stop [$block findBTerm "scan_out\[$index\]"]
    if {$start eq "NULL" || $stop eq "NULL" || [$start getNet] eq "NULL"} { return -1 }
    set net [$start getNet]
    set length 0
    while {![reaches $net $stop]} {
        set next [next_stage $net]
        if {$next eq "" || $length > 100000} { return -1 }
        set inst [$next getInst]
        if {[[$inst getMaster] isBlock]} {
            set net [[$inst findITerm [string map {scan_in scan_out} [[$next getMTerm] getName]]] getNet]
        } else {
            set net [[$inst findITerm QN] getNet]
        }
        if {$net eq "NULL"} { return -1 }
        incr length
    }
    return $length
}
# Expect the tiles' chains at the top ahead of the level's own
set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} { lappend chains $index }
}
set chains [lsort -integer $chains]
set expected [expr {[llength $scan_clocks] + ($level_kind eq "top" ? 2 * $tile_count : 0)}]
set bad 0
if {[llength $chains] != $expected} { fail "[llength $chains] scan_in ports, expected $expected"; incr bad }
foreach index $chains {
    set length [follow_chain $block $index]
    if {$length <= 0} { fail "chain $index is missing or broken"; incr bad } else { puts "chain $index: $length elements" }
}
if {!$bad} { pass "scan chains" }

# Hold supply pins and signal pins to the routing layers
set top_signal [lindex [split $signal_layers -] 1]
set top_number [string range $top_signal 1 end]
set bad 0
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} continue
    set layer [pin_layer $bterm]
    set type [[$bterm getNet] getSigType]
    if {$type in {POWER GROUND}} {
        if {[info exists supply_pin_layer] && $layer ne $supply_pin_layer} { fail "supply pin [$bterm getName] on $layer"; incr bad }
    } elseif {[string range $layer 1 end] > $top_number} {
        fail "pin [$bterm getName] on $layer, above $top_signal"
        incr bad
    }
}
if {!$bad} { pass "routing layers" }

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: passed"
