{
  "top": "aulla_ftm",
  "files": [
    "rtl/ftm_clock_gate.sv",
    "rtl/ftm_tie.sv",
    "rtl/ftm_sync.sv",
    "rtl/ftm_increment.sv",
    "rtl/ftm_add.sv",
    "rtl/ftm_reset_sync.sv",
    "rtl/ftm_sram_256x128.sv",
    "rtl/ftm_sram_256x32.sv",
    "rtl/ftm_seq_update.sv",
    "rtl/ftm_record_update.sv",
    "rtl/ftm_bucket_update.sv",
    "rtl/ftm_bank_access.sv",
    "rtl/ftm_egress.sv",
    "rtl/ftm_ingress.sv",
    "rtl/ftm_port.sv",
    "rtl/ftm_pass_through.sv",
    "rtl/ftm_ahb_slave.sv",
    "rtl/ftm_ahb_bridge.sv",
    "rtl/ftm_regs.sv",
    "rtl/aulla_ftm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ahb_hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "aulla_ftm_tb",
    "files": ["tb/aulla_ftm_tb.sv"],
    "inc": [],
    "data": ["tests/cases/workload.hex", "tests/cases/counters.hex"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=r1", "+test=r2", "+test=r3", "+test=r4", "+test=r6",
                 "+test=r7", "+test=reset_offsets", "+test=tags", "+test=counters",
                 "+test=ahb", "+test=delay_limit"]
  },
  "spec": "doc/interface.rst",
  "model": "model/ftm_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "cycles_per_update", "claimed": 2.0},
  "lineage": {"kind": "own", "documents": []}
}
