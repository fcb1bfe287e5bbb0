{
  "top": "qpc_slice",
  "files": ["build/select/tree/rtl/lib/qpc_clock_gate.v", "build/select/tree/rtl/mem/*.v",
            "build/select/tree/rtl/slice/*.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.1235, "target_ns": 1.1235}],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": {
    "top": "qpc_tb",
    "files": ["build/select/tree/rtl/lib/qpc_clock_mux.v", "build/select/tree/rtl/lib/qpc_reset_sync.v",
              "build/select/tree/rtl/lib/qpc_sync.v", "build/select/tree/rtl/top/*.v",
              "build/select/tree/tb/qpc_tb_pkg.sv", "build/select/tree/tb/admin_model.sv",
              "build/select/tree/tb/backend_model.sv", "build/select/tree/tb/fabric_model.sv",
              "build/select/tree/tb/transport_model.sv", "build/select/tree/tb/port_monitor.sv",
              "build/select/tree/tb/qpc_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": ["+test=workload", "+test=idle", "+test=hot", "+test=cold", "+test=drain", "+test=errors",
                 "+test=errors_eco", "+test=errors_select", "+test=backpressure", "+test=core_reset", "+test=ring_reset", "+test=review"]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": ["fakeram7_128x64", "fakeram7_256x32", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/qpc_slice.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
