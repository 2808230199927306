{
 "top": "qsf_slice",
 "files": [
  "rtl/qsf_age_sweep.sv",
  "rtl/qsf_bank_arbiter.sv",
  "rtl/qsf_bank_read.sv",
  "rtl/qsf_clock_gate.sv",
  "rtl/qsf_ecc_decode.sv",
  "rtl/qsf_ecc_encode.sv",
  "rtl/qsf_hash.sv",
  "rtl/qsf_init_sweep.sv",
  "rtl/qsf_move_tracker.sv",
  "rtl/qsf_ring_station.sv",
  "rtl/qsf_slice.sv",
  "rtl/qsf_slice_pipe.sv",
  "rtl/qsf_slice_regs.sv",
  "rtl/qsf_slice_rsp_queue.sv",
  "rtl/qsf_sram_256x64.sv",
  "rtl/qsf_sync.sv",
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
  "sync": true
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "qsf_slice_tb",
  "files": [
   "tb/qsf_slice_tb_pkg.sv",
   "tb/qsf_slice_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 15,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=evict_all",
   "+test=directed +then=tracker_overlap",
   "+test=collide +then=engine_race",
   "+test=walk_race +then=held_reset",
   "+test=backpressure +then=evict_edge",
   "+test=ecc_ring +then=tie_tick",
   "+test=resets +then=evict_resets +then2=two_walks",
   "+test=core_alone +then=retry_walk +then2=queue_full",
   "+test=ring_alone +then=evict_saturate",
   "+test=random +seed=1",
   "+test=random +seed=2"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/qsf_ref.py",
 "macros": [
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "mk/flow.mk",
  "sdc": [
   "constraints/qsf_slice.sdc"
  ]
 },
 "goal": {
  "figure": "bench_slice_throughput",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
