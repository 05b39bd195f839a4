# Routed layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [list asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a \
        fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64] {
    read_lef $platform/lef/$lef.lef
}
read_def $::env(PICTURE_DEF)

# Draw the macros and the signal routing, without the cells and the supply mesh
gui::set_display_controls "Layers/*" visible false
foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.4 $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
