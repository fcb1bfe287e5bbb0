import argparse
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
SCOPE = ("qpc_tb", "dut")
SLICES = 8

# every register bit of the RTL must find its flop in the netlists, bar a few that synthesis
# folds into others, or the mapped activity says little
ANNOTATED_LEAST = 90.0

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

# standard-cell power over one window is the report's Total row less its Macro row; the timer
# gives every pin of a clock network the clock's own activity, so each slice's tree below its
# root gate takes the gate's simulated activity instead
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
read_saif -scope {scope} {activity}
foreach {{slice density duty}} {{{gated}}} {{
  set pins [get_fanout -flat -from [get_pins [string cat $slice / {{{gate_output}}}]]]
  set_power_activity -pins $pins -density [expr {{$density * [sta::time_ui_sta 1.0]}}] -duty $duty
  puts "gated clock of $slice: [llength $pins] pins at $density transitions/s, high [expr {{100.0 * $duty}}]%"
}}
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
    cells = kit_cells(out, args.rtl)
    harness = out / "harness.cpp"
    harness.write_text(HARNESS)
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "-j", "4", "--build-jobs", "4",
               "--output-split", "5000", "-CFLAGS", "-O1", "--trace-saif", "--trace-max-array", "1024", "--trace-underscore", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING",
               "--top-module", "qpc_tb", "-Mdir", str(out / "obj"), "-o", "bench",
               str(harness), str(cells)] + args.model + args.rtl + args.bench
    with open(out / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the testbench did not build, see {out / 'build.log'}")


def simulate(out, test, extra, log_name):
    command = [str(out / "obj" / "bench"), f"+test={test}", "+verilator+seed+1"] + extra
    result = subprocess.run(command, capture_output=True, text=True)
    (out / log_name).write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "BENCH PASS" not in result.stdout:
        fail(f"+test={test} did not pass, see {out / log_name}")
    return dict(re.findall(r"^FIGURE (\w+) (\d+)", result.stdout, re.M))


def activity(out, test):
    figures = simulate(out, test, [], f"{test}.log")
    start, end = WINDOWS[test]
    if start not in figures or end not in figures:
        fail(f"+test={test} printed no {start} and {end}")
    window = (int(figures[start]) * 1000, int(figures[end]) * 1000)
    path = out / f"{test}.rtl.saif"
    path.unlink(missing_ok=True)
    simulate(out, test, [f"+activity_from_ps={window[0]}", f"+activity_to_ps={window[1]}", f"+activity_file={path}"],
             f"{test}.activity.log")
    if not path.is_file():
        fail(f"no activity written for +test={test}")
    return path, window


# Verilator's activity file counts the time before it was opened as time at 0, so T0 is
# taken again from the window's length and T1
def read_saif(path, start=0):
    duration = None
    nets = {}
    scope = []
    stack = []
    for token in re.findall(r"\(|\)|[^\s()]+", Path(path).read_text()):
        if token == "(":
            stack.append([])
        elif token == ")":
            frame = stack.pop()
            if frame and frame[0] == "INSTANCE":
                scope.pop()
            elif frame and frame[0] == "DURATION":
                duration = int(frame[1])
            elif stack and stack[-1] and stack[-1][0] == "NET" and frame:
                values = {item[0]: int(item[1]) for item in frame[1:] if isinstance(item, list) and len(item) == 2}
                if {"T0", "T1", "TC"} <= values.keys():
                    path_name = "/".join((scope[1:] if scope[:1] == ["TOP"] else scope) + [frame[0].replace("\\", "")])
                    nets[path_name] = (values["T1"], values["TC"])
            elif stack:
                stack[-1].append(frame)
        elif stack:
            stack[-1].append(token)
            if len(stack[-1]) == 2 and stack[-1][0] == "INSTANCE":
                scope.append(token.replace("\\", ""))
    if not duration or not nets or duration <= start:
        fail(f"{path} has no duration, no nets or no time after {start} ps")
    length = duration - start
    return length, {name: (max(0, length - t1), t1, tc) for name, (t1, tc) in nets.items()}


# register bit to flop and output pin, by the register name that synthesis keeps in each flop
def flops(netlist):
    found = {}
    text = Path(netlist).read_text()
    for match in re.finditer(r"^\s*(?:SDF|DFF)\w+_ASAP7_75t_\w+\s+\\?(\S+)\s+\((.*?)\);", text, re.M | re.S):
        name, pins = match.groups()
        output = re.search(r"\.(QN?)\(", pins)
        register = re.sub(r"\$_\w+_$", "", name)
        if output and register != name:
            found[register] = (name, output.group(1))
    return found


def rtl_name(register):
    return register.replace(".", "/")


def saif_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# the timer takes a SAIF net as a pin of its scope, so each flop's output pin stands in a scope
# of its own, inverted where the flop gives QN
def netlist_saif(rtl, top_flops, slice_flops, out, test):
    duration, nets = rtl
    prefix = "/".join(SCOPE)
    lines = []
    counts = [0, 0]

    def entry(indent, name, values, inverted):
        t0, t1, tc = values
        if inverted:
            t0, t1 = t1, t0
        lines.append(f"{indent}({saif_name(name)} (T0 {t0}) (T1 {t1}) (TX 0) (TC {tc}))")

    def annotate(flops, scope, indent):
        for register, (inst, pin) in flops.items():
            counts[1] += 1
            values = nets.get(f"{scope}/{rtl_name(register)}")
            if values is not None:
                counts[0] += 1
                lines.append(f"{indent}(INSTANCE {saif_name(inst)}\n{indent} (NET")
                entry(indent + "  ", pin, values, pin == "QN")
                lines.append(f"{indent} )\n{indent})")

    lines.append("    (NET")
    for name, values in nets.items():
        if name.count("/") == 2 and name.startswith(prefix + "/"):
            entry("      ", name.split("/")[-1], values, False)
    lines.append("    )")
    annotate(top_flops, prefix, "    ")
    gated = []
    for index in range(SLICES):
        scope = f"{prefix}/u_slice{index}"
        lines.append(f"    (INSTANCE u_slice{index}")
        annotate(slice_flops, scope, "     ")
        lines.append("    )")
        clock = nets.get(f"{scope}/gated_clk")
        if clock is None:
            fail(f"no activity of {scope}/gated_clk")
        seconds = duration * 1e-12
        gated += [f"u_slice{index}", f"{clock[2] / seconds:.6g}", f"{clock[1] / duration:.6g}"]
    path = out / f"{test}.netlist.saif"
    path.write_text("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n"
                    f"(DURATION {duration})\n(INSTANCE {SCOPE[0]}\n  (INSTANCE {SCOPE[1]}\n" + "\n".join(lines)
                    + "\n  )\n)\n)\n")
    return path, 100.0 * counts[0] / max(1, counts[1]), gated


def cell_power(args, out, name, path, gated):
    script = out / f"{name}.power.tcl"
    script.write_text(POWER.format(
        tech_lef=args.tech_lef, lefs=" ".join(args.lef), libs=" ".join(args.lib),
        slice_netlist=args.slice_netlist, top_netlist=args.top_netlist, top_spef=args.top_spef,
        slice_spef=args.slice_spef, sdc=args.sdc, scope="/".join(SCOPE), activity=path,
        gated=" ".join(gated), gate_output=args.gate_output))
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
    parser.add_argument("--rtl", action="append", default=[])
    parser.add_argument("--bench", action="append", default=[])
    parser.add_argument("--gate-output", default="u_clock_gate.u_gate/GCLK", help="the root clock gate's output in a slice")
    parser.add_argument("--timer", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--saif", nargs=2, metavar=("WORKLOAD", "IDLE"),
                        help="RTL activity of both windows, in place of the simulation")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    started = time.time()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    inputs = [args.top_netlist, args.slice_netlist, args.top_spef, args.slice_spef, args.sdc, args.tech_lef]
    inputs += args.lef + args.lib + args.model + args.rtl + args.bench + (args.saif or [])
    for path in inputs:
        if not Path(path).is_file():
            fail(f"input {path} is missing")

    windows = {}
    if args.saif:
        files = dict(zip(("workload", "idle"), args.saif))
    else:
        if not args.bench or not args.rtl:
            fail("no RTL or testbench files given")
        build(args, out)
        files = {}
        for test in ("workload", "idle"):
            files[test], windows[test] = activity(out, test)
    simulated = time.time()

    top_flops = flops(args.top_netlist)
    slice_flops = flops(args.slice_netlist)
    power = {}
    for test, path in files.items():
        start = windows[test][0] if test in windows else 0
        mapped, annotated, gated = netlist_saif(read_saif(path, start), top_flops, slice_flops, out, test)
        print(f"{test} window: {annotated:.1f}% of the netlists' flops take their register's activity")
        if annotated < ANNOTATED_LEAST:
            fail(f"only {annotated:.1f}% of the flops found their register in the {test} activity (at least {ANNOTATED_LEAST:g}%)")
        power[test] = cell_power(args, out, test, mapped, gated)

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
