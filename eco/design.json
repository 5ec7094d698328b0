{
 "top": "yelm_vlsu",
 "files": [
  "build/eco/rtl/vlsu_agen.sv",
  "build/eco/rtl/vlsu_bank.sv",
  "build/eco/rtl/vlsu_bank_arbiter.sv",
  "build/eco/rtl/vlsu_clock_gate.sv",
  "build/eco/rtl/vlsu_config.sv",
  "build/eco/rtl/vlsu_dma.sv",
  "build/eco/rtl/vlsu_dma_bridge.sv",
  "build/eco/rtl/vlsu_egress.sv",
  "build/eco/rtl/vlsu_ingress.sv",
  "build/eco/rtl/vlsu_issue.sv",
  "build/eco/rtl/vlsu_load_rotate.sv",
  "build/eco/rtl/vlsu_ptrfile.sv",
  "build/eco/rtl/vlsu_reset_pipe.sv",
  "build/eco/rtl/vlsu_sram_256x128.sv",
  "build/eco/rtl/vlsu_store_align.sv",
  "build/eco/rtl/yelm_vlsu.sv"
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
  "defines": [
   "ECO_REVISION"
  ],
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
