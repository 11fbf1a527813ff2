{
 "top": "lookup_partition",
 "files": [
  "rtl/firefinch_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/sram_256x128.sv",
  "rtl/sram_256x32.sv",
  "rtl/sram_64x64_1r1w.sv",
  "rtl/first_one.sv",
  "rtl/select_mux.sv",
  "rtl/age_matrix.sv",
  "rtl/round_robin_arbiter.sv",
  "rtl/h3_hash.sv",
  "rtl/bucket_compare.sv",
  "rtl/stash.sv",
  "rtl/merge_stage.sv",
  "rtl/issue_picker.sv",
  "rtl/context_file.sv",
  "rtl/window.sv",
  "rtl/table_write.sv",
  "rtl/match_queue.sv",
  "rtl/lookup_partition.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "firefinch_dfa_tb",
  "files": [
   "rtl/reset_sync.sv",
   "rtl/sram_256x256.sv",
   "rtl/sram_256x64.sv",
   "rtl/sram_128x64.sv",
   "rtl/small_fifo.sv",
   "rtl/ingress.sv",
   "rtl/packet_buffer.sv",
   "rtl/flow_table.sv",
   "rtl/dispatcher.sv",
   "rtl/match_merge.sv",
   "rtl/control_regs.sv",
   "rtl/config_bridge.sv",
   "rtl/firefinch_dfa.sv",
   "tb/firefinch_dfa_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=directed",
   "+test=ordering",
   "+test=stalls +seed=1",
   "+test=core_reset +seed=2",
   "+test=ctrl_reset +seed=3",
   "+test=both_reset +seed=4",
   "+test=updates +seed=5",
   "+test=hash +seed=6",
   "+test=order +seed=7",
   "+test=reset_sweep +seed=8 +verilator+rand+reset+2",
   "+test=refill +seed=1"
  ],
  "timescale": "1ns/1ps",
  "instance": "dut.u_partition_0"
 },
 "spec": "doc/interface.rst",
 "model": "model/firefinch_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_256x32",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/lookup_partition/config.mk",
  "sdc": [
   "constraints/lookup_partition_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_partition_bytes_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
