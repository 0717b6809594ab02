{
  "top": "betelgeuse_dir",
  "files": [
    "rtl/dir_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_reset.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/bank_*.sv",
    "rtl/dir_bank.sv",
    "rtl/pool_*.sv",
    "rtl/dir_pool.sv",
    "rtl/top_*.sv",
    "rtl/betelgeuse_dir.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "betelgeuse_dir_tb",
    "files": ["tb/dir_tb_pkg.sv", "tb/betelgeuse_dir_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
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
      "+test=random +seed=3",
      "+test=parity +sram_flip0=3000:72:81:u_bank0.u_sram1 +sram_flip1=3000:73:17:u_bank2.u_sram0 +sram_flip2=3000:-1:10:u_pool.u_sram"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dir_tb_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "dir_bank", "dir_pool"],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": ["constraints/betelgeuse_dir_func.sdc"]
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
