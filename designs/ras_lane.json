{
  "top": "ras_lane",
  "files": [
    "rtl/ras_pkg.sv",
    "rtl/ras_clock_gate.sv",
    "rtl/ras_reset_sync.sv",
    "rtl/ras_skid_buffer.sv",
    "rtl/ras_edge_intake.sv",
    "rtl/ras_edge_matcher.sv",
    "rtl/ras_aet_ram.sv",
    "rtl/ras_aet.sv",
    "rtl/ras_smooth_filter.sv",
    "rtl/ras_store_gate.sv",
    "rtl/ras_store_word.sv",
    "rtl/ras_edge_store.sv",
    "rtl/ras_renderer.sv",
    "rtl/ras_lane_ctrl.sv",
    "rtl/ras_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "ras_tb",
    "files": [
      "rtl/ras_regs.sv",
      "rtl/ras.sv",
      "tb/ras_tb_pkg.sv",
      "tb/ras_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_lane[0].u_lane",
    "plusargs": [
      "+test=workload +verilator+error+limit+1000",
      "+test=dense,random +verilator+error+limit+1000",
      "+test=resets,regs,lane_bus,lane_bank_reset,lane_test_mode,lane_stall +verilator+error+limit+1000",
      "+test=enable,straight,window_bits,idle_burst +verilator+error+limit+1000",
      "+test=pitch,backpressure,short_lines +verilator+error+limit+1000",
      "+test=store_resets,store_commit,window_commit,first_window +verilator+error+limit+1000",
      "+test=store_disable,window_edge,disable_line,disable_idle +verilator+error+limit+1000",
      "+test=limits +verilator+error+limit+1000",
      "+test=core_reset +verilator+error+limit+1000",
      "+test=stall +verilator+error+limit+1000",
      "+test=ctrl_reset +verilator+error+limit+1000",
      "+test=commit +verilator+error+limit+1000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ras_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/ras_lane/config.mk", "sdc": ["constraints/ras_lane_func.sdc"]},
  "goal": {"figure": "bench_line_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
