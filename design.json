{
 "top": "pwc",
 "files": [
  "rtl/pwc_icg.sv",
  "rtl/pwc_sync.sv",
  "rtl/pwc_reset_sync.sv",
  "rtl/pwc_sram_256x64.sv",
  "rtl/pwc_sram_256x34.sv",
  "rtl/pwc_sram_64x64m.sv",
  "rtl/pwc_intake.sv",
  "rtl/pwc_tracker.sv",
  "rtl/pwc_staging.sv",
  "rtl/pwc_flush.sv",
  "rtl/pwc_encoder.sv",
  "rtl/pwc_wb.sv",
  "rtl/pwc_meta.sv",
  "rtl/pwc_apb.sv",
  "rtl/pwc_cdc.sv",
  "rtl/pwc.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "clk_apb",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_apb_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "pwc_tb",
  "files": [
   "model/pwc_ref_pkg.sv",
   "tb/pwc_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=smoke",
   "+test=workload",
   "+test=probe",
   "+test=flush",
   "+test=tracker_full",
   "+test=backpressure",
   "+test=meta",
   "+test=apb",
   "+test=reset_core",
   "+test=reset_apb",
   "+test=reset_both",
   "+test=random +seed=1"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/pwc_ref_pkg.sv",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_64x64",
  "fakeram7_256x34"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/pwc_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_interleaved_beats_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}