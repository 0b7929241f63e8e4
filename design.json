{
  "top": "cluny_ntx",
  "files": [
    "rtl/ntx_sram_256x32.sv",
    "rtl/ntx_clock_gate.sv",
    "rtl/ntx_sync_bit.sv",
    "rtl/ntx_reset_sync.sv",
    "rtl/ntx_map_port.sv",
    "rtl/ntx_mask.sv",
    "rtl/ntx_delay.sv",
    "rtl/ntx_insert.sv",
    "rtl/ntx_carrier_port.sv",
    "rtl/ntx_carrier_path.sv",
    "rtl/ntx_cmac.sv",
    "rtl/ntx_engine_capture.sv",
    "rtl/ntx_engine_issue.sv",
    "rtl/ntx_engine_mac.sv",
    "rtl/ntx_engine_results.sv",
    "rtl/ntx_engine.sv",
    "rtl/ntx_ramp_table.sv",
    "rtl/ntx_ramp.sv",
    "rtl/ntx_window_input.sv",
    "rtl/ntx_window_position.sv",
    "rtl/ntx_window_multiplier.sv",
    "rtl/ntx_window_output.sv",
    "rtl/ntx_window.sv",
    "rtl/ntx_registers.sv",
    "rtl/ntx_ring_node.sv",
    "rtl/cluny_ntx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "clk_ring", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cluny_ntx_tb",
    "files": ["tb/cluny_ntx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=depth",
      "+test=rolloff",
      "+test=errors",
      "+test=ring",
      "+test=idle",
      "+test=last_beat",
      "+test=resets +seed=4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ntx_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_carriers_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
