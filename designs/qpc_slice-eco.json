{
  "top": "qpc_slice",
  "files": ["build/eco/tree/rtl/lib/qpc_clock_gate.v", "build/eco/tree/rtl/mem/*.v",
            "build/eco/tree/rtl/slice/*.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.1235, "target_ns": 1.1235}],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": {
    "top": "qpc_tb",
    "files": ["build/eco/tree/rtl/lib/qpc_clock_mux.v", "build/eco/tree/rtl/lib/qpc_reset_sync.v",
              "build/eco/tree/rtl/lib/qpc_sync.v", "build/eco/tree/rtl/top/*.v",
              "build/eco/tree/tb/qpc_tb_pkg.sv", "build/eco/tree/tb/admin_model.sv",
              "build/eco/tree/tb/backend_model.sv", "build/eco/tree/tb/fabric_model.sv",
              "build/eco/tree/tb/transport_model.sv", "build/eco/tree/tb/port_monitor.sv",
              "build/eco/tree/tb/qpc_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": ["+test=workload", "+test=idle", "+test=hot", "+test=cold", "+test=drain", "+test=errors",
                 "+test=errors_eco", "+test=backpressure", "+test=core_reset", "+test=ring_reset", "+test=review"]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": ["fakeram7_128x64", "fakeram7_256x32", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/qpc_slice.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
