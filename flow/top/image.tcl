source flow/common.tcl
set reports $build/reports

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(LEVEL_MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach entry $::env(LEVEL_BLOCKS) {
  read_lef [lindex [split [lindex [split $entry =] 1] :] 0]
}
read_def $build/3_3_place.def

# LAYOUT
# Cells, macros and pins, without the straps above M4.
set hidden {}
foreach layer {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.5 {*}$hidden -display_option {{Nets/Signal} false} \
  $reports/top_place.png

# CONGESTION MAP
# The layout tool's routing state does not reach this viewer, so the map comes
# from a global route of the same placement here. The clock and scan enable
# nets have no tree yet and are left out, as in congestion.tcl.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion -skip_large_fanout_nets $unbuffered_fanout
save_image -resolution 0.5 {*}$hidden -display_option {{Nets/Signal} false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $reports/top_congestion.png
