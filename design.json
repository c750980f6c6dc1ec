{
  "top": "par",
  "files": [
    "rtl/par_sync.sv",
    "rtl/par_icg.sv",
    "rtl/par_rob_ram.sv",
    "rtl/par_bank_ram.sv",
    "rtl/par_reset.sv",
    "rtl/par_input.sv",
    "rtl/par_xbar.sv",
    "rtl/par_rob.sv",
    "rtl/par_join.sv",
    "rtl/par_bank.sv",
    "rtl/par.sv"
  ],
  "inc": [],
  "clocks": [{"port": "gclk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "par_tb",
    "files": ["build/bench/tb/par_tb_port_check.sv", "build/bench/tb/par_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=multicast +seed=2",
      "+test=state +seed=3",
      "+test=bad_packets +seed=4",
      "+test=credits +seed=5",
      "+test=batch_end +seed=7",
      "+test=bank +seed=8",
      "+test=reset +seed=9",
      "+test=mismatch +seed=10",
      "+test=random +seed=20",
      "+test=random +seed=24",
      "+test=random +seed=29"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/par_model.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/par/setup.tcl", "sdc": ["constraints/par_func.sdc"]},
  "goal": {"figure": "bench_prims_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
