{
  "top": "npe_tile",
  "files": ["rtl/common/*.sv", "rtl/lane/*.sv", "rtl/tile/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk",  "period_ns": 1.0,  "target_ns": 1.0},
    {"port": "rx_clk",    "period_ns": 1.0,  "target_ns": 1.0},
    {"port": "pe_clk[0]", "period_ns": 1.0,  "target_ns": 1.0},
    {"port": "pe_clk[1]", "period_ns": 1.0,  "target_ns": 1.0},
    {"port": "pe_clk[2]", "period_ns": 1.0,  "target_ns": 1.0},
    {"port": "pe_clk[3]", "period_ns": 1.0,  "target_ns": 1.0},
    {"port": "pe_clk[4]", "period_ns": 1.0,  "target_ns": 1.0},
    {"port": "pe_clk[5]", "period_ns": 1.0,  "target_ns": 1.0},
    {"port": "pe_clk[6]", "period_ns": 1.0,  "target_ns": 1.0},
    {"port": "pe_clk[7]", "period_ns": 1.0,  "target_ns": 1.0},
    {"port": "ref_clk",   "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_rx_n",  "active": "low", "sync": false},
    {"port": "rst_ref_n", "active": "low", "sync": false},
    {"port": "rst_pe_n",  "active": "low", "sync": false}
  ],
  "bench": {
    "top": "npe_tile_tb",
    "files": ["models/npe_model_pkg.sv", "tb/*.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=reset_core", "+test=reset_rx",
                 "+test=reset_ref", "+test=reset_pe", "+test=levels", "+test=memory",
                 "+test=fifo_full", "+test=misses", "+test=overrun", "+test=credits"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/npe_ref_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64", "npe_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/npe_tile/config.mk", "sdc": ["constraints/npe_tile.func.sdc"]},
  "goal": {"figure": "bench_events_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
