# the ECO layout without its signal wires, as the die alone, so that scripts/eco_overlay.py can mark the
# patch's cells by their places in the DEF
source flow/settings.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
read_def $build/13_finish.def

set die [[ord::get_db_block] getDieArea]
set area [list [dbu [$die xMin]] [dbu [$die yMin]] [dbu [$die xMax]] [dbu [$die yMax]]]
save_image -area $area -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} -resolution 0.12 $build/reports/eco_full.png
