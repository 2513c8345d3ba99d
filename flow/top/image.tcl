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
foreach block [flow_blocks] {
  read_lef [lindex $block 1]
}
read_def $build/3_3_place.def

# LAYOUT
# Macros, pins and the placement density of the top's cells, without metal.
# The congestion map comes from congestion_map.py, since this viewer never
# sees the layout tool's global route.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.5 {*}$hidden -display_option {{Heat Maps/Placement Density} true} \
  $reports/top_place.png
