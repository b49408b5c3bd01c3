# Floorplan

source [file dirname [info script]]/common.tcl

read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $top_module
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.054
set row_height 0.27

proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

# Sum the standard cells as they will be after the scan swap
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge size vt]} {
        set master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cell_count
}
puts [format "scan netlist: %d cells, %.1f um2" $cell_count $cell_area]

if {$level_kind eq "tile"} {
    # Size the core for the target utilization after placement growth, taps included
    set placed_area [expr {$cell_area * (1.0 + $placement_growth)}]
    set tap [$db findMaster $tap_cell]
    set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]
    set core_area [expr {$placed_area / $target_utilization}]
    set core_width [expr {sqrt($core_area / $height_over_width)}]
    set rows [expr {$core_width * $height_over_width / $row_height}]
    set taps [expr {$rows * (ceil($core_width / $tap_distance) + 2)}]
    set core_area [expr {($placed_area + $taps * $tap_area) / $target_utilization}]
    set core_width [snap [expr {sqrt($core_area / $height_over_width)}] [expr {$site_width * 10}]]
    set core_height [snap [expr {$core_width * $height_over_width}] [expr {$row_height * 2}]]
    set die_width [expr {$core_width + 2 * $core_margin}]
    set die_height [expr {$core_height + 2 * $core_margin}]
    initialize_floorplan -site asap7sc7p5t \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
    puts [format "tile outline: %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
} else {
    # Derive the die from the tile row and the strip
    set tile [$db findMaster $tile_master]
    set tile_width [expr {[$tile getWidth] / double($dbu)}]
    set tile_height [expr {[$tile getHeight] / double($dbu)}]
    lassign $die_margin margin_west margin_other
    set die_width [snap [expr {$margin_west + $tile_count * $tile_width + ($tile_count - 1) * $channel + $margin_other}] $site_width]
    set die_height [snap [expr {2 * $margin_other + $strip_height + $strip_gap + $tile_height}] $row_height]
    set core_right [snap_down [expr {$die_width - $core_margin}] $site_width]
    set core_top [snap_down [expr {$die_height - $core_margin}] $row_height]
    initialize_floorplan -site asap7sc7p5t \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $core_margin $core_margin $core_right $core_top]
    puts [format "top outline: %.3f x %.3f um from tiles of %.3f x %.3f um" $die_width $die_height $tile_width $tile_height]

    # Place the tiles in one row along the north edge
    set tile_y [snap_down [expr {$die_height - $margin_other - $tile_height}] $row_height]
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tile_master} { lappend tiles [list [$inst getName] $inst] }
    }
    set tiles [lmap pair [lsort -dictionary -index 0 $tiles] { lindex $pair 1 }]
    set index 0
    source $platform/openRoad/make_tracks.tcl
    foreach inst $tiles {
        set x [snap [expr {$margin_west + $index * ($tile_width + $channel)}] $site_width]
        place_macro -macro_name [$inst getName] -location [list $x $tile_y] -orientation R0
        $inst setPlacementStatus FIRM
        incr index
    }
    set tile_y [expr {[[[lindex $tiles 0] getBBox] yMin] / double($dbu)}]

    # Keep cells out of the tile row and its channels: no rows there, and a blockage for global placement
    set band [expr {round(($tile_y - $macro_halo) * $dbu)}]
    foreach row [$block getRows] {
        if {[[$row getBBox] yMax] > $band} { odb::dbRow_destroy $row }
    }
    odb::dbBlockage_create $block 0 $band [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]

    # Place the SRAMs in the strip below their tiles
    source [file dirname [info script]]/macros_$top_module.tcl
}

# Tracks and pins
if {$level_kind ne "top"} { source $platform/openRoad/make_tracks.tcl }
source [file dirname [info script]]/pins_$top_module.tcl

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x [expr {$level_kind eq "top" ? $macro_halo : 0}] -halo_width_y [expr {$level_kind eq "top" ? $macro_halo : 0}]

save_stage 1_floorplan
