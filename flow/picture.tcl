set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(CFR_BUILD)] ? $::env(CFR_BUILD) : "build/flow"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram7_2048x39 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} { read_lef $platform/lef/$macro.lef }
read_def $build/8_place.def

# cells and macros only: the supply mesh would hide them
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} { lappend options -display_option [list "Layers/$layer" false] }
save_image {*}$options -display_option {Nets/Power false} -display_option {Nets/Ground false} -width 1200 $build/reports/place.png
