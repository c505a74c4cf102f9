{
 "top": "brc",
 "files": [
  "rtl/brc_pkg.sv",
  "rtl/brc_twiddle_pkg.sv",
  "rtl/adc_rx.sv",
  "rtl/band_butterfly.sv",
  "rtl/bin_correct.sv",
  "rtl/block_buffers.sv",
  "rtl/block_framer.sv",
  "rtl/block_phase.sv",
  "rtl/block_scheduler.sv",
  "rtl/brc.sv",
  "rtl/brc_clock_gate.sv",
  "rtl/brc_clock_mux.sv",
  "rtl/brc_lane.sv",
  "rtl/brc_reset_sync.sv",
  "rtl/brc_sram_64x256.sv",
  "rtl/brc_sram_64x28.sv",
  "rtl/brc_sync.sv",
  "rtl/cmd_decoder.sv",
  "rtl/coef_tables.sv",
  "rtl/complex_multiplier.sv",
  "rtl/elastic_buffer.sv",
  "rtl/end_discard.sv",
  "rtl/fft.sv",
  "rtl/ifft.sv",
  "rtl/lane_control.sv",
  "rtl/poly_twiddle.sv",
  "rtl/product_sum.sv",
  "rtl/sdf_stage.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  },
  {
   "port": "fclk0",
   "period_ns": 2.666,
   "target_ns": 2.666
  },
  {
   "port": "fclk1",
   "period_ns": 2.666,
   "target_ns": 2.666
  },
  {
   "port": "fclk2",
   "period_ns": 2.666,
   "target_ns": 2.666
  },
  {
   "port": "fclk3",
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
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "adc0_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "adc1_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "adc2_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "adc3_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "brc_tb",
  "files": [
   "tb/brc_tb.sv"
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
   "+test=meets",
   "+test=skew",
   "+test=config",
   "+test=overflow",
   "+test=sweep",
   "+test=timeout"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/brc_model.py",
 "macros": [
  "fakeram7_64x28",
  "fakeram7_64x256",
  "brc_lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/brc.func.sdc"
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
