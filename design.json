{
 "top": "algoma_rip",
 "files": [
  "rtl/ahb_subordinate.sv",
  "rtl/argmax.sv",
  "rtl/backend.sv",
  "rtl/bridge_core.sv",
  "rtl/bridge_fabric.sv",
  "rtl/clock_gate.sv",
  "rtl/compare_select.sv",
  "rtl/control.sv",
  "rtl/control_registers.sv",
  "rtl/conv_array.sv",
  "rtl/depth_window.sv",
  "rtl/feature_window.sv",
  "rtl/ingest.sv",
  "rtl/knn_select.sv",
  "rtl/knn_unit.sv",
  "rtl/knn_vote.sv",
  "rtl/label_window.sv",
  "rtl/mac_column.sv",
  "rtl/pixel_output.sv",
  "rtl/projection.sv",
  "rtl/requantizer.sv",
  "rtl/ring_bank.sv",
  "rtl/ring_control.sv",
  "rtl/rst_sync.sv",
  "rtl/skid_buffer.sv",
  "rtl/sync_2ff.sv",
  "rtl/tile_ram.sv",
  "rtl/tile_window.sv",
  "rtl/wavefront_sequencer.sv",
  "rtl/weight_ram.sv",
  "rtl/zbuffer.sv",
  "rtl/algoma_rip.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.9375,
   "target_ns": 0.9375
  },
  {
   "port": "fab_clk",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "fab_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "algoma_rip_tb",
  "files": [
   "rtl/models/fakeram7_64x256.sv",
   "rtl/models/fakeram_256x64.sv",
   "rtl/models/fakeregfile_128x64.sv",
   "tb/algoma_rip_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload +case=workload",
   "+test=stream +case=basic",
   "+test=stream +case=forward",
   "+test=stream +case=revolution",
   "+test=stream +case=requant_knn",
   "+test=stream +case=closedist4",
   "+test=stream +case=colscale1,class_buffer,weight_halves,upper_classes",
   "+test=backpressure +case=basic",
   "+test=core_reset +case=basic",
   "+test=fab_reset +case=basic",
   "+test=resets +seed=7",
   "+test=config"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/algoma_rip_model.py",
 "macros": [
  "fakeregfile_128x64",
  "fakeram_256x64",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": null,
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
