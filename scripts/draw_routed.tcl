# Routed layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [list asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a \
        fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64] {
    read_lef $platform/lef/$lef.lef
}
read_def $::env(PICTURE_DEF)

# Draw the whole die at 0.8 um a pixel, which keeps the file under 300 KB
save_image -resolution 0.8 $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
