{
 "top": "cdr_seek_chip",
 "files": [
  "rtl/cdr_capture.v",
  "rtl/cdr_capture_adc.v",
  "rtl/cdr_capture_cordic.v",
  "rtl/cdr_capture_cp.v",
  "rtl/cdr_clock_gate.v",
  "rtl/cdr_clock_mux.v",
  "rtl/cdr_corr_lane.v",
  "rtl/cdr_corr_multiply.v",
  "rtl/cdr_corr_pilot.v",
  "rtl/cdr_corr_reference.v",
  "rtl/cdr_corr_scale.v",
  "rtl/cdr_corr_search.v",
  "rtl/cdr_correlator.v",
  "rtl/cdr_fft.v",
  "rtl/cdr_fft_twiddle.v",
  "rtl/cdr_ldpc.v",
  "rtl/cdr_ldpc_row.v",
  "rtl/cdr_ldpc_shifter.v",
  "rtl/cdr_mbist.v",
  "rtl/cdr_mbist_checker.v",
  "rtl/cdr_mer.v",
  "rtl/cdr_regs.v",
  "rtl/cdr_reset_sync.v",
  "rtl/cdr_seek_chip.v",
  "rtl/cdr_seek_core.v",
  "rtl/cdr_sequencer.v",
  "rtl/cdr_sic_loader.v",
  "rtl/cdr_spi.v",
  "rtl/cdr_sram_1024x32.v",
  "rtl/cdr_sram_256x32.v",
  "rtl/cdr_sram_512x64.v",
  "rtl/cdr_sync.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 9.574,
   "target_ns": 9.574
  },
  {
   "port": "adc_clk",
   "period_ns": 612.745,
   "target_ns": 612.745
  },
  {
   "port": "spi_sck",
   "period_ns": 100.0,
   "target_ns": 100.0
  },
  {
   "port": "scan_clk",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "cdr_seek_tb",
  "files": [
   "tb/cdr_seek_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "timescale": "1ns/1ps",
  "data": [
   "tests/cases/beacon.hex",
   "tests/cases/resets.hex",
   "tests/cases/workload.hex",
   "tests/cases/ldpc.hex",
   "tests/cases/seek.hex"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=bist +seed=2",
   "+test=resets +seed=3",
   "+test=spi +seed=4",
   "+test=beacon +seed=5",
   "+test=seek +seed=6",
   "+test=ldpc +seed=7",
   "+test=meet +seed=8",
   "+test=lock_loss +seed=9"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/chip.py",
 "macros": [
  "RM_IHPSG13_1P_1024x32_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": null,
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
