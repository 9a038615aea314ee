{
 "top": "cluster_partition",
 "files": [
  "rtl/clock_gate.sv",
  "rtl/sram_256x64.sv",
  "rtl/regfile_128x64.sv",
  "rtl/partition_input_registers.sv",
  "rtl/partition_delay_line.sv",
  "rtl/partition_interpolator.sv",
  "rtl/partition_fading_multiplier.sv",
  "rtl/partition_weight_store.sv",
  "rtl/partition_combiner.sv",
  "rtl/partition_output_registers.sv",
  "rtl/cluster_partition.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.800,
   "target_ns": 0.800
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "engine_tb",
  "files": [
   "rtl/sync_2ff.sv",
   "rtl/reset_sync.sv",
   "rtl/sram_256x128.sv",
   "rtl/spine_register_port.sv",
   "rtl/spine_register_file.sv",
   "rtl/spine_sample_input.sv",
   "rtl/spine_coef_stream.sv",
   "rtl/spine_coef_broadcast.sv",
   "rtl/spine_probe_combine.sv",
   "rtl/spine_probe_output.sv",
   "rtl/engine.sv",
   "tb/engine_tb_pkg.sv",
   "tb/engine_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_partition2",
  "plusargs": [
   "+test=workload",
   "+test=delays",
   "+test=stream",
   "+test=underrun",
   "+test=framing",
   "+test=interval",
   "+test=weight_set",
   "+test=weight_write",
   "+test=arith",
   "+test=core_reset",
   "+test=core_reset_register",
   "+test=register_reset"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/engine_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/cluster_partition_func.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}