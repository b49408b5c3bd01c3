# Tile pins

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc port_names {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

# Pair each chain input with its output at the same height, west and east
set chain_in [port_names chain_in_*]
set pitch [expr {($die_height - 4.0) / [llength $chain_in]}]
set y [expr {2.0 + $pitch / 2}]
foreach name $chain_in {
    set partner [string map {chain_in_ chain_out_} $name]
    set track [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer $chain_pin_layer -location [list 0 $track] -force_to_die_boundary
    place_pin -pin_name $partner -layer $chain_pin_layer -location [list $die_width $track] -force_to_die_boundary
    set y [expr {$y + $pitch}]
}

# Spread the rest over the middle of the south edge
set south {}
foreach pattern {scan_en scan_in* scan_out* tile_index* rst_n clk result_valid result_kill result_data*} {
    lappend south {*}[port_names $pattern]
}
set span [expr {$die_width / 2}]
set pitch [expr {$span / [llength $south]}]
set x [expr {($die_width - $span) / 2 + $pitch / 2}]
foreach name $south {
    set track [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer $south_pin_layer -location [list $track 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
}
