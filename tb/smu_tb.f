rtl/smu_pkg.sv
rtl/smu_cfg.sv
rtl/smu_clkgen.sv
rtl/smu_clock_gate.sv
rtl/smu_clock_mux.sv
rtl/smu_divided_clock.sv
rtl/smu_host_rx.sv
rtl/smu_host_tx.sv
rtl/smu_lane.sv
rtl/smu_lane_cam.sv
rtl/smu_lane_gearbox.sv
rtl/smu_lane_ingress.sv
rtl/smu_lane_link.sv
rtl/smu_lane_merge.sv
rtl/smu_lane_rsp.sv
rtl/smu_lane_staging.sv
rtl/smu_mask_table.sv
rtl/smu_plb.sv
rtl/smu_plb_directory.sv
rtl/smu_reset_sync.sv
rtl/smu_sram_mask.sv
rtl/smu_sram_plb_check.sv
rtl/smu_sram_plb_data.sv
rtl/smu_top.sv
rtl/smu_xbar.sv
rtl/smu_xbar_fifo.sv
rtl/smu_xbar_skid.sv
rtl/smu_xbar_stage.sv
tb/models/fakeram7_256x34.sv
tb/models/fakeram_256x128.sv
tb/models/fakeregfile_128x64.sv
tb/models/kit_cells.sv
model/smu_ref_pkg.sv
tb/smu_tb_pkg.sv
tb/smu_tb_if.sv
tb/smu_test_pkg.sv
tb/smu_phase_check.sv
tb/smu_host_model.sv
tb/smu_media_model.sv
tb/smu_tb.sv
