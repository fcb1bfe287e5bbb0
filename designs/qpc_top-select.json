{
  "top": "qpc_top",
  "files": ["build/select/tree/rtl/lib/*.v", "build/select/tree/rtl/mem/*.v", "build/select/tree/rtl/slice/*.v",
            "build/select/tree/rtl/top/*.v"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.1235, "target_ns": 1.1235},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "qpc_tb",
    "files": ["build/select/tree/tb/qpc_tb_pkg.sv", "build/select/tree/tb/admin_model.sv",
              "build/select/tree/tb/backend_model.sv", "build/select/tree/tb/fabric_model.sv",
              "build/select/tree/tb/transport_model.sv", "build/select/tree/tb/port_monitor.sv",
              "build/select/tree/tb/qpc_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=idle", "+test=hot", "+test=cold", "+test=drain", "+test=errors",
                 "+test=errors_eco", "+test=errors_select", "+test=backpressure", "+test=core_reset", "+test=ring_reset", "+test=review"]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": ["qpc_slice", "fakeram7_128x64", "fakeram7_256x32", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/qpc_top.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
