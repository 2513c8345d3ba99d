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
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 4.0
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

# SRAMS
# The SRAMs block M1 to M4 only, so the strip's M5 straps cross them and take
# their M4 supply pins.
define_pdn_grid -name sram -macro \
  -cells {fakeram_256x128 fakeram7_256x34 fakeregfile_128x64} -orient {R0 MY} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# Over the SRAMs M6 is the only horizontal layer left to signals, and the
# PLB column is where every net between the two halves of the strip crosses.
# The macro grid therefore replaces the strip's M6 straps there by one pair
# every four strap pitches.
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch [expr {4 * 5.4}] -offset 10.0
add_pdn_connect -grid sram -layers {M5 M6}

# The die's M7 straps lie at one offset for the whole die, and a macro 8.4 to
# 8.9 um wide can fall between two straps of one rail, so that the macro
# grid's M6 straps of that rail meet no M7. Each macro therefore carries M7
# straps of its own at the die's pitch, from 1.0 um inside its edge, so that
# every macro holds both rails, and joins them to the die's M8 straps.
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

# LANES
# The lanes' supply pins are M6 straps, taken by the die's M7 straps.
define_pdn_grid -name lane -macro -cells smu_lane -orient {R0 MY} \
  -halo {0 0 0 0}
add_pdn_connect -grid lane -layers [list $lane_supply_layer M7] -cut_pitch 0.078
