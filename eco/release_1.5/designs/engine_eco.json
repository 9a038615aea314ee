{
 "top": "engine",
 "files": [
  "build/eco/src/rtl/clock_gate.sv",
  "build/eco/src/rtl/sram_256x64.sv",
  "build/eco/src/rtl/regfile_128x64.sv",
  "build/eco/src/rtl/partition_input_registers.sv",
  "build/eco/src/rtl/partition_delay_line.sv",
  "build/eco/src/rtl/partition_interpolator.sv",
  "build/eco/src/rtl/partition_fading_multiplier.sv",
  "build/eco/src/rtl/partition_weight_store.sv",
  "build/eco/src/rtl/partition_combiner.sv",
  "build/eco/src/rtl/partition_output_registers.sv",
  "build/eco/src/rtl/cluster_partition.sv",
  "build/eco/src/rtl/sync_2ff.sv",
  "build/eco/src/rtl/reset_sync.sv",
  "build/eco/src/rtl/sram_256x128.sv",
  "build/eco/src/rtl/spine_register_port.sv",
  "build/eco/src/rtl/spine_register_file.sv",
  "build/eco/src/rtl/spine_sample_input.sv",
  "build/eco/src/rtl/spine_coef_stream.sv",
  "build/eco/src/rtl/spine_coef_broadcast.sv",
  "build/eco/src/rtl/spine_probe_combine.sv",
  "build/eco/src/rtl/spine_probe_output.sv",
  "build/eco/src/rtl/engine.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  },
  {
   "port": "reg_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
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
  "top": "engine_tb",
  "files": [
   "build/eco/src/tb/engine_tb_pkg.sv",
   "build/eco/src/tb/engine_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=delays",
   "+test=stream",
   "+test=underrun",
   "+test=framing",
   "+test=interval",
   "+test=weight_set",
   "+test=weight_write",
   "+test=arith,saturated_onset,saturated_clean,saturated_clear,saturated_same_cycle,saturated_resets,saturated_first_access,saturated_test_mode",
   "+test=core_reset",
   "+test=core_reset_register",
   "+test=register_reset,register_idle"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "build/eco/src/model/engine_model.py",
 "macros": [
  "cluster_partition",
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/engine_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_latency_cycles",
  "claimed": 28
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
