{
 "top": "brc_lane",
 "files": [
  "build/eco/rtl/brc_pkg.sv",
  "build/eco/rtl/brc_twiddle_pkg.sv",
  "build/eco/rtl/adc_rx.sv",
  "build/eco/rtl/bin_correct.sv",
  "build/eco/rtl/block_framer.sv",
  "build/eco/rtl/block_phase.sv",
  "build/eco/rtl/brc_clock_gate.sv",
  "build/eco/rtl/brc_clock_mux.sv",
  "build/eco/rtl/brc_lane.sv",
  "build/eco/rtl/brc_reset_sync.sv",
  "build/eco/rtl/brc_sync.sv",
  "build/eco/rtl/complex_multiplier.sv",
  "build/eco/rtl/elastic_buffer.sv",
  "build/eco/rtl/end_discard.sv",
  "build/eco/rtl/fft.sv",
  "build/eco/rtl/ifft.sv",
  "build/eco/rtl/lane_control.sv",
  "build/eco/rtl/poly_twiddle.sv",
  "build/eco/rtl/product_sum.sv",
  "build/eco/rtl/sdf_stage.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  },
  {
   "port": "fclk",
   "period_ns": 2.666,
   "target_ns": 2.666
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_srst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "core_arst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "adc_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "brc_tb",
  "files": [
   "build/eco/rtl/brc_pkg.sv",
   "build/eco/rtl/brc_twiddle_pkg.sv",
   "build/eco/rtl/band_butterfly.sv",
   "build/eco/rtl/block_buffers.sv",
   "build/eco/rtl/block_scheduler.sv",
   "build/eco/rtl/brc.sv",
   "build/eco/rtl/brc_sram_64x256.sv",
   "build/eco/rtl/brc_sram_64x28.sv",
   "build/eco/rtl/cmd_decoder.sv",
   "build/eco/rtl/coef_tables.sv",
   "build/eco/tb/brc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=capacity",
   "+test=join",
   "+test=resets",
   "+test=stop",
   "+test=faults",
   "+test=skew",
   "+test=config",
   "+test=overflow",
   "+test=sweep",
   "+test=timeout"
  ],
  "timescale": "1ns/1ps",
  "instance": "dut.u_lane0"
 },
 "spec": "doc/specification.rst",
 "model": "model/brc_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/brc_lane.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_capacity_gsps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
