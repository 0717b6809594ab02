{
  "top": "dir_pool",
  "files": ["rtl/dir_pkg.sv", "rtl/clock_gate.sv", "rtl/sram_256x64.sv", "rtl/pool_*.sv", "rtl/dir_pool.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "betelgeuse_dir_tb",
    "files": [
      "rtl/sync_reset.sv",
      "rtl/sram_256x128.sv",
      "rtl/bank_*.sv",
      "rtl/dir_bank.sv",
      "rtl/top_*.sv",
      "rtl/betelgeuse_dir.sv",
      "tb/dir_tb_pkg.sv",
      "tb/betelgeuse_dir_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_pool",
    "plusargs": [
      "+test=workload",
      "+test=protocol",
      "+test=races",
      "+test=vector",
      "+test=recall",
      "+test=exhaust",
      "+test=reset",
      "+test=corners",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=parity +sram_flip0=3000:72:81:u_bank0.u_sram1 +sram_flip1=3000:73:17:u_bank2.u_sram0 +sram_flip2=3000:-1:10:u_pool.u_sram"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": ["constraints/dir_pool_func.sdc"]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
