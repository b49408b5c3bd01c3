# SRAM placement

proc instances_of {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

proc place_macro_at {inst x y orient} {
    global dbu site_width row_height core_margin
    set x [snap $x $site_width]
    set y [expr {$core_margin + [snap_down [expr {$y - $core_margin}] $row_height]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

set sram_top [expr {$tile_y - $sram_band}]

# Coefficient SRAMs under tiles 0 and 1, mirrored so that their pins face east to the setup and feed logic
set coef [instances_of $block $coef_ram_master]
set coef_master [$db findMaster $coef_ram_master]
set coef_width [expr {[$coef_master getWidth] / double($dbu)}]
set coef_height [expr {[$coef_master getHeight] / double($dbu)}]
set span_left [expr {[[[lindex $tiles 0] getBBox] xMin] / double($dbu)}]
set span_right [expr {[[[lindex $tiles 1] getBBox] xMax] / double($dbu)}]
set pitch [expr {($span_right - $span_left) / [llength $coef]}]
set index 0
foreach inst $coef {
    place_macro_at $inst [expr {$span_left + $index * $pitch + $sram_gap}] [expr {$sram_top - $coef_height}] MY
    incr index
}

# Output SRAMs under the last tiles, each at the side of its tile that the settings give
set out [instances_of $block $out_ram_master]
set out_master [$db findMaster $out_ram_master]
set out_width [expr {[$out_master getWidth] / double($dbu)}]
set out_height [expr {[$out_master getHeight] / double($dbu)}]
set index 0
foreach inst $out orient $out_ram_orient align $out_ram_align {
    set tile [lindex $tiles [expr {[llength $tiles] - [llength $out] + $index}]]
    if {$align eq "east"} {
        set x [expr {[[$tile getBBox] xMax] / double($dbu) - $out_width - $sram_gap}]
    } else {
        set x [expr {[[$tile getBBox] xMin] / double($dbu) + $sram_gap}]
    }
    place_macro_at $inst $x [expr {$sram_top - $out_height}] $orient
    puts [format "%s %s at x %.3f, pins %s" [$inst getName] $orient $x [expr {$orient eq "MY" ? "east" : "west"}]]
    incr index
}
puts "placed [llength $coef] coefficient and [llength $out] output SRAMs"
