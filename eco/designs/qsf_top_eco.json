{
 "top": "qsf_top",
 "files": [
  "build/eco/src/rtl/qsf_age_sweep.sv",
  "build/eco/src/rtl/qsf_bank_arbiter.sv",
  "build/eco/src/rtl/qsf_bank_read.sv",
  "build/eco/src/rtl/qsf_clock_gate.sv",
  "build/eco/src/rtl/qsf_ecc_decode.sv",
  "build/eco/src/rtl/qsf_ecc_encode.sv",
  "build/eco/src/rtl/qsf_hash.sv",
  "build/eco/src/rtl/qsf_ingress_queue.sv",
  "build/eco/src/rtl/qsf_init_sweep.sv",
  "build/eco/src/rtl/qsf_move_tracker.sv",
  "build/eco/src/rtl/qsf_port_xbar.sv",
  "build/eco/src/rtl/qsf_reset_stretch.sv",
  "build/eco/src/rtl/qsf_reset_sync.sv",
  "build/eco/src/rtl/qsf_ring_station.sv",
  "build/eco/src/rtl/qsf_rr_arbiter.sv",
  "build/eco/src/rtl/qsf_slice.sv",
  "build/eco/src/rtl/qsf_slice_pipe.sv",
  "build/eco/src/rtl/qsf_slice_regs.sv",
  "build/eco/src/rtl/qsf_slice_rsp_queue.sv",
  "build/eco/src/rtl/qsf_slice_xbar.sv",
  "build/eco/src/rtl/qsf_spine_station.sv",
  "build/eco/src/rtl/qsf_sram_256x64.sv",
  "build/eco/src/rtl/qsf_sync.sv",
  "build/eco/src/rtl/qsf_top.sv",
  "build/eco/src/rtl/qsf_top_ring.sv",
  "build/eco/src/rtl/qsf_victim_buffer.sv",
  "build/eco/src/rtl/qsf_walk_engine.sv",
  "build/eco/src/rtl/qsf_walker.sv"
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
   "build/eco/src/tb/qsf_top_tb_pkg.sv",
   "build/eco/src/tb/qsf_top_tb.sv"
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
 "model": "build/eco/src/model/qsf_ref.py",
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
