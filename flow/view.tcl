# Picture of the placed layout

set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(FLOW_RESULTS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
foreach lef $::env(FLOW_MACRO_LEFS) { read_lef $lef }
read_def $results/6_place.def

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
save_image -resolution 0.1 $results/6_place.png
puts "wrote $results/6_place.png"
