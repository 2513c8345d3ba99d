source flow/common.tcl
flow_load $::env(FINAL_FROM) {SS FF}

# LAYOUT
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/6_final.v
write_abstract_lef -bloat_occupied_layers $build/6_final.lef

# GDS
# The cells' layouts are copied from the kit's GDS of each Vt and the
# hardened blocks' from their own. The kit's SRAMs are abstracts with no
# layout, so they stay empty.
set cell_gds {}
foreach vt {R L SL} {
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach block [flow_blocks] {
  lappend cell_gds [file rootname [lindex $block 1]].gds
}
flow_hook final_gds
