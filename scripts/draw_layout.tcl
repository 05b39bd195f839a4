# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [list asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a \
        fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64] {
    read_lef $platform/lef/$lef.lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros and pins, and the power mesh faintly
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M8" visible true
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.25 $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
