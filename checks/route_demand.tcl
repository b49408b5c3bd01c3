# Routing demand

source [file dirname [info script]]/../flow/common.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "9_global_route"}]
set report_mode [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : "global"}]
set report_dir $::env(REPORT_DIR)
set given_cuts [expr {[info exists ::env(REPORT_CUTS)] ? $::env(REPORT_CUTS) : ""}]

# Check the settings
if {$report_mode ni {route global routed}} { error "REPORT_MODE is $report_mode, not route, global or routed" }
foreach x $given_cuts {
    if {![string is double -strict $x]} { error "REPORT_CUTS holds '$x', which is no number" }
}
foreach setting {tile_master coef_ram_master out_ram_master signal_layers} {
    if {![info exists $setting]} { error "flow/settings/$level.tcl sets no $setting" }
}
set db_file $results/$stage.odb
if {![file exists $db_file]} { error "no database $db_file" }
file mkdir $report_dir

# Read the stage
# A new global route needs the timing of both corners, because the router orders nets by slack as it does
# in the flow.
puts "routing demand: $level at $stage, mode $report_mode"
if {$report_mode eq "route"} {
    set ::clock_tree_built 1
    open_stage $stage $hold_corners
} else {
    read_db $db_file
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# Collect the routing layers
lassign [split $signal_layers -] low_name high_name
foreach name [list $low_name $high_name] {
    if {[$tech findLayer $name] eq "NULL"} { error "signal layer $name of $signal_layers is not in the technology" }
}
set low_level [[$tech findLayer $low_name] getRoutingLevel]
set high_level [[$tech findLayer $high_name] getRoutingLevel]
set layer_names {}
set horizontal_names {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set level_index [$layer getRoutingLevel]
    if {$level_index < $low_level || $level_index > $high_level} continue
    set name [$layer getName]
    lappend layer_names $name
    set layer_of($name) $layer
    set direction($name) [string tolower [$layer getDirection]]
    if {$direction($name) eq "horizontal"} {
        lappend horizontal_names $name
    } elseif {$direction($name) ne "vertical"} {
        error "layer $name has direction [$layer getDirection]"
    }
}

# Find the tiles and SRAMs
proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [[$inst getBBox] xMin] $inst] }
    }
    lmap item [lsort -integer -index 0 $found] { lindex $item 1 }
}

set tiles [instances_of $tile_master]
set coef_rams [instances_of $coef_ram_master]
set out_rams [instances_of $out_ram_master]
foreach {kind master list} [list tile $tile_master $tiles "coefficient SRAM" $coef_ram_master $coef_rams \
                                "output SRAM" $out_ram_master $out_rams] {
    if {![llength $list]} { error "no $kind ($master) in $db_file" }
}
proc bounds {insts} {
    set boxes [lmap inst $insts { $inst getBBox }]
    list [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] \
         [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
}
lassign [bounds $tiles] tiles_x0 tile_y0 tiles_x1 -
lassign [bounds [concat $coef_rams $out_rams]] - - - gap_y0

# Find the strip from the rows below the tile row
set strip_y0 ""
set strip_y1 ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $tile_y0} continue
    if {$strip_y0 eq "" || [$box yMin] < $strip_y0} { set strip_y0 [$box yMin] }
    if {$strip_y1 eq "" || [$box yMax] > $strip_y1} { set strip_y1 [$box yMax] }
    if {![info exists strip_x0] || [$box xMin] < $strip_x0} { set strip_x0 [$box xMin] }
    if {![info exists strip_x1] || [$box xMax] > $strip_x1} { set strip_x1 [$box xMax] }
}
if {$strip_y0 eq ""} { error "no rows below the tile row in $db_file" }
if {$gap_y0 >= $tile_y0} { error "the SRAMs reach into the tile row" }

# Span each SRAM group by the tiles above it
proc tile_span {rams} {
    lassign [bounds $rams] x0 - x1 -
    set over {}
    foreach tile $::tiles {
        set box [$tile getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1} { lappend over $tile }
    }
    if {![llength $over]} { return [list $x0 $x1] }
    lassign [bounds $over] span_x0 - span_x1 -
    list [expr {min($span_x0, $x0)}] [expr {max($span_x1, $x1)}]
}
set spans [lsort -integer -index 1 [list [list coefficient {*}[tile_span $coef_rams]] [list output {*}[tile_span $out_rams]]]]
if {[lindex $spans 0 2] > [lindex $spans 1 1]} { error "the coefficient and output SRAM spans overlap" }

# Find each output bank's pin face
proc pin_face {inst} {
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        set sum [expr {$sum + $x}]
        incr count
    }
    if {!$count} { error "[$inst getName] has no signal pin shapes" }
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    expr {$sum / $count < $middle ? "west" : "east"}
}
set bank_index 0
foreach inst $out_rams {
    set face [pin_face $inst]
    set box [$inst getBBox]
    lappend banks [list "bank $bank_index" $inst $face [expr {$face eq "west" ? [$box xMin] : [$box xMax]}]]
    incr bank_index
}

proc um {value} { format %.3f [expr {double($value) / $::dbu}] }
puts "die [um [$die xMax]] x [um [$die yMax]] um, strip [um $strip_y0] to [um $strip_y1] um, SRAM tops [um $gap_y0] um,\
 tile row from [um $tile_y0] um"
puts "tiles [llength $tiles], coefficient SRAMs [llength $coef_rams], output SRAMs [llength $out_rams]"

# Route the stage as the flow does
set route_log ""
if {$report_mode eq "route"} {
    if {[info exists block_cover_layer]} {
        set cover [$tech findLayer $block_cover_layer]
        set covered {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] eq $cover} { lappend covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
        foreach inst $tiles {
            set box [$inst getBBox]
            if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $covered} continue
            odb::dbObstruction_create $block $cover [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $routing_adjustment
    set_dont_use $dont_use
    tee -variable route_log [list global_route -congestion_report_file $report_dir/congestion.rpt -verbose]
}

# Check that the stage holds what the mode reads
set grid [$block getGCellGrid]
set guided 0
set wired 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]]} { incr guided }
    if {[$net getWire] ne "NULL"} { incr wired }
}
if {$grid eq "NULL" || !$guided} { error "$db_file holds no global route: no gcell grid or no guides" }
if {$report_mode eq "routed" && !$wired} { error "$db_file holds no routed wires" }
puts "nets with guides $guided, with routed wires $wired"

# Index the gcells
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set column_count [llength $grid_x]
set row_count [llength $grid_y]
set edge_x [concat $grid_x [$die xMax]]
set edge_y [concat $grid_y [$die yMax]]
proc column_of {x} { lsearch -bisect -integer $::grid_x $x }
proc row_of {y} { lsearch -bisect -integer $::grid_y $y }
proc column_middle {i} { expr {([lindex $::edge_x $i] + [lindex $::edge_x $i+1]) / 2} }
proc row_middle {j} { expr {([lindex $::edge_y $j] + [lindex $::edge_y $j+1]) / 2} }

# Price each net in tracks
# A net with a wider rule is charged every track whose default wire would sit too close to it, which the
# router's own demand figures match.
proc track_cost {net layer} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} { return 1 }
    set key "[$rule getName],[$layer getName]"
    if {![info exists ::rule_cost($key)]} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
            set ::rule_cost($key) 1
        } else {
            set reach [expr {[$layer_rule getWidth] / 2.0 + [$layer_rule getSpacing] + [$layer getWidth] / 2.0}]
            set ::rule_cost($key) [expr {2 * int(ceil($reach / [$layer getPitch])) - 1}]
        }
    }
    return $::rule_cost($key)
}

# Merge overlapping intervals
proc merge_intervals {intervals} {
    set merged {}
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval start end
        if {[llength $merged] && $start <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $end)}]
        } else {
            lappend merged [list $start $end]
        }
    }
    return $merged
}

# Keep one span a net for each track that it crosses on
proc net_spans {pieces_name} {
    upvar $pieces_name pieces
    set spans {}
    foreach key [array names pieces] {
        lassign [split $key ,] name place
        foreach piece [merge_intervals $pieces($key)] { lappend spans [list $name $place {*}$piece] }
    }
    return $spans
}

# Add up the guides of each gcell edge
# The router keeps the usage of each edge in the gcell west or south of it, and its usage includes what
# blockages and the layer adjustment take. Subtracting the guides' own usage leaves that share.
puts "reading guides"
array set guide_use {}
set spans_all {}
foreach net [$block getNets] {
    array unset pieces
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        set name [$layer getName]
        if {![info exists direction($name)]} continue
        set box [$guide getBox]
        if {$direction($name) eq "horizontal"} {
            set first [column_of [$box xMin]]
            set last [column_of [expr {[$box xMax] - 1}]]
            if {$last <= $first} continue
            set j [row_of [$box yCenter]]
            set cost [track_cost $net $layer]
            for {set i $first} {$i < $last} {incr i} { incr guide_use($name,$i,$j) $cost }
            lappend pieces($name,[$box yCenter]) [list [column_middle $first] [column_middle $last]]
        } else {
            set first [row_of [$box yMin]]
            set last [row_of [expr {[$box yMax] - 1}]]
            if {$last <= $first} continue
            set i [column_of [$box xCenter]]
            set cost [track_cost $net $layer]
            for {set j $first} {$j < $last} {incr j} { incr guide_use($name,$i,$j) $cost }
        }
    }
    if {$report_mode ne "routed"} { lappend spans_all {*}[net_spans pieces] }
}

# Add up the routed wires of each gcell edge
# Overlapping shapes of one net on one track are merged first, so a net counts once at every crossing.
# Jogs against a layer's direction are left out, as the router's edges have none.
array set wire_use {}
if {$report_mode eq "routed"} {
    puts "reading routed wires"
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        array unset pieces
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} continue
            set layer [$shape getTechLayer]
            set name [$layer getName]
            if {![info exists direction($name)]} continue
            set x0 [$shape xMin]
            set y0 [$shape yMin]
            set x1 [$shape xMax]
            set y1 [$shape yMax]
            if {$direction($name) eq "horizontal"} {
                if {$x1 - $x0 <= $y1 - $y0} continue
                set half [expr {($y1 - $y0) / 2}]
                lappend pieces($name,[expr {($y0 + $y1) / 2}]) [list [expr {$x0 + $half}] [expr {$x1 - $half}]]
            } else {
                if {$y1 - $y0 <= $x1 - $x0} continue
                set half [expr {($x1 - $x0) / 2}]
                lappend pieces($name,[expr {($x0 + $x1) / 2}]) [list [expr {$y0 + $half}] [expr {$y1 - $half}]]
            }
        }
        set net_spans {}
        foreach key [array names pieces] {
            lassign [split $key ,] name place
            set cost [track_cost $net $layer_of($name)]
            foreach piece [merge_intervals $pieces($key)] {
                lassign $piece start end
                if {$direction($name) eq "horizontal"} {
                    set first [column_of $start]
                    set last [column_of $end]
                    if {$end == [lindex $grid_x $last]} { incr last -1 }
                    set j [row_of $place]
                    for {set i $first} {$i < $last} {incr i} { incr wire_use($name,$i,$j) $cost }
                    lappend net_spans [list $name $place $start $end]
                } else {
                    set first [row_of $start]
                    set last [row_of $end]
                    if {$end == [lindex $grid_y $last]} { incr last -1 }
                    set i [column_of $place]
                    for {set j $first} {$j < $last} {incr j} { incr wire_use($name,$i,$j) $cost }
                }
            }
        }
        lappend spans_all {*}$net_spans
    }
}

# Sort the gcell columns and rows into regions
# Regions go by each gcell's middle.
set strip_cuts [list $tiles_x0]
set strip_names {}
foreach span $spans {
    lassign $span kind x0 x1
    if {$x0 > [lindex $strip_cuts end]} {
        lappend strip_names [expr {[llength $strip_names] ? "strip middle" : "strip west"}]
        lappend strip_cuts $x0
    }
    if {$kind eq "output"} {
        set places [list $x0]
        set names {}
        set index 0
        foreach bank $banks {
            set box [[lindex $bank 1] getBBox]
            lappend names [expr {$index == 0 ? "west of banks" : "between banks"}] "over [lindex $bank 0]"
            lappend places [$box xMin] [$box xMax]
            incr index
        }
        lappend names "east of banks"
        lappend places $x1
        foreach name $names start [lrange $places 0 end-1] end [lrange $places 1 end] {
            if {$end <= $start} continue
            lappend strip_names "output span, $name"
            lappend strip_cuts $end
        }
    } else {
        lappend strip_names "coefficient span"
        lappend strip_cuts $x1
    }
}
if {$tiles_x1 > [lindex $strip_cuts end]} {
    lappend strip_names "strip east"
    lappend strip_cuts $tiles_x1
}
proc strip_name {x} {
    foreach name $::strip_names start [lrange $::strip_cuts 0 end-1] end [lrange $::strip_cuts 1 end] {
        if {$x >= $start && $x < $end} { return $name }
    }
    return ""
}
proc tile_place {x} {
    foreach tile $::tiles {
        set box [$tile getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax]} { return tile }
    }
    return channel
}

for {set i 0} {$i < $column_count} {incr i} {
    set x [column_middle $i]
    if {$x < $tiles_x0} {
        set column_kind($i) west
    } elseif {$x >= $tiles_x1} {
        set column_kind($i) east
    } else {
        set column_kind($i) [tile_place $x]
        set column_strip($i) [strip_name $x]
        if {$column_strip($i) eq ""} { error "gcell column $i at [um $x] um falls in no part of the strip" }
    }
}
for {set j 0} {$j < $row_count} {incr j} {
    set y [row_middle $j]
    set row_kind($j) [expr {$y < $gap_y0 ? "strip" : ($y < $tile_y0 ? "gap" : "tiles")}]
}
proc region_of {i j} {
    set column $::column_kind($i)
    set row $::row_kind($j)
    if {$column in {west east}} {
        return "$column column, [expr {$row eq "tiles" ? "tile row" : "strip"}]"
    }
    switch $row {
        strip { return $::column_strip($i) }
        gap { return "gap band" }
        default { return [expr {$column eq "tile" ? "over tiles" : "channels"}] }
    }
}
set region_order [list "west column, strip" "west column, tile row" {*}$strip_names "gap band" channels "over tiles" \
                      "east column, strip" "east column, tile row"]

# Measure every gcell
# The last column has no edge to its east, nor the top row one to its north, so neither counts.
puts "measuring [expr {$column_count * $row_count}] gcells on [llength $layer_names] layers"
array set stat {}
set short_base 0
set csv_lines [list x_um,y_um,layer,capacity,usage]
for {set i 0} {$i < $column_count} {incr i} {
    for {set j 0} {$j < $row_count} {incr j} {
        set region [region_of $i $j]
        set x_um [um [lindex $grid_x $i]]
        set y_um [um [lindex $grid_y $j]]
        foreach name $layer_names {
            if {$direction($name) eq "horizontal" ? $i == $column_count - 1 : $j == $row_count - 1} continue
            set layer $layer_of($name)
            set guides [expr {[info exists guide_use($name,$i,$j)] ? $guide_use($name,$i,$j) : 0}]
            set base [expr {int([$grid getUsage $layer $i $j]) - $guides}]
            if {$base < 0} {
                incr short_base
                set base 0
            }
            set capacity [expr {int([$grid getCapacity $layer $i $j]) - $base}]
            if {$report_mode eq "routed"} {
                set usage [expr {[info exists wire_use($name,$i,$j)] ? $wire_use($name,$i,$j) : 0}]
            } else {
                set usage $guides
            }
            if {!$capacity && !$usage} continue
            set over [expr {max(0, $usage - $capacity)}]
            foreach key [list $region,$name total,$name] {
                incr stat($key,capacity) $capacity
                incr stat($key,usage) $usage
                if {$over} {
                    incr stat($key,over) $over
                    incr stat($key,over_gcells)
                }
            }
            lappend csv_lines "$x_um,$y_um,$name,$capacity,$usage"
        }
    }
}
if {$short_base && $report_mode ne "routed"} {
    error "guides use more than the gcell grid holds in $short_base gcells: the grid and guides are from different routes"
}
proc stat {key} { expr {[info exists ::stat($key)] ? $::stat($key) : 0} }

# Check against the router's own table
set table_lines {}
if {$report_mode eq "route"} {
    set in_table 0
    foreach line [split $route_log \n] {
        if {[string match "*Final congestion report*" $line]} { set in_table 1; continue }
        if {!$in_table} continue
        if {[regexp {^(\S+)\s+(\d+)\s+(\d+)\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)$} $line -> name resource demand \
                 total_over]} {
            if {$name eq "Total"} break
            if {$name ni $layer_names} continue
            set mine [list [stat total,$name,capacity] [stat total,$name,usage] [stat total,$name,over]]
            if {$mine ne [list $resource $demand $total_over]} {
                error "$name: the router's table gives resource, demand and overflow $resource $demand $total_over,\
                       the gcells $mine"
            }
            lappend table_lines $name
        } elseif {[regexp {^(Layer|-+)\s} $line] || [regexp {^-+$} $line]} {
            continue
        } else {
            error "unparsed line in the router's table: $line"
        }
    }
    if {[llength $table_lines] != [llength $layer_names]} {
        error "the router's table has [llength $table_lines] of the [llength $layer_names] signal layers"
    }
    set over_edges 0
    set over_tracks 0
    set overflow [tcl::mathop::+ 0 {*}[lmap name $layer_names { stat total,$name,over }]]
    if {![regexp {(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $route_log -> over_edges over_tracks]
        && $overflow} {
        error "no overflow line in the router's log"
    }
    if {$over_tracks != $overflow} { error "the router's log gives $over_tracks tracks of overflow, the gcells $overflow" }
    puts "the gcells match the router's table on [join $table_lines {, }]"
}

# Collect what blocks each horizontal layer
# Macro obstructions and pins, block obstructions and special wires all count; a track is blocked where a
# default wire on it would come within the layer's spacing of such a shape.
proc add_blocker {name x0 y0 x1 y1} {
    if {[info exists ::direction($name)] && $::direction($name) eq "horizontal"} {
        lappend ::blockers($name) [list $x0 $x1 $y0 $y1]
    }
}
foreach name $horizontal_names { set blockers($name) {} }
set rect [odb::Rect]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set transform [$inst getTransform]
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] { lappend shapes {*}[$mpin getGeometry] }
    }
    foreach shape $shapes {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL"} continue
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $rect
        add_blocker [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    add_blocker [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                foreach shape [$sbox getViaBoxes] {
                    add_blocker [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }
            } else {
                add_blocker [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
            }
        }
    }
}

# List the tracks between the strip's bottom and the tile row
foreach name $horizontal_names {
    set tracks($name) {}
    foreach track_grid [$block getTrackGrids] {
        if {[[$track_grid getTechLayer] getName] ne $name} continue
        foreach y [$track_grid getGridY] {
            if {$y >= $strip_y0 && $y < $tile_y0} { lappend tracks($name) $y }
        }
    }
    set tracks($name) [lsort -integer -unique $tracks($name)]
    if {![llength $tracks($name)]} { error "no $name tracks between the strip and the tile row" }
    set layer $layer_of($name)
    set reach($name) [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
}

# Count free tracks in a window of y
proc free_tracks {name low high intervals} {
    set list $::tracks($name)
    set first [expr {[lsearch -bisect -integer $list [expr {$low - 1}]] + 1}]
    set last [lsearch -bisect -integer $list [expr {$high - 1}]]
    set free [expr {$last - $first + 1}]
    if {$free <= 0} { return 0 }
    set reach $::reach($name)
    foreach interval [merge_intervals [lmap item $intervals {
        list [expr {[lindex $item 0] - $reach}] [expr {[lindex $item 1] + $reach}]
    }]] {
        lassign $interval start end
        set start [expr {max($start, $low - 1)}]
        set end [expr {min($end, $high)}]
        if {$end <= $start} continue
        set blocked_first [expr {[lsearch -bisect -integer $list $start] + 1}]
        set blocked_last [lsearch -bisect -integer $list [expr {$end - 1}]]
        if {$blocked_last >= $blocked_first} { incr free [expr {-($blocked_last - $blocked_first + 1)}] }
    }
    return $free
}

# Scan the strip for its densest cut
# Cuts lie on gcell boundaries, where a guide's crossing is certain: a guide only tells which gcell its
# net enters, not where in it the net ends.
set scan_xs {}
foreach x [lrange $grid_x 1 end] {
    if {$x > $strip_x0 && $x < $strip_x1} { lappend scan_xs $x }
}
set scan_count [llength $scan_xs]
proc scan_x {k} { lindex $::scan_xs $k }
proc scan_range {start end} {
    list [expr {[lsearch -bisect -integer $::scan_xs $start] + 1}] [lsearch -bisect -integer $::scan_xs [expr {$end - 1}]]
}
proc nearest_boundary {x} {
    set k [lsearch -bisect -integer $::grid_x $x]
    set below [lindex $::grid_x [expr {max($k, 0)}]]
    set above [lindex $::edge_x [expr {$k + 1}]]
    expr {$x - $below <= $above - $x ? $below : $above}
}
puts "scanning $scan_count cuts on gcell boundaries"
foreach name $horizontal_names {
    for {set k 0} {$k < $scan_count} {incr k} { set scan_blockers($name,$k) {} }
    foreach blocker $blockers($name) {
        lassign $blocker x0 x1 y0 y1
        lassign [scan_range [expr {$x0 - 1}] [expr {$x1 + 1}]] first last
        for {set k $first} {$k <= $last} {incr k} { lappend scan_blockers($name,$k) [list $y0 $y1] }
    }
    set demand_steps($name) [lrepeat [expr {$scan_count + 1}] 0]
}
foreach span $spans_all {
    lassign $span name y x0 x1
    if {![info exists tracks($name)] || $y < $strip_y0 || $y >= $tile_y0} continue
    lassign [scan_range $x0 $x1] first last
    if {$last < $first} continue
    lset demand_steps($name) $first [expr {[lindex $demand_steps($name) $first] + 1}]
    lset demand_steps($name) $last+1 [expr {[lindex $demand_steps($name) $last+1] - 1}]
}
set scan_lines [list [join [list x_um {*}[concat {*}[lmap name $horizontal_names { list ${name}_supply ${name}_demand }]] \
                          supply demand ratio] \t]]
foreach name [concat $horizontal_names all] {
    set running($name) 0
    set densest($name) {}
}
proc keep_densest {name k free used} {
    set ratio [expr {$free ? double($used) / $free : 0.0}]
    if {![llength $::densest($name)] || $ratio > [lindex $::densest($name) 1]} {
        set ::densest($name) [list [scan_x $k] $ratio]
    }
    return $ratio
}
for {set k 0} {$k < $scan_count} {incr k} {
    set fields [list [um [scan_x $k]]]
    set supply 0
    set demand 0
    foreach name $horizontal_names {
        incr running($name) [lindex $demand_steps($name) $k]
        set free [free_tracks $name $strip_y0 $tile_y0 $scan_blockers($name,$k)]
        lappend fields $free $running($name)
        keep_densest $name $k $free $running($name)
        incr supply $free
        incr demand $running($name)
    }
    set ratio [keep_densest all $k $supply $demand]
    lappend fields $supply $demand [format %.3f $ratio]
    lappend scan_lines [join $fields \t]
}

# Measure one cut, whole and by band where it crosses an SRAM
proc measure_cut {x} {
    global horizontal_names strip_y0 tile_y0
    set crossed {}
    foreach inst [concat $::coef_rams $::out_rams] {
        set box [$inst getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax]} { lappend crossed $inst }
    }
    set bands [list all $strip_y0 $tile_y0]
    if {[llength $crossed]} {
        lassign [bounds $crossed] - ram_y0 - ram_y1
        lappend bands below $strip_y0 $ram_y0 over $ram_y0 $ram_y1 above $ram_y1 $tile_y0
    }
    foreach name $horizontal_names {
        set intervals($name) {}
        foreach blocker $::blockers($name) {
            lassign $blocker x0 x1 y0 y1
            if {$x >= $x0 && $x <= $x1} { lappend intervals($name) [list $y0 $y1] }
        }
        set ys($name) {}
    }
    foreach span $::spans_all {
        lassign $span name y x0 x1
        if {[info exists ys($name)] && $x > $x0 && $x < $x1} { lappend ys($name) $y }
    }
    set rows {}
    foreach {band low high} $bands {
        set row [list $band]
        foreach name $horizontal_names {
            set demand 0
            foreach y $ys($name) { if {$y >= $low && $y < $high} { incr demand } }
            lappend row [free_tracks $name $low $high $intervals($name)] $demand
        }
        lappend rows $row
    }
    list [lmap inst $crossed { $inst getName }] $rows
}

# Choose the cuts to report
set cuts [list [list "densest" [lindex $densest(all) 0]]]
foreach name $horizontal_names { lappend cuts [list "densest on $name" [lindex $densest($name) 0]] }
if {[llength $given_cuts]} {
    foreach x $given_cuts {
        set x [expr {round($x * $dbu)}]
        if {$x <= $strip_x0 || $x >= $strip_x1} { error "cut at [um $x] um is outside the strip" }
        lappend cuts [list "at [um $x]" [nearest_boundary $x]]
    }
} else {
    foreach bank $banks {
        lassign $bank label inst face face_x
        set box [$inst getBBox]
        set face_column [lsearch -bisect -integer $grid_x [expr {$face_x - ($face eq "west" ? 1 : 0)}]]
        set outside [lindex $edge_x [expr {$face eq "west" ? $face_column : $face_column + 1}]]
        set inside [lindex $edge_x [expr {$face eq "west" ? $face_column + 1 : $face_column}]]
        lappend cuts [list "$label middle" [nearest_boundary [expr {([$box xMin] + [$box xMax]) / 2}]]]
        lappend cuts [list "$label $face face, outside" $outside]
        lappend cuts [list "$label $face face, inside" $inside]
    }
    set index 0
    foreach inst $coef_rams {
        set box [$inst getBBox]
        lappend cuts [list "coefficient SRAM $index middle" [nearest_boundary [expr {([$box xMin] + [$box xMax]) / 2}]]]
        incr index
    }
}

# Write the gcells and the outlines
set fh [open $report_dir/route_gcells.csv.gz w]
fconfigure $fh -translation binary
puts -nonewline $fh [zlib gzip [encoding convertto utf-8 [join $csv_lines \n]\n]]
close $fh
set outline_lines [list kind,name,x0_um,y0_um,x1_um,y1_um]
proc outline {kind name x0 y0 x1 y1} {
    lappend ::outline_lines [join [list $kind $name [um $x0] [um $y0] [um $x1] [um $y1]] ,]
}
outline die $level [$die xMin] [$die yMin] [$die xMax] [$die yMax]
outline band strip $strip_x0 $strip_y0 $strip_x1 $strip_y1
outline band "gap band" $tiles_x0 $gap_y0 $tiles_x1 $tile_y0
set index 0
foreach inst $tiles {
    set box [$inst getBBox]
    outline tile "tile $index" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr index
}
set index 0
foreach inst $coef_rams {
    set box [$inst getBBox]
    outline sram "C$index" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr index
}
foreach bank $banks {
    set box [[lindex $bank 1] getBBox]
    outline sram "[lindex $bank 0] ([lindex $bank 2])" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach cut [lrange $cuts 0 0] {
    outline cut [lindex $cut 0] [lindex $cut 1] $strip_y0 [lindex $cut 1] $tile_y0
}
set fh [open $report_dir/route_outlines.csv w]
puts $fh [join $outline_lines \n]
close $fh

# Write the regions
proc percent {part whole} {
    if {!$whole} { return - }
    format %.2f%% [expr {100.0 * $part / $whole}]
}
set region_lines [list [join {region layer capacity demand usage overflow_tracks overflow_gcells} \t]]
foreach region [concat $region_order total] {
    foreach name $layer_names {
        set key $region,$name
        lappend region_lines [join [list $region $name [stat $key,capacity] [stat $key,usage] \
            [percent [stat $key,usage] [stat $key,capacity]] [stat $key,over] [stat $key,over_gcells]] \t]
    }
}
set fh [open $report_dir/route_regions.tsv w]
puts $fh [join $region_lines \n]
close $fh
set fh [open $report_dir/route_scan.tsv w]
puts $fh [join $scan_lines \n]
close $fh

# Write the summary
set source [dict get {
    route "global_route run here with the flow's settings, and the gcell grid and guides that it leaves"
    global "the gcell grid and guides that the stage keeps from its global route"
    routed "the routed wires, against the capacity of the gcell grid and guides that the stage keeps"
} $report_mode]
set lines {}
lappend lines "Routing demand of $level at $stage ($db_file), mode $report_mode"
lappend lines "Figures from $source. Capacity is the grid's, less the part of its usage that the guides leave\
unexplained (blockages and the layer adjustment)."
if {$report_mode eq "routed"} {
    lappend lines "Demand is that of the routed wires. The router's capacity holds back $routing_adjustment of each layer,\
so wires can exceed it without a short, and overflow here counts the tracks above that capacity."
} else {
    lappend lines "Demand is the guides' usage, in which a clock net with a wider rule takes every track that the rule blocks."
}
lappend lines "Die [um [$die xMax]] x [um [$die yMax]] um. Strip [um $strip_y0] to [um $strip_y1] um, SRAM tops at [um $gap_y0] um,\
tile row from [um $tile_y0] um."
foreach span $spans {
    lappend lines "[string totitle [lindex $span 0]] span [um [lindex $span 1]] to [um [lindex $span 2]] um."
}
foreach bank $banks {
    lassign $bank label inst face face_x
    set box [$inst getBBox]
    lappend lines "Output $label [string map {\\ ""} [$inst getName]] ([$inst getOrient]) [um [$box xMin]] to [um [$box xMax]] um, pins on its\
$face face at [um $face_x] um."
}
if {$report_mode eq "routed" && $short_base} {
    lappend lines "In $short_base gcells of one layer the guides use more than the grid holds, so the two disagree there,\
and those gcells count with their whole capacity."
}
lappend lines ""
lappend lines "Per layer (capacity and demand in tracks x gcells, as the router counts them)"
lappend lines [format "%-6s %10s %10s %8s %9s %7s" layer capacity demand usage overflow gcells]
set total_capacity 0
set total_usage 0
set total_over 0
set total_over_gcells 0
foreach name $layer_names {
    set key total,$name
    lappend lines [format "%-6s %10d %10d %8s %9d %7d" $name [stat $key,capacity] [stat $key,usage] \
        [percent [stat $key,usage] [stat $key,capacity]] [stat $key,over] [stat $key,over_gcells]]
    incr total_capacity [stat $key,capacity]
    incr total_usage [stat $key,usage]
    incr total_over [stat $key,over]
    incr total_over_gcells [stat $key,over_gcells]
}
lappend lines [format "%-6s %10d %10d %8s %9d %7d" total $total_capacity $total_usage \
    [percent $total_usage $total_capacity] $total_over $total_over_gcells]
if {$report_mode eq "route"} {
    lappend lines "The router's log gives $over_tracks tracks of overflow on $over_edges gcell edges, and its final congestion\
table agrees on every layer."
}

lappend lines ""
lappend lines "Usage by region and layer (overflow in tracks after a +)"
set header [format "%-32s %9s %9s %7s %5s" region capacity demand usage over]
foreach name $layer_names { append header [format " %10s" $name] }
lappend lines $header
foreach region $region_order {
    set capacity 0
    set usage 0
    set over 0
    set cells {}
    foreach name $layer_names {
        set key $region,$name
        incr capacity [stat $key,capacity]
        incr usage [stat $key,usage]
        incr over [stat $key,over]
        set cell [percent [stat $key,usage] [stat $key,capacity]]
        if {[stat $key,over]} { append cell "+[stat $key,over]" }
        lappend cells [format %10s $cell]
    }
    if {!$capacity && !$usage} continue
    lappend lines "[format "%-32s %9d %9d %7s %5d" $region $capacity $usage [percent $usage $capacity] $over] [join $cells]"
}

lappend lines ""
lappend lines "Free tracks (supply) and crossing nets (demand) at cuts from [um $strip_y0] to [um $tile_y0] um"
set header [format "%-30s %8s %-6s" cut "x um" band]
foreach name $horizontal_names { append header [format " %11s" "$name s/d"] }
append header [format " %11s %6s" "all s/d" "d/s"]
lappend lines $header
set cut_lines [list [join [list cut x_um band {*}[concat {*}[lmap name $horizontal_names { list ${name}_supply ${name}_demand }]] \
                         supply demand ratio srams] \t]]
foreach cut $cuts {
    lassign $cut label x
    lassign [measure_cut $x] crossed rows
    foreach row $rows {
        set band [lindex $row 0]
        if {$band eq "all"} {
            set text [format "%-30s %8s %-6s" $label [um $x] $band]
        } else {
            set text [format "%-30s %8s %-6s" "" "" $band]
        }
        set supply 0
        set demand 0
        foreach {free used} [lrange $row 1 end] {
            append text [format " %11s" $free/$used]
            incr supply $free
            incr demand $used
        }
        set ratio [if {$supply} { format %.2f [expr {double($demand) / $supply}] } else { list - }]
        append text [format " %11s %6s" $supply/$demand $ratio]
        lappend lines $text
        lappend cut_lines [join [list $label [um $x] {*}$row $supply $demand $ratio [join $crossed " "]] \t]
    }
}
lappend lines "Supply counts each track of the layer that no SRAM or tile obstruction and no supply wire of that layer\
blocks at x."
lappend lines "Demand counts each net whose [expr {$report_mode eq "routed" ? "wires" : "guides"}] cross x on the layer, once\
for every track that it crosses on. A clock net with a wider rule counts once."

set fh [open $report_dir/route_cuts.tsv w]
puts $fh [join $cut_lines \n]
close $fh
set fh [open $report_dir/route_demand.txt w]
puts $fh [join $lines \n]
close $fh
puts [join $lines \n]
puts "wrote route_demand.txt, route_regions.tsv, route_cuts.tsv, route_scan.tsv, route_gcells.csv.gz and\
route_outlines.csv[expr {$report_mode eq "route" ? " with the router's congestion.rpt" : ""}] in $report_dir"
