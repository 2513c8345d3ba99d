set build $::env(BUILD)
set platform $::env(PLATFORM)

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(LEVEL_MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach block $::env(LEVEL_BLOCKS) {
  read_lef build/$block/6_final.lef
}
read_def $::env(IMAGE_DEF)

# PICTURE
# Cells, rails and pins: the straps above M4 would cover the placement.
save_image -resolution 0.1 \
  -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} false} \
  -display_option {{Layers/M5} false} \
  -display_option {{Layers/M6} false} \
  -display_option {{Layers/V4} false} \
  -display_option {{Layers/V5} false} \
  $build/reports/$::env(IMAGE_STAGE).png
