{
 "top": "whelk_atu",
 "files": [
  "build/eco/src/rtl/atu_pkg.sv",
  "build/eco/src/rtl/atu_axi_frontend.sv",
  "build/eco/src/rtl/atu_config.sv",
  "build/eco/src/rtl/atu_context.sv",
  "build/eco/src/rtl/atu_dir_bank.sv",
  "build/eco/src/rtl/atu_dir_crossbar.sv",
  "build/eco/src/rtl/atu_dir_queue.sv",
  "build/eco/src/rtl/atu_drop_count.sv",
  "build/eco/src/rtl/atu_egress.sv",
  "build/eco/src/rtl/atu_error_log.sv",
  "build/eco/src/rtl/atu_leaf.sv",
  "build/eco/src/rtl/atu_regfile.sv",
  "build/eco/src/rtl/atu_rewrite.sv",
  "build/eco/src/rtl/atu_slice.sv",
  "build/eco/src/rtl/atu_slice_stage.sv",
  "build/eco/src/rtl/atu_splitter.sv",
  "build/eco/src/rtl/atu_window_match.sv",
  "build/eco/src/rtl/atu_window_select.sv",
  "build/eco/src/rtl/clock_gate.sv",
  "build/eco/src/rtl/reset_sync.sv",
  "build/eco/src/rtl/rr_arbiter.sv",
  "build/eco/src/rtl/secded_correct.sv",
  "build/eco/src/rtl/secded_decode.sv",
  "build/eco/src/rtl/secded_encode.sv",
  "build/eco/src/rtl/sram_256x64.sv",
  "build/eco/src/rtl/whelk_atu.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "axi_clk",
   "period_ns": 2.222,
   "target_ns": 2.222
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "axi_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "whelk_atu_tb",
  "files": [
   "build/eco/src/model/fakeram_256x64.sv",
   "build/eco/src/model/atu_model_pkg.sv",
   "build/eco/src/tb/atu_bench_pkg.sv",
   "build/eco/src/tb/whelk_atu_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=splits",
   "+test=windows",
   "+test=commits",
   "+test=conflicts",
   "+test=errors",
   "+test=registers +also=drop_ports",
   "+test=core_reset",
   "+test=axi_reset",
   "+test=pause",
   "+test=random +seed=1",
   "+test=random +seed=2"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "build/eco/src/model/atu_model_pkg.sv",
 "macros": [
  "fakeram_256x64",
  "atu_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/whelk_atu.sdc"
  ]
 },
 "goal": {
  "figure": "bench_lookup_latency_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
