{
  "top": "brotli_verifier",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/small_code_table.sv",
    "rtl/context_map_bank.sv",
    "rtl/table_builder.sv",
    "rtl/symbol_decoder.sv",
    "rtl/bit_unpacker.sv",
    "rtl/log_comparator.sv",
    "rtl/verifier_lane.sv",
    "rtl/dispatcher.sv",
    "rtl/read_arbiter.sv",
    "rtl/register_port.sv",
    "rtl/register_file.sv",
    "rtl/event_bridge.sv",
    "rtl/brotli_verifier.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.149, "target_ns": 1.149},
    {"port": "csr_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "csr_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "brotli_verifier_tb",
    "files": [
      "tb/brotli_verifier_tb_pkg.sv",
      "tb/job_buffer_model.sv",
      "tb/descriptor_driver.sv",
      "tb/verdict_checker.sv",
      "tb/register_host.sv",
      "tb/interface_checker.sv",
      "tb/brotli_verifier_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=2",
      "+test=stress +seed=3",
      "+test=faults +seed=4",
      "+test=review +seed=5",
      "+test=tags +seed=6",
      "+test=registers +seed=7",
      "+test=core_reset +seed=8",
      "+test=resets +seed=10 +verilator+rand+reset+2",
      "+test=spill +seed=11",
      "+test=spill_slots +seed=12",
      "+test=spill_reload +seed=13",
      "+test=spill_rate +seed=14"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lane_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_lane_symbols_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
