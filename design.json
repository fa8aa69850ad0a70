{
  "top": "taree",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/table_bank_a.sv",
    "rtl/table_bank_b.sv",
    "rtl/window_buffer.sv",
    "rtl/result_buffer.sv",
    "rtl/stream_input.sv",
    "rtl/table_loader.sv",
    "rtl/group_scheduler.sv",
    "rtl/decode_lane.sv",
    "rtl/symbol_merge.sv",
    "rtl/run_counter.sv",
    "rtl/mtf_list.sv",
    "rtl/byte_packer.sv",
    "rtl/ring_node.sv",
    "rtl/taree.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "taree_tb",
    "files": ["tb/taree_port_checks.sv", "tb/taree_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=latency +case=first_short,first_long,first_run",
      "+test=boundary +case=back_to_back,long_run",
      "+test=errors +case=errors_decode,errors_stream,errors_run,errors_late,errors_abort,errors_overflow,errors_pairs",
      "+test=codes +case=random_codes,long_limits,long_end,long_unused",
      "+test=speculation +case=aligned_codes",
      "+test=late_guess +case=random_text",
      "+test=reset +case=random_text +verilator+rand+reset+2 +verilator+seed+7",
      "+test=stress +case=random_text +seed=1 +out_stall=40 +cmp_gap=20 +tbl_gap=20 +ring_gap=20 +ring_stall=30",
      "+test=stress +case=short,back_to_back +seed=2 +out_stall=70 +cmp_gap=50 +tbl_gap=10 +ring_gap=50 +ring_stall=60",
      "+test=late_guess +case=replay_store,replay_behind",
      "+test=codes +case=long_body"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/taree_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x64", "fakeregfile_128x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_symbols_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
