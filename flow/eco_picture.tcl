# Picture of the cells that a change added

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Frame the new cells with a margin
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set boxes {}
foreach inst [$block getInsts] {
    if {[string match $::env(PICTURE_CELLS) [$inst getName]]} { lappend boxes [$inst getBBox] }
}
if {![llength $boxes]} { error "no cell matches $::env(PICTURE_CELLS)" }
set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
set margin [expr {5.0 * $dbu}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
    { expr {$value / double($dbu)} }]

# Show the whole die instead where the cells are spread over it
if {[info exists ::env(PICTURE_DIE)] && $::env(PICTURE_DIE)} {
    set die [$block getDieArea]
    set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
}
puts "[llength $boxes] cells in [format {%.1f %.1f %.1f %.1f} {*}$area] um"

# Show the cells without wires, fill and pins, and highlight the new ones
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
select -type Inst -name $::env(PICTURE_CELLS) -highlight 0
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_OUT)
puts "wrote $::env(PICTURE_OUT)"
