# STRIP AND DIE GRID
# Rails follow the top's rows. M5 and M6 straps cover the strip and the bands
# and stop at the lanes, which carry their own. M7, M8 and M9 run over the
# whole die. The M9 straps lie under the bump columns, VDD and VSS alternating
# every half bump pitch.
define_pdn_grid -name top -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
# M8 carries no signals, so its straps stand one of each rail every 5.4 um,
# 1.1 um apart, the least that the kit allows between straps this wide. A
# macro's M7 straps then run at most 2.7 um to the nearest M8 strap of their
# rail (the plan, Power grid).
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0
set m9_width 1.6
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$bump_pitch / 2 - $m9_width}] \
  -pitch $bump_pitch -offset [expr {$bump_pitch / 2 - $m9_width / 2}]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Vias above M6 get a wider cut pitch than pdngen's default, which breaks the
# kit's cut spacing between M6 and M7 and the wire rules between M8 and M9.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PLB SRAMS
# The SRAMs block M1 to M4 only. Each takes its M4 supply pins with M5 straps
# of its own, 0.312 um wide and one pair every 2.7 um, since the strip's
# 0.12 um straps every 5.4 um held most of the drop (the plan, Power
# grid). Over the PLB column M6 is the only horizontal layer left to
# signals, and every net between the two halves of the strip crosses there,
# so the macro grid's M6 straps stay at one pair every four strap pitches.
# Each macro carries M7 straps of its own from 1.0 um inside its edge, since
# a macro 8.4 to 8.9 um wide can fall between two of the die's straps of one
# rail. A check SRAM takes its current through two M6 crossings of each
# rail, so it carries two M7 straps of each rail.
foreach {grid cells m7_pitch} {data fakeram_256x128 10.8 check fakeram7_256x34 5.4} {
  define_pdn_grid -name $grid -macro -cells $cells -orient {R0 MY} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_stripe -grid $grid -layer M5 -width 0.312 -spacing 0.072 -pitch 2.7 -offset 0.6
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch [expr {4 * 5.4}] -offset 10.0
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2 - 0.544}] \
    -pitch $m7_pitch -offset 1.0
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8}
}

# MASK-TABLE BANKS
# A bank stands above its lane, where no column bus crosses, so its M6
# straps keep the strip's pitch and every M5 strap meets its rail's M6 every
# 5.4 um. Two M7 straps of each rail cross a bank, so that no M6 strap runs
# more than 2.7 um to its rail's M7.
define_pdn_grid -name bank -macro -cells {fakeregfile_128x64} -orient {R0 MY} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid bank -layer M5 -width 0.312 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid bank -layers {M5 M6}
add_pdn_stripe -grid bank -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 0.5
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid bank -layers {M7 M8}

# LANES
# The lanes' supply pins are M6 straps, taken by the die's M7 straps.
define_pdn_grid -name lane -macro -cells smu_lane -orient {R0 MY} \
  -halo {0 0 0 0}
add_pdn_connect -grid lane -layers [list $lane_supply_layer M7] -cut_pitch 0.078
