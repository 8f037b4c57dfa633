{
 "top": "hle",
 "files": [
  "rtl/hle_pkg.sv",
  "rtl/hle_engine_pkg.sv",
  "rtl/hle.sv",
  "rtl/hle_arbiter.sv",
  "rtl/hle_clock_gate.sv",
  "rtl/hle_clock_mux.sv",
  "rtl/hle_clock_select.sv",
  "rtl/hle_clocks.sv",
  "rtl/hle_crc.sv",
  "rtl/hle_csr.sv",
  "rtl/hle_dispatch.sv",
  "rtl/hle_egress_fifo.sv",
  "rtl/hle_engine.sv",
  "rtl/hle_hash.sv",
  "rtl/hle_ingress_fifo.sv",
  "rtl/hle_insert_engine.sv",
  "rtl/hle_key_buffer.sv",
  "rtl/hle_lock_table.sv",
  "rtl/hle_mode_ctrl.sv",
  "rtl/hle_reset_sync.sv",
  "rtl/hle_resets.sv",
  "rtl/hle_result_select.sv",
  "rtl/hle_rf_32x46.sv",
  "rtl/hle_rf_64x64.sv",
  "rtl/hle_slot_compare.sv",
  "rtl/hle_sram_256x128.sv",
  "rtl/hle_sram_64x256.sv",
  "rtl/hle_stash.sv",
  "rtl/hle_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "mclk_hi",
   "period_ns": 0.938,
   "target_ns": 0.938
  },
  {
   "port": "mclk_lo",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "lclk",
   "period_ns": 0.888,
   "target_ns": 0.888
  },
  {
   "port": "cclk",
   "period_ns": 5.0,
   "target_ns": 5.0
  },
  {
   "port": "tclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "erst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "lrst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "crst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "hle_tb",
  "files": [
   "tb/macros/fakeram7_64x256.sv",
   "tb/macros/fakeram_256x128.sv",
   "tb/macros/fakeregfile_32x46.sv",
   "tb/macros/fakeregfile_64x64.sv",
   "tb/hle_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=stash +seed=2",
   "+test=update +seed=3",
   "+test=order +seed=4",
   "+test=latency +seed=5",
   "+test=reset +seed=6",
   "+test=reset +seed=11",
   "+test=switch +seed=7",
   "+test=backpressure +seed=8",
   "+test=csr +seed=9",
   "+test=insert_rate +seed=12",
   "+test=chains +seed=13"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/hle_ref.py",
 "macros": [
  {
   "name": "fakeregfile_32x46",
   "model": "tb/macros/fakeregfile_32x46.sv"
  },
  {
   "name": "fakeregfile_64x64",
   "model": "tb/macros/fakeregfile_64x64.sv"
  },
  {
   "name": "fakeram7_64x256",
   "model": "tb/macros/fakeram7_64x256.sv"
  },
  {
   "name": "fakeram_256x128",
   "model": "tb/macros/fakeram_256x128.sv"
  }
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.tcl",
  "sdc": [
   "flow/sdc/hle_full.sdc"
  ]
 },
 "goal": {
  "figure": "bench_search_mps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}