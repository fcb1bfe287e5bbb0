{
  "top": "qpc_slice",
  "files": ["rtl/lib/qpc_clock_gate.v", "rtl/mem/*.v", "rtl/slice/*.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.1235, "target_ns": 1.1235}],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": {
    "top": "qpc_tb",
    "files": ["rtl/lib/qpc_clock_mux.v", "rtl/lib/qpc_reset_sync.v", "rtl/lib/qpc_sync.v", "rtl/top/*.v",
              "tb/qpc_tb_pkg.sv", "tb/admin_model.sv", "tb/backend_model.sv", "tb/fabric_model.sv",
              "tb/transport_model.sv", "tb/port_monitor.sv", "tb/qpc_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": ["+test=workload", "+test=idle", "+test=hot", "+test=cold", "+test=drain", "+test=errors",
                 "+test=backpressure", "+test=core_reset", "+test=ring_reset", "+test=review"]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": ["fakeram7_128x64", "fakeram7_256x32", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/qpc_slice.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
