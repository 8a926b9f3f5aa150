set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(CFR_BUILD)] ? $::env(CFR_BUILD) : "build/flow"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram7_2048x39 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} { read_lef $platform/lef/$macro.lef }
read_def $build/8_place.def

# the supply mesh would hide the cells, which show only below a pixel of about a row
save_image -display_option {Nets/Power false} -display_option {Nets/Ground false} -resolution 0.12 $build/reports/place_full.png
