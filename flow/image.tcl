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
foreach entry $::env(LEVEL_BLOCKS) {
  regexp {^[^=]+=([^:]+):} $entry -> lef
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# PICTURE
# Before routing: cells, rails and pins, since the straps above M4 would cover
# the placement. After routing: the signal wires, without the supply nets.
if {$::env(IMAGE_STAGE) eq "route"} {
  set options {{{Nets/Power} false} {{Nets/Ground} false}}
} else {
  set options {{{Nets/Signal} false} {{Nets/Clock} false} {{Layers/M5} false} {{Layers/M6} false}
    {{Layers/V4} false} {{Layers/V5} false}}
}
set words {}
foreach option $options {
  lappend words -display_option $option
}
# IMAGE_RESOLUTION (um a pixel) gives a smaller picture, for the README.
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.1}]
save_image -resolution $resolution {*}$words $build/reports/$::env(IMAGE_STAGE).png
