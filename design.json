{
 "top": "yelm_vlsu",
 "files": [
  "rtl/vlsu_agen.sv",
  "rtl/vlsu_bank.sv",
  "rtl/vlsu_bank_arbiter.sv",
  "rtl/vlsu_clock_gate.sv",
  "rtl/vlsu_config.sv",
  "rtl/vlsu_dma.sv",
  "rtl/vlsu_dma_bridge.sv",
  "rtl/vlsu_egress.sv",
  "rtl/vlsu_ingress.sv",
  "rtl/vlsu_issue.sv",
  "rtl/vlsu_load_rotate.sv",
  "rtl/vlsu_ptrfile.sv",
  "rtl/vlsu_reset_pipe.sv",
  "rtl/vlsu_sram_256x128.sv",
  "rtl/vlsu_store_align.sv",
  "rtl/yelm_vlsu.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "clk_dma",
   "period_ns": 2.352,
   "target_ns": 2.352
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "dma_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "yelm_vlsu_tb",
  "files": [
   "model/vlsu_ref_model.sv",
   "tb/yelm_vlsu_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=kernel",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=modes",
   "+test=faults",
   "+test=dma",
   "+test=hazards",
   "+test=core_reset",
   "+test=dma_reset",
   "+test=guard"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/vlsu_ref_model.sv",
 "macros": [
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "requests_per_cycle",
  "claimed": 4.0
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Design and Implementation of High Performance DSP Core in DVB-T System (I)"
  ]
 }
}