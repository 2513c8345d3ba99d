# M1 rails under every row, M5 straps across them and M6 straps on top, which
# are the lane's supply pins for the top's grid. The rails have an M2 copy that
# takes the vias up to M5: a via stack from M1 alone puts V1 cuts too close
# corner to corner (V1.S.3).
define_pdn_grid -name lane -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
