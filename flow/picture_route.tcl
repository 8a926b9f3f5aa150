source flow/settings.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
read_def $build/12_eco.def

# signal wires over the cells, the supply mesh left out
save_image -display_option {Nets/Power false} -display_option {Nets/Ground false} -resolution 0.12 $build/reports/route_full.png
