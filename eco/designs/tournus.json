{
 "top": "tournus",
 "files": [
  "build/eco/src/rtl/common/tournus_clock_gate.sv",
  "build/eco/src/rtl/common/tournus_mbist.sv",
  "build/eco/src/rtl/common/tournus_sram_2048x39.sv",
  "build/eco/src/rtl/common/tournus_sram_256x128.sv",
  "build/eco/src/rtl/common/tournus_sram_256x32.sv",
  "build/eco/src/rtl/common/tournus_sync.sv",
  "build/eco/src/rtl/slice/tournus_slice.sv",
  "build/eco/src/rtl/slice/tournus_slice_admission.sv",
  "build/eco/src/rtl/slice/tournus_slice_bist.sv",
  "build/eco/src/rtl/slice/tournus_slice_context_cache.sv",
  "build/eco/src/rtl/slice/tournus_slice_first_set.sv",
  "build/eco/src/rtl/slice/tournus_slice_intake.sv",
  "build/eco/src/rtl/slice/tournus_slice_lookup.sv",
  "build/eco/src/rtl/slice/tournus_slice_miss_buffer.sv",
  "build/eco/src/rtl/slice/tournus_slice_registers.sv",
  "build/eco/src/rtl/slice/tournus_slice_spine_input.sv",
  "build/eco/src/rtl/slice/tournus_slice_tracker.sv",
  "build/eco/src/rtl/slice/tournus_slice_verdict.sv",
  "build/eco/src/rtl/slice/tournus_slice_window_check.sv",
  "build/eco/src/rtl/slice/tournus_slice_window_match.sv",
  "build/eco/src/rtl/top/tournus.sv",
  "build/eco/src/rtl/top/tournus_bist_control.sv",
  "build/eco/src/rtl/top/tournus_clock_divider.sv",
  "build/eco/src/rtl/top/tournus_collector.sv",
  "build/eco/src/rtl/top/tournus_command_queue.sv",
  "build/eco/src/rtl/top/tournus_context_table.sv",
  "build/eco/src/rtl/top/tournus_error_counters.sv",
  "build/eco/src/rtl/top/tournus_miss_server.sv",
  "build/eco/src/rtl/top/tournus_register_block.sv",
  "build/eco/src/rtl/top/tournus_reset.sv",
  "build/eco/src/rtl/top/tournus_secded_decoder.sv",
  "build/eco/src/rtl/top/tournus_secded_encoder.sv",
  "build/eco/src/rtl/top/tournus_sequencer.sv",
  "build/eco/src/rtl/top/tournus_slice_config.sv",
  "build/eco/src/rtl/top/tournus_spine_port.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "axil_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "tournus_tb",
  "files": [
   "build/eco/src/tb/macros/fakeram7_2048x39.sv",
   "build/eco/src/tb/macros/fakeram7_256x32.sv",
   "build/eco/src/tb/macros/fakeram_256x128.sv",
   "build/eco/src/model/reference/tournus_ref_pkg.sv",
   "build/eco/src/tb/tournus_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=fill_race",
   "+test=windows",
   "+test=invalidate",
   "+test=moves",
   "+test=bist",
   "+test=core_reset",
   "+test=axil_reset",
   "+test=tracker",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=fault_count"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "build/eco/src/model/reference/tournus_ref_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram7_2048x39",
  "fakeram7_256x32",
  "tournus_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top/config.mk",
  "sdc": [
   "constraints/tournus.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}