{
 "top": "oam_stamper",
 "files": [
  "build/eco1/src/rtl/sram_256x128.sv",
  "build/eco1/src/rtl/sram_256x34.sv",
  "build/eco1/src/rtl/histogram.sv",
  "build/eco1/src/rtl/pipe_regs.sv",
  "build/eco1/src/rtl/pipe_input.sv",
  "build/eco1/src/rtl/pipe_parser.sv",
  "build/eco1/src/rtl/record_builder.sv",
  "build/eco1/src/rtl/realigner.sv",
  "build/eco1/src/rtl/oam_pipe.sv",
  "build/eco1/src/rtl/clock_mux.sv",
  "build/eco1/src/rtl/clock_buffer.sv",
  "build/eco1/src/rtl/reset_sync.sv",
  "build/eco1/src/rtl/bit_sync.sv",
  "build/eco1/src/rtl/clock_reset.sv",
  "build/eco1/src/rtl/tod_counter.sv",
  "build/eco1/src/rtl/time_fanout.sv",
  "build/eco1/src/rtl/reg_bridge.sv",
  "build/eco1/src/rtl/bus_fanout.sv",
  "build/eco1/src/rtl/oam_stamper.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "ref_clk",
   "period_ns": 6.4,
   "target_ns": 6.4
  },
  {
   "port": "reg_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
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
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "oam_stamper_tb",
  "files": [
   "build/eco1/src/tb/oam_ref_pkg.sv",
   "build/eco1/src/tb/oam_traffic_pkg.sv",
   "build/eco1/src/tb/oam_stamper_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=formats",
   "+test=histogram",
   "+test=framing",
   "+test=time",
   "+test=core_reset",
   "+test=reg_reset",
   "+test=both_resets",
   "+test=crossing_resets",
   "+test=pll",
   "+test=scan_clock",
   "+test=counters"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "build/eco1/src/tb/oam_ref_pkg.sv",
 "macros": [
  "oam_pipe",
  "oam_pll",
  "fakeram_256x128",
  "fakeram7_256x34"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top.mk",
  "sdc": [
   "constraints/oam_stamper.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_beats_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
