# Top pins

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc port_names {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

proc spread {names layer edge from to} {
    global die_width
    set pitch [expr {($to - $from) / [llength $names]}]
    set at [expr {$from + $pitch / 2}]
    foreach name $names {
        if {$edge eq "south"} {
            set track [expr {0.012 + round(($at - 0.012) / 0.048) * 0.048}]
            place_pin -pin_name $name -layer $layer -location [list $track 0] -force_to_die_boundary
        } else {
            set track [expr {0.012 + round(($at - 0.012) / 0.048) * 0.048}]
            place_pin -pin_name $name -layer $layer -location [list 0 $track] -force_to_die_boundary
        }
        set at [expr {$at + $pitch}]
    }
}

# Setup write port west, its data west to east in word order
set setup {}
foreach pattern {setup_valid setup_ready setup_slot* setup_row* setup_data*} { lappend setup {*}[port_names $pattern] }
lassign [dict get $south_pin_spans setup] from to
spread $setup $south_pin_layer south [expr {$from * $die_width}] [expr {$to * $die_width}]

# Quad port in the middle, clock and reset at its centre
set quad {}
foreach pattern {quad_valid quad_ready quad_x0* quad_y0* quad_cov0* quad_x1* quad_y1* quad_cov1* quad_slot*} {
    lappend quad {*}[port_names $pattern]
}
set half [expr {[llength $quad] / 2}]
set quad [concat [lrange $quad 0 [expr {$half - 1}]] clk rst_n [lrange $quad $half end]]
lassign [dict get $south_pin_spans quad] from to
spread $quad $south_pin_layer south [expr {$from * $die_width}] [expr {$to * $die_width}]

# Attribute port east, lanes west to east as the tiles stand
set attr {}
foreach pattern {attr_valid attr_ready attr_mask* attr_slot* attr_comp* attr_last attr_data*} { lappend attr {*}[port_names $pattern] }
lassign [dict get $south_pin_spans attr] from to
spread $attr $south_pin_layer south [expr {$from * $die_width}] [expr {$to * $die_width}]

# Register port, its clock and reset, and scan on the west edge of the strip
set west {}
foreach pattern {cfg_clk cfg_rst_n reg_req reg_write reg_ack reg_addr* reg_wdata* reg_rdata* scan_en scan_in* scan_out*} {
    lappend west {*}[port_names $pattern]
}
spread $west $west_pin_layer west 2.0 [expr {$strip_height - 2.0}]
