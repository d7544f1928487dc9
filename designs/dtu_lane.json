{
 "top": "dtu_lane",
 "files": [
  "rtl/common/dtu_pkg.sv",
  "rtl/common/dtu_bank_table_pkg.sv",
  "rtl/lane/dtu_lane_pkg.sv",
  "rtl/common/dtu_clock_gate.sv",
  "rtl/common/dtu_shell_bank.sv",
  "rtl/common/dtu_ray_state_bank.sv",
  "rtl/common/dtu_stack_ram.sv",
  "rtl/lane/dtu_lane_load.sv",
  "rtl/lane/dtu_lane_schedule.sv",
  "rtl/lane/dtu_lane_walk.sv",
  "rtl/lane/dtu_lane_tag_pipe.sv",
  "rtl/lane/dtu_lane_box_build.sv",
  "rtl/lane/dtu_lane_box_tester.sv",
  "rtl/lane/dtu_lane_slab.sv",
  "rtl/lane/dtu_lane_sort.sv",
  "rtl/lane/dtu_lane_commit.sv",
  "rtl/lane/dtu_lane_fifo.sv",
  "rtl/lane/dtu_lane_output.sv",
  "rtl/lane/dtu_lane.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "dtu_tb",
  "files": [
   "rtl/top/dtu_top_pkg.sv",
   "rtl/common/dtu_sync2.sv",
   "rtl/common/dtu_ray_buffer_ram.sv",
   "rtl/common/dtu_tri_queue_ram.sv",
   "rtl/top/dtu_xform_add.sv",
   "rtl/top/dtu_xform_compress.sv",
   "rtl/top/dtu_xform_recode.sv",
   "rtl/top/dtu_xform_multiply.sv",
   "rtl/top/dtu_xform_fixed.sv",
   "rtl/top/dtu_xform_interval.sv",
   "rtl/top/dtu_ray_transform.sv",
   "rtl/top/dtu_ray_ingest.sv",
   "rtl/top/dtu_tri_ingest.sv",
   "rtl/top/dtu_completion_table.sv",
   "rtl/top/dtu_shell_channel.sv",
   "rtl/top/dtu_dispatch_link.sv",
   "rtl/top/dtu_lane_clock.sv",
   "rtl/top/dtu_dispatcher.sv",
   "rtl/top/dtu_cand_merge.sv",
   "rtl/top/dtu_top.sv",
   "tb/dtu_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_lane0",
  "plusargs": [
   "+test=normal",
   "+test=backpressure",
   "+test=limits",
   "+test=config",
   "+test=cull",
   "+test=override",
   "+test=reset",
   "+test=zero +then=corner +burst",
   "+test=edge",
   "+test=workload",
   "+test=workload8",
   "+test=oblique"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "model/dtu_model.py",
 "macros": [
  "fakeregfile_64x64",
  "fakeregfile_32x46",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/dtu_lane/setup.tcl",
  "sdc": [
   "constraints/dtu_lane_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_box_tests_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}