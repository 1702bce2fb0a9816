{
  "top": "reedmace_xbar",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/sync_reset.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/voq_ram.sv",
    "rtl/lnk_ingress.sv",
    "rtl/voq_read.sv",
    "rtl/allocator.sv",
    "rtl/credit_pool.sv",
    "rtl/vault_port.sv",
    "rtl/vault_counters.sv",
    "rtl/core_reset.sv",
    "rtl/ctl_regs.sv",
    "rtl/clock_ctrl.sv",
    "rtl/reedmace_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "clk_lnk0", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "clk_lnk1", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "clk_lnk2", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "clk_lnk3", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_lnk0_n", "active": "low", "sync": false},
    {"port": "rst_lnk1_n", "active": "low", "sync": false},
    {"port": "rst_lnk2_n", "active": "low", "sync": false},
    {"port": "rst_lnk3_n", "active": "low", "sync": false},
    {"port": "rst_ctl_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "reedmace_xbar_tb",
    "files": ["tb/reedmace_xbar_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mixed",
      "+test=hot_vault",
      "+test=starve",
      "+test=bad_packets",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_ctl",
      "+test=hash_reset",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/reference.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_line_rate_permille", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Switch/Router Architectures: Systems with Crossbar Switch Fabrics, section 2.5.4"]}
}
