{
 "top": "qsf_top",
 "files": [
  "rtl/qsf_age_sweep.sv",
  "rtl/qsf_bank_arbiter.sv",
  "rtl/qsf_bank_read.sv",
  "rtl/qsf_clock_gate.sv",
  "rtl/qsf_ecc_decode.sv",
  "rtl/qsf_ecc_encode.sv",
  "rtl/qsf_hash.sv",
  "rtl/qsf_ingress_queue.sv",
  "rtl/qsf_init_sweep.sv",
  "rtl/qsf_move_tracker.sv",
  "rtl/qsf_port_xbar.sv",
  "rtl/qsf_reset_stretch.sv",
  "rtl/qsf_reset_sync.sv",
  "rtl/qsf_ring_station.sv",
  "rtl/qsf_rr_arbiter.sv",
  "rtl/qsf_slice.sv",
  "rtl/qsf_slice_pipe.sv",
  "rtl/qsf_slice_regs.sv",
  "rtl/qsf_slice_rsp_queue.sv",
  "rtl/qsf_slice_xbar.sv",
  "rtl/qsf_spine_station.sv",
  "rtl/qsf_sram_256x64.sv",
  "rtl/qsf_sync.sv",
  "rtl/qsf_top.sv",
  "rtl/qsf_top_ring.sv",
  "rtl/qsf_victim_buffer.sv",
  "rtl/qsf_walk_engine.sv",
  "rtl/qsf_walker.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "qsf_top_tb",
  "files": [
   "tb/qsf_top_tb_pkg.sv",
   "tb/qsf_top_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 30,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=routing",
   "+test=core_reset",
   "+test=ring",
   "+test=core_alone",
   "+test=ring_alone",
   "+test=backpressure",
   "+test=overtake",
   "+test=random +seed=1",
   "+test=ageing",
   "+test=bursts +then=engine_race",
   "+test=reset_accept"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/qsf_ref.py",
 "macros": [
  "fakeram_256x64",
  "qsf_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "mk/flow_top.mk",
  "sdc": [
   "constraints/qsf_top.sdc"
  ]
 },
 "goal": {
  "figure": "bench_far_slice_latency_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
