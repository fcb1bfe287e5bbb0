import argparse
import math
import os
import re
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 8
SCAN_FLOP = re.compile(r"^\s*SDF\w+_ASAP7_75t_(?:R|L|SL)\s", re.M)
SLICE_INSTANCE = re.compile(r"^\s*qpc_slice\s", re.M)
PHYSICAL_CELL = re.compile(r"^\s*(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_(R|L|SL)\s+\S+\s*\(\s*\)\s*;\s*$")

# the slice is built once as a block of its own under the top, where Verilator would
# otherwise take the whole hierarchy in one piece and run out of time and memory
HIERARCHY = """`verilator_config
hier_block -module "qpc_slice"
"""

# a chain is read as matched when this many bits of its own pattern come out in order, which
# a wrong chain or a random start state passes with a chance of 2^-256
WINDOW = 256

# the shift runs for twice the mean chain length, so a chain may come out up to twice as long
# as an even split before it reads as broken
SPREAD = 2

TESTBENCH = """`timescale 1ns/1ps
module scan_shift_tb;
  reg        shift_clock = 1'b0;
  reg  [7:0] pattern_in = 8'd0;
  wire [7:0] pattern_out;
  reg [31:0] state [0:7];
  integer    cycle;
  integer    chain;

  {instance}

  // one 32-bit LFSR a chain, seeded apart, so that every chain carries a pattern of its own
  initial begin
    for (chain = 0; chain < 8; chain = chain + 1)
      state[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      for (chain = 0; chain < 8; chain = chain + 1) begin
        state[chain] = {{state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]}};
        pattern_in[chain] = state[chain][0];
      end
      #5 shift_clock = 1'b1;
      #4 $display("shift %b %b", pattern_in, pattern_out);
      #1 shift_clock = 1'b0;
    end
    $finish;
  end
endmodule
"""

SLICE_INSTANCE_TEXT = """qpc_slice dut (
    .clk      (shift_clock),
    .scan_en  (1'b1),
    .scan_in  (pattern_in),
    .scan_out (pattern_out)
  );"""

# latch open while the clock is low, so that the enable is held through the high phase
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enabled;
  always @(CLK or ENA or SE)
    if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""

TOP_INSTANCE_TEXT = """qpc_top dut (
    .core_clk  (1'b0),
    .ring_clk  (1'b0),
    .scan_clk  (shift_clock),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (pattern_in),
    .scan_out  (pattern_out)
  );"""


def fail(text):
    print(f"scan-shift: FAIL, {text}")
    sys.exit(1)


# cell models come from the kit's Liberty, because the kit's Verilog flops race behind a clock
# tree in Verilator and a chain then reads about half its length; Liberty gives the clock
# gates as a state table with no model, so their model is written here
def kit_cells(out, netlists):
    libraries = os.environ.get("LIB_SLOW", "").split()
    if not libraries or not all(Path(library).is_file() for library in libraries):
        fail("the slow corner's Liberty (LIB_SLOW) is missing")
    path = out / "cells.v"
    script = f"read_liberty -ignore_miss_func -ignore_miss_dir {' '.join(libraries)}; write_verilog -noattr {path}"
    with open(out / "cells.log", "w") as log:
        if subprocess.run(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT,
                          env=dict(os.environ, TMPDIR="/tmp")).returncode != 0:
            fail(f"the cell models were not written, see {out / 'cells.log'}")
    modelled = set(re.findall(r"^module\s+(\w+)", path.read_text(), re.M))
    used = set()
    for netlist in netlists:
        used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", Path(netlist).read_text(), re.M))
    with open(path, "a") as handle:
        for cell in sorted(used - modelled):
            if cell.startswith("ICG"):
                handle.write(CLOCK_GATE.format(name=cell))
            elif re.match(r"(FILLER|DECAP|TAPCELL)", cell):
                handle.write(f"module {cell};\nendmodule\n")
            else:
                fail(f"no model of {cell}")
    return path


# fill, decap and tap cells carry no logic and would double the build
def logic_netlist(path, out):
    copy = out / f"{Path(path).parent.name}.{Path(path).stem}.logic.v"
    with open(path) as source, open(copy, "w") as target:
        for line in source:
            if not PHYSICAL_CELL.match(line):
                target.write(line)
    return str(copy)


def scan_flops(path):
    text = Path(path).read_text()
    return len(SCAN_FLOP.findall(text)), len(SLICE_INSTANCE.findall(text))


def matched(out_bits, in_bits, inverted):
    pattern = in_bits[:WINDOW]
    if inverted:
        pattern = pattern.translate(str.maketrans("01", "10"))
    at = out_bits.find(pattern)
    if at < 0:
        return None
    tail = out_bits[at:]
    expected = in_bits[:len(tail)]
    if inverted:
        expected = expected.translate(str.maketrans("01", "10"))
    return at if tail == expected else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slice-netlist", help="the slice's netlist, linked under the top")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    started = time.time()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlists = [args.netlist] + ([args.slice_netlist] if args.level == "top" else [])
    for path in netlists + args.model:
        if not path or not Path(path).is_file():
            fail(f"input {path or '(slice netlist)'} is missing")

    # every scan flop of the level, slices included at the top
    flops, slices = scan_flops(args.netlist)
    if args.level == "top":
        slice_flops, _ = scan_flops(args.slice_netlist)
        flops += slices * slice_flops
    if flops < CHAINS:
        fail(f"{flops} scan flops in {args.netlist}")
    cycles = SPREAD * math.ceil(flops / CHAINS) + WINDOW

    instance = SLICE_INSTANCE_TEXT if args.level == "slice" else TOP_INSTANCE_TEXT
    bench = out / "scan_shift_tb.v"
    bench.write_text(TESTBENCH.format(instance=instance, cycles=cycles))
    netlists = [logic_netlist(path, out) for path in netlists]
    cells = kit_cells(out, netlists)
    hierarchy = []
    if args.level == "top":
        (out / "hierarchy.vlt").write_text(HIERARCHY)
        hierarchy = ["--hierarchical", str(out / "hierarchy.vlt")]

    # unconnected functional inputs stay low, and the clock gates pass the shift clock on SE.
    # The top is compiled by one job: the simulator's makefile for a hierarchical build names
    # the slice's wrapper and its makefile as two targets of one rule, so that parallel jobs
    # can build the slice twice at once, and one compiler then reads a precompiled header that
    # the other is rewriting (seen once as a bus error in the compiler, with two builds of the
    # slice in the log).
    jobs = "1" if args.level == "top" else "4"
    build = ["verilator", "--binary", "--timing", "-j", "4", "--build-jobs", jobs, "-O1",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-PINMISSING",
             "--x-initial", "unique", "--x-assign", "unique", "--top-module", "scan_shift_tb",
             "-Mdir", str(out / "obj"), "-o", "scan_shift"] + hierarchy + [str(bench), str(cells)] + netlists + args.model
    with open(out / "build.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the netlist did not build, see {out / 'build.log'}")
    built = time.time()

    run = [str(out / "obj" / "scan_shift"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    result = subprocess.run(run, capture_output=True, text=True)
    (out / "shift.log").write_text(result.stdout + result.stderr)
    samples = [line.split()[1:] for line in result.stdout.splitlines() if line.startswith("shift ")]
    if result.returncode != 0 or len(samples) != cycles:
        fail(f"the shift stopped after {len(samples)} of {cycles} cycles, see {out / 'shift.log'}")

    # bit 7 is printed first
    inputs = ["".join(sample[0][CHAINS - 1 - chain] for sample in samples) for chain in range(CHAINS)]
    outputs = ["".join(sample[1][CHAINS - 1 - chain] for sample in samples) for chain in range(CHAINS)]

    faults = []
    lengths = []
    for chain in range(CHAINS):
        found = None
        for source in [chain] + [other for other in range(CHAINS) if other != chain]:
            for inverted in (False, True):
                at = matched(outputs[chain], inputs[source], inverted)
                if at is not None:
                    found = (source, at + 1, inverted)
                    break
            if found:
                break
        if found is None:
            faults.append(f"chain {chain} broken, scan_out[{chain}] carries no shifted pattern")
            continue
        source, length, inverted = found
        if source != chain:
            faults.append(f"chain {chain} crossed, scan_out[{chain}] carries the pattern of scan_in[{source}] after {length} flops")
            continue
        # every scan flop gives QN alone, so a chain of n flops inverts n times
        if inverted != (length % 2 == 1):
            faults.append(f"chain {chain} of {length} flops comes out {'inverted' if inverted else 'true'}, "
                          f"against an {'odd' if length % 2 else 'even'} count of inverting flops")
        lengths.append(length)
        print(f"chain {chain}: {length} flops")

    if len(lengths) == CHAINS and sum(lengths) != flops:
        faults.append(f"the chains hold {sum(lengths)} flops, the netlist {flops} scan flops")

    timing = f"build {built - started:.0f} s, shift {time.time() - built:.0f} s"
    if faults:
        for fault in faults:
            print(fault)
        fail(f"{len(faults)} of {CHAINS} chains faulty on {args.level} ({cycles} shift cycles; {timing})")
    print(f"scan-shift: PASS, {args.level} {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{flops} scan flops in all ({cycles} shift cycles; {timing})")


if __name__ == "__main__":
    main()
