import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_scan import kit_cells  # noqa: E402

RATIO_MOST = 15.0
WINDOWS = {"workload": ("window_start_ns", "window_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}

# the testbench's own main loop, with the activity file open only between the two times given
HARNESS = """#include <cstdlib>
#include <memory>
#include <string>
#include "Vqpc_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static uint64_t plus_value(VerilatedContext* context, const char* name) {
  std::string match = context->commandArgsPlusMatch(name);
  return match.empty() ? 0 : std::strtoull(match.c_str() + std::string(name).size() + 1, nullptr, 10);
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto bench = std::make_unique<Vqpc_tb>(context.get());
  uint64_t from = plus_value(context.get(), "activity_from_ps=");
  uint64_t to = plus_value(context.get(), "activity_to_ps=");
  std::string path = context->commandArgsPlusMatch("activity_file=");
  std::unique_ptr<VerilatedSaifC> activity;
  bool done = to == 0 || path.empty();
  while (!context->gotFinish()) {
    bench->eval();
    uint64_t now = context->time();
    if (!done && !activity && now >= from) {
      activity = std::make_unique<VerilatedSaifC>();
      bench->trace(activity.get(), 99);
      activity->open(path.substr(std::string("+activity_file=").size()).c_str());
    }
    if (activity) {
      activity->dump(now);
      if (now >= to) {
        activity->close();
        activity.reset();
        done = true;
      }
    }
    if (!bench->eventsPending()) break;
    context->time(bench->nextTimeSlot());
  }
  bench->final();
  return 0;
}
"""

# standard-cell power of the block over one window: the Total row of the report less its Macro row
POWER = """read_lef {tech_lef}
foreach lef {{{lefs}}} {{
  read_lef $lef
}}
foreach lib {{{libs}}} {{
  read_liberty $lib
}}
read_verilog {slice_netlist}
read_verilog {top_netlist}
link_design -hier qpc_top
read_spef {top_spef}
foreach index {{0 1 2 3 4 5 6 7}} {{
  read_spef -path u_slice$index {slice_spef}
}}
read_sdc {sdc}
set_propagated_clock [all_clocks]
read_saif -scope qpc_tb/dut {activity}
with_output_to_variable report {{report_power -digits 6}}
puts $report
foreach line [split $report "\\n"] {{
  if {{[regexp {{^(Macro|Total)\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)}} $line -> group total]}} {{
    puts "power $group $total"
  }}
}}
"""


def fail(text):
    print(f"power: FAIL, {text}")
    sys.exit(1)


def build(args, out):
    cells = kit_cells(out, [args.top_netlist, args.slice_netlist])
    harness = out / "harness.cpp"
    harness.write_text(HARNESS)
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "-j", "4", "--build-jobs", "4", "-O1",
               "--trace-saif", "--trace-underscore", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING",
               "--top-module", "qpc_tb", "-Mdir", str(out / "obj"), "-o", "bench",
               str(harness), str(cells), args.slice_netlist, args.top_netlist] + args.model + args.bench
    with open(out / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the gate-level testbench did not build, see {out / 'build.log'}")


def simulate(out, test, extra, log_name):
    command = [str(out / "obj" / "bench"), f"+test={test}", "+verilator+seed+1"] + extra
    result = subprocess.run(command, capture_output=True, text=True)
    (out / log_name).write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "BENCH PASS" not in result.stdout:
        fail(f"+test={test} did not pass on the netlists, see {out / log_name}")
    return dict(re.findall(r"^FIGURE (\w+) (\d+)", result.stdout, re.M))


def activity(args, out, test):
    figures = simulate(out, test, [], f"{test}.log")
    start, end = WINDOWS[test]
    if start not in figures or end not in figures:
        fail(f"+test={test} printed no {start} and {end}")
    window = (int(figures[start]) * 1000, int(figures[end]) * 1000)
    path = out / f"{test}.saif"
    path.unlink(missing_ok=True)
    simulate(out, test, [f"+activity_from_ps={window[0]}", f"+activity_to_ps={window[1]}", f"+activity_file={path}"],
             f"{test}.activity.log")
    if not path.is_file():
        fail(f"no activity written for +test={test}")
    return path, window


def cell_power(args, out, name, path):
    script = out / f"{name}.power.tcl"
    script.write_text(POWER.format(
        tech_lef=args.tech_lef, lefs=" ".join(args.lef), libs=" ".join(args.lib),
        slice_netlist=args.slice_netlist, top_netlist=args.top_netlist, top_spef=args.top_spef,
        slice_spef=args.slice_spef, sdc=args.sdc, activity=path))
    result = subprocess.run(shlex.split(args.timer) + [str(script)], capture_output=True, text=True)
    (out / f"{name}.power.log").write_text(result.stdout + result.stderr)
    groups = dict(re.findall(r"^power (Macro|Total) (\S+)", result.stdout, re.M))
    if result.returncode != 0 or "Total" not in groups:
        fail(f"no power report for the {name} window, see {out / (name + '.power.log')}")
    return float(groups["Total"]) - float(groups.get("Macro", 0.0))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--bench", action="append", default=[])
    parser.add_argument("--timer", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--activity", nargs=2, metavar=("WORKLOAD", "IDLE"),
                        help="activity files of both windows, in place of the simulation")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    started = time.time()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    inputs = [args.top_netlist, args.slice_netlist, args.top_spef, args.slice_spef, args.sdc, args.tech_lef]
    inputs += args.lef + args.lib + args.model + args.bench + (args.activity or [])
    for path in inputs:
        if not Path(path).is_file():
            fail(f"input {path} is missing")

    windows = {}
    if args.activity:
        files = dict(zip(("workload", "idle"), args.activity))
    else:
        if not args.bench:
            fail("no testbench files given")
        build(args, out)
        files = {}
        for test in ("workload", "idle"):
            files[test], windows[test] = activity(args, out, test)
    simulated = time.time()

    power = {test: cell_power(args, out, test, path) for test, path in files.items()}
    ratio = 100.0 * power["idle"] / power["workload"] if power["workload"] > 0 else float("inf")
    for test in ("workload", "idle"):
        span = f", {windows[test][0] / 1000:.0f} to {windows[test][1] / 1000:.0f} ns" if test in windows else ""
        print(f"{test} window{span}: standard-cell power {power[test] * 1000:.3f} mW")
    verdict = "PASS" if ratio <= RATIO_MOST else "FAIL"
    spent = f"simulation {simulated - started:.0f} s, " if windows else ""
    print(f"power: {verdict}, idle standard-cell power {ratio:.1f}% of the sustained workload's (at most {RATIO_MOST:g}%; "
          f"{spent}power {time.time() - simulated:.0f} s)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
