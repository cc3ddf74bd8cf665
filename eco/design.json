{
 "top": "algoma_rip",
 "files": [
  "build/eco1/src/rtl/ahb_subordinate.sv",
  "build/eco1/src/rtl/argmax.sv",
  "build/eco1/src/rtl/backend.sv",
  "build/eco1/src/rtl/bridge_core.sv",
  "build/eco1/src/rtl/bridge_fabric.sv",
  "build/eco1/src/rtl/clock_gate.sv",
  "build/eco1/src/rtl/compare_select.sv",
  "build/eco1/src/rtl/control.sv",
  "build/eco1/src/rtl/control_registers.sv",
  "build/eco1/src/rtl/conv_array.sv",
  "build/eco1/src/rtl/depth_window.sv",
  "build/eco1/src/rtl/feature_window.sv",
  "build/eco1/src/rtl/ingest.sv",
  "build/eco1/src/rtl/knn_select.sv",
  "build/eco1/src/rtl/knn_unit.sv",
  "build/eco1/src/rtl/knn_vote.sv",
  "build/eco1/src/rtl/label_window.sv",
  "build/eco1/src/rtl/mac_column.sv",
  "build/eco1/src/rtl/pixel_output.sv",
  "build/eco1/src/rtl/projection.sv",
  "build/eco1/src/rtl/requantizer.sv",
  "build/eco1/src/rtl/ring_bank.sv",
  "build/eco1/src/rtl/ring_control.sv",
  "build/eco1/src/rtl/rst_sync.sv",
  "build/eco1/src/rtl/skid_buffer.sv",
  "build/eco1/src/rtl/sync_2ff.sv",
  "build/eco1/src/rtl/tile_ram.sv",
  "build/eco1/src/rtl/tile_window.sv",
  "build/eco1/src/rtl/wavefront_sequencer.sv",
  "build/eco1/src/rtl/weight_ram.sv",
  "build/eco1/src/rtl/zbuffer.sv",
  "build/eco1/src/rtl/algoma_rip.sv"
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
   "build/eco1/src/rtl/models/fakeram7_64x256.sv",
   "build/eco1/src/rtl/models/fakeram_256x64.sv",
   "build/eco1/src/rtl/models/fakeregfile_128x64.sv",
   "build/eco1/src/tb/algoma_rip_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/eco1/src/tests/cases"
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
 "spec": "build/eco1/src/doc/specification.rst",
 "model": "build/eco1/src/model/algoma_rip_model.py",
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
