{
 "top": "whelk_atu",
 "files": [
  "rtl/atu_pkg.sv",
  "rtl/atu_axi_frontend.sv",
  "rtl/atu_config.sv",
  "rtl/atu_context.sv",
  "rtl/atu_dir_bank.sv",
  "rtl/atu_dir_crossbar.sv",
  "rtl/atu_dir_queue.sv",
  "rtl/atu_drop_count.sv",
  "rtl/atu_egress.sv",
  "rtl/atu_error_log.sv",
  "rtl/atu_leaf.sv",
  "rtl/atu_regfile.sv",
  "rtl/atu_rewrite.sv",
  "rtl/atu_slice.sv",
  "rtl/atu_slice_stage.sv",
  "rtl/atu_splitter.sv",
  "rtl/atu_window_match.sv",
  "rtl/atu_window_select.sv",
  "rtl/clock_gate.sv",
  "rtl/reset_sync.sv",
  "rtl/rr_arbiter.sv",
  "rtl/secded_correct.sv",
  "rtl/secded_decode.sv",
  "rtl/secded_encode.sv",
  "rtl/sram_256x64.sv",
  "rtl/whelk_atu.sv"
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
   "model/fakeram_256x64.sv",
   "model/atu_model_pkg.sv",
   "tb/atu_bench_pkg.sv",
   "tb/whelk_atu_tb.sv"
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
 "model": "model/atu_model_pkg.sv",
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
