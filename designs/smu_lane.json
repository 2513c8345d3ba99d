{
 "top": "smu_lane",
 "files": [
  "rtl/smu_pkg.sv",
  "rtl/smu_reset_sync.sv",
  "rtl/smu_lane.sv",
  "rtl/smu_lane_cam.sv",
  "rtl/smu_lane_gearbox.sv",
  "rtl/smu_lane_ingress.sv",
  "rtl/smu_lane_link.sv",
  "rtl/smu_lane_merge.sv",
  "rtl/smu_lane_rsp.sv",
  "rtl/smu_lane_staging.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "clk_media",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_media_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "smu_tb",
  "files": [
   "rtl/smu_cfg.sv",
   "rtl/smu_clkgen.sv",
   "rtl/smu_clock_gate.sv",
   "rtl/smu_clock_mux.sv",
   "rtl/smu_divided_clock.sv",
   "rtl/smu_host_rx.sv",
   "rtl/smu_host_tx.sv",
   "rtl/smu_mask_table.sv",
   "rtl/smu_plb.sv",
   "rtl/smu_plb_directory.sv",
   "rtl/smu_sram_mask.sv",
   "rtl/smu_sram_plb_check.sv",
   "rtl/smu_sram_plb_data.sv",
   "rtl/smu_top.sv",
   "rtl/smu_xbar.sv",
   "rtl/smu_xbar_fifo.sv",
   "rtl/smu_xbar_skid.sv",
   "rtl/smu_xbar_stage.sv",
   "tb/models/fakeram_256x128.sv",
   "tb/models/fakeram7_256x34.sv",
   "tb/models/fakeregfile_128x64.sv",
   "model/smu_ref_pkg.sv",
   "tb/smu_tb_pkg.sv",
   "tb/smu_tb_if.sv",
   "tb/smu_test_pkg.sv",
   "tb/smu_phase_check.sv",
   "tb/smu_host_model.sv",
   "tb/smu_media_model.sv",
   "tb/smu_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_lane0",
  "plusargs": [
   "+test=workload",
   "+test=strided",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=directed",
   "+test=reset_core",
   "+test=reset_media",
   "+test=reset_host",
   "+test=reset_block",
   "+test=reset_cross",
   "+test=errors",
   "+test=limits"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/smu_ref_pkg.sv",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/lane/config.mk",
  "sdc": [
   "constraints/smu_lane_func.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}