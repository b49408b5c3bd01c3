# Picture of a routed layout

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Show cells, signal wires and the grid, without fill and pin labels
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_OUT)
puts "wrote $::env(PICTURE_OUT)"
