{
 "top": "cinclodes_tsdf",
 "files": [
  "rtl/tsdf_pkg.sv",
  "rtl/cinclodes_tsdf.sv",
  "rtl/tsdf_apb_regs.sv",
  "rtl/tsdf_axis_slice.sv",
  "rtl/tsdf_clock_gate.sv",
  "rtl/tsdf_depth_in.sv",
  "rtl/tsdf_dispatch.sv",
  "rtl/tsdf_dispatch_probe.sv",
  "rtl/tsdf_dispatch_track.sv",
  "rtl/tsdf_fp32_convert.sv",
  "rtl/tsdf_frame_ctrl.sv",
  "rtl/tsdf_lane.sv",
  "rtl/tsdf_lane_schedule.sv",
  "rtl/tsdf_lane_stepper.sv",
  "rtl/tsdf_lane_ztest.sv",
  "rtl/tsdf_merge.sv",
  "rtl/tsdf_origin.sv",
  "rtl/tsdf_project.sv",
  "rtl/tsdf_sram_2048x39.sv",
  "rtl/tsdf_sram_256x64.sv",
  "rtl/tsdf_sync.sv",
  "rtl/tsdf_transform.sv",
  "rtl/tsdf_transform_divider.sv",
  "rtl/tsdf_transform_multiplier.sv",
  "rtl/tsdf_update.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.7407,
   "target_ns": 0.7407
  },
  {
   "port": "pclk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "cinclodes_tsdf_tb",
  "files": [
   "tb/tsdf_tb_stream_check.sv",
   "tb/tsdf_tb_fabric.sv",
   "tb/cinclodes_tsdf_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=hash",
   "+test=repeat",
   "+test=stale",
   "+test=walls",
   "+test=geometry",
   "+test=stalls",
   "+test=core_reset",
   "+test=core_reset +stalls +seed=1",
   "+test=apb_reset",
   "+test=commit",
   "+test=idle_reset"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/tsdf_volume.c",
 "macros": [
  "fakeram_256x64",
  "fakeram7_2048x39"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_lane_brick_cycles",
  "claimed": 512
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}