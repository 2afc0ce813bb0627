{
  "top": "saurashtra_sc",
  "files": [
    "rtl/sc_pkg.sv",
    "rtl/sc_sync.sv",
    "rtl/sc_clock_gate.sv",
    "rtl/sc_ram_128x64.sv",
    "rtl/sc_ram_64x64.sv",
    "rtl/sc_secded_encode.sv",
    "rtl/sc_secded_decode.sv",
    "rtl/sc_decide.sv",
    "rtl/sc_combine.sv",
    "rtl/sc_bank.sv",
    "rtl/sc_sweep.sv",
    "rtl/sc_events.sv",
    "rtl/sc_regs.sv",
    "rtl/sc_reg_bridge.sv",
    "rtl/sc_hdr_pass.sv",
    "rtl/saurashtra_sc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "reg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "saurashtra_sc_tb",
    "files": ["models/fakeregfile_128x64.sv", "models/fakeregfile_64x64.sv", "tb/sc_model.sv", "tb/saurashtra_sc_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=refill", "+test=storm", "+test=registers", "+test=ecc",
                 "+test=events", "+test=bypass", "+test=reset_core", "+test=reset_port",
                 "+test=reset_both", "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/plan.rst",
  "model": "tb/sc_model.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/saurashtra_sc_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
