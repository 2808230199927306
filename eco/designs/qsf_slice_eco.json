{
 "top": "qsf_slice",
 "files": [
  "build/eco/src/rtl/qsf_age_sweep.sv",
  "build/eco/src/rtl/qsf_bank_arbiter.sv",
  "build/eco/src/rtl/qsf_bank_read.sv",
  "build/eco/src/rtl/qsf_clock_gate.sv",
  "build/eco/src/rtl/qsf_ecc_decode.sv",
  "build/eco/src/rtl/qsf_ecc_encode.sv",
  "build/eco/src/rtl/qsf_hash.sv",
  "build/eco/src/rtl/qsf_init_sweep.sv",
  "build/eco/src/rtl/qsf_move_tracker.sv",
  "build/eco/src/rtl/qsf_ring_station.sv",
  "build/eco/src/rtl/qsf_slice.sv",
  "build/eco/src/rtl/qsf_slice_pipe.sv",
  "build/eco/src/rtl/qsf_slice_regs.sv",
  "build/eco/src/rtl/qsf_slice_rsp_queue.sv",
  "build/eco/src/rtl/qsf_sram_256x64.sv",
  "build/eco/src/rtl/qsf_sync.sv",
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
   "build/eco/src/tb/qsf_slice_tb_pkg.sv",
   "build/eco/src/tb/qsf_slice_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/eco/src/tests/cases"
  ],
  "seconds": 15,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=evict_all",
   "+test=directed +then=tracker_overlap +cases=build/eco/src/tests/cases",
   "+test=collide +then=engine_race +cases=build/eco/src/tests/cases",
   "+test=walk_race +then=held_reset +cases=build/eco/src/tests/cases",
   "+test=backpressure +then=evict_edge",
   "+test=ecc_ring +cases=build/eco/src/tests/cases",
   "+test=resets +then=evict_resets",
   "+test=core_alone",
   "+test=ring_alone +then=evict_saturate",
   "+test=random +seed=1",
   "+test=random +seed=2"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "build/eco/src/model/qsf_ref.py",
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
