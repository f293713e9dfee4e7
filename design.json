{
 "top": "saale_tcl",
 "files": [
  "rtl/saale_pkg.sv",
  "rtl/saale_clock_gate.sv",
  "rtl/saale_win_ram.sv",
  "rtl/saale_tile_window.sv",
  "rtl/saale_tile_template.sv",
  "rtl/saale_tile_sequencer.sv",
  "rtl/saale_tile_fit.sv",
  "rtl/saale_tile_result.sv",
  "rtl/saale_tile.sv",
  "rtl/saale_sync.sv",
  "rtl/saale_pipe.sv",
  "rtl/saale_reset.sv",
  "rtl/saale_select.sv",
  "rtl/saale_record_store.sv",
  "rtl/saale_tpl_ram.sv",
  "rtl/saale_fetch.sv",
  "rtl/saale_window.sv",
  "rtl/saale_collect.sv",
  "rtl/saale_axi_slave.sv",
  "rtl/saale_bridge_core.sv",
  "rtl/saale_regs.sv",
  "rtl/saale_tcl.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "axi_clk",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "rst_n",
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
  "top": "saale_tb",
  "files": [
   "tb/saale_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/fit_vectors.txt"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=errors",
   "+test=select",
   "+test=resets",
   "+test=resets +seed=2 +verilator+rand+reset+2",
   "+test=registers,ready_reset",
   "+test=vectors",
   "+test=enable",
   "+test=order,age",
   "+test=commit",
   "+test=lost,crossing_numbers"
  ],
  "timescale": "1ns/1ps",
  "defines": [
   "FAKEREGFILE_64X64_CHECK"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/saale_model.py",
 "macros": [
  "fakeram7_256x256",
  "fakeregfile_64x64",
  "saale_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/saale_tcl.mk",
  "sdc": [
   "constraints/saale_tcl.func.sdc",
   "constraints/saale_tcl.shift.sdc"
  ]
 },
 "goal": {
  "figure": "bench_tracks_per_crossing",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
