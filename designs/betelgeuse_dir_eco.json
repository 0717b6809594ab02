{
  "top": "betelgeuse_dir",
  "files": [
    "build/eco/src/rtl/dir_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sync_reset.sv",
    "build/eco/src/rtl/sram_256x128.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/bank_*.sv",
    "build/eco/src/rtl/dir_bank.sv",
    "build/eco/src/rtl/pool_*.sv",
    "build/eco/src/rtl/dir_pool.sv",
    "build/eco/src/rtl/top_*.sv",
    "build/eco/src/rtl/betelgeuse_dir.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "betelgeuse_dir_tb",
    "files": ["build/eco/src/tb/dir_tb_pkg.sv", "build/eco/src/tb/betelgeuse_dir_tb.sv"],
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
  "model": "build/eco/src/tb/dir_tb_pkg.sv",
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
