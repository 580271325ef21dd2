import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="netlist written from a database by write_verilog")
parser.add_argument("--work", default=str(REPO / "build/dft/scan_shift"))
parser.add_argument("--chains", type=int, default=16)
parser.add_argument("--pattern", type=int, default=1024, help="random bits pushed through each chain after the flush")
parser.add_argument("--jobs", type=int, default=4)
args = parser.parse_args()

work = Path(args.work).resolve()
work.mkdir(parents=True, exist_ok=True)
flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
library = flow_home / "platforms/asap7/lib/NLDM"
text = Path(args.netlist).read_text()

# TOP PORTS AND CELLS
top = re.search(r"^module\s+(\S+)\s*\(", text, re.M).group(1)
header = text[:text.index(");", text.index("module")) + 2]
body = text[len(header):]
ports = []
for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
    ports.append((direction, int(msb) - int(lsb) + 1 if msb else 1, name))
names = {name for _, _, name in ports}
for needed in ("clk", "rst_n", "scan_en", "scan_in", "scan_out"):
    if needed not in names:
        sys.exit(f"FAIL  {args.netlist} has no port {needed}")

instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S)
used = {cell for cell, _, _ in instances}
scan_flops = sum(1 for cell, _, _ in instances if cell.startswith("SDFH"))
if scan_flops == 0:
    sys.exit(f"FAIL  {args.netlist} has no SDFH flops")

# CELL MODELS
# Yosys makes the models from the Liberty functions but leaves out the integrated clock gates, so every
# ICG in the netlist gets the ICGx1 model under its own name.
started = time.time()
flavors = sorted({match for cell in used for match in re.findall(r"_ASAP7_75t_(L|R|SL)$", cell)})
vt = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
liberty = []
for flavor in flavors:
    for family in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        liberty += sorted(library.glob(f"asap7sc7p5t_{family}_{vt[flavor]}_TT_nldm_*.lib*"))
script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in liberty)
script += f"write_verilog -noattr {work / 'cells.v'}\n"
(work / "cells.ys").write_text(script)
subprocess.run(["yosys", "-q", "-s", str(work / "cells.ys")], check=True)
cells = (work / "cells.v").read_text()
models = set(re.findall(r"^module\s+(\w+)", cells, re.M))

extra = []
gate = (REPO / "tb/models/ICGx1_ASAP7_75t_L.v").read_text()
for cell in sorted(used - models):
    model = REPO / f"tb/models/{cell}.v"
    if cell.startswith("ICG"):
        extra.append(gate.replace("ICGx1_ASAP7_75t_L", cell))
    elif model.exists():
        extra.append(model.read_text())
    elif all(not connections.strip() for kind, _, connections in instances if kind == cell):
        extra.append(f"module {cell};\nendmodule\n")
    else:
        sys.exit(f"FAIL  no model for {cell}")
(work / "extra.v").write_text("\n".join(extra))

# STIMULUS
# Each chain gets zeros, its own random bits, then zeros again. Each run of zeros is twice the balanced
# chain length, so the whole random part comes out of any chain up to that length, a merged pair included.
flush = 2 * -(-scan_flops // args.chains) + 64
cycles = 2 * flush + args.pattern
generator = random.Random(7)
zeros = [[0] * args.chains for _ in range(flush)]
stimulus = zeros + [[generator.getrandbits(1) for _ in range(args.chains)] for _ in range(args.pattern)] + zeros
(work / "stimulus.mem").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in stimulus))

# TESTBENCH
declarations = []
for direction, width, name in ports:
    if name in ("clk", "rst_n", "scan_en", "scan_in"):
        continue
    vector = f"[{width - 1}:0] " if width > 1 else ""
    if direction == "input":
        declarations.append(f"  logic {vector}{name} = '0;")
    else:
        declarations.append(f"  wire {vector}{name};")
(work / "scan_shift_tb.sv").write_text(f"""`timescale 1ns / 1ps
module scan_shift_tb;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [{args.chains - 1}:0] scan_in = '0;
{chr(10).join(declarations)}
  logic [{args.chains - 1}:0] stimulus [0:{cycles - 1}];
  integer response;

  {top} dut (.*);

  // 100 MHz shift clock
  always #5 clk = ~clk;

  initial begin
    $readmemb("{work / 'stimulus.mem'}", stimulus);
    response = $fopen("{work / 'response.txt'}", "w");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Sample the chain outputs, then drive the next bits ahead of the rising edge.
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clk);
      $fdisplay(response, "%b", scan_out);
      scan_in = stimulus[cycle];
    end
    $fclose(response);
    $finish;
  end
endmodule
""")

# BUILD AND RUN
build = work / "obj"
verilator = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", "scan_shift_tb",
             "--Mdir", str(build), "-o", "scan_shift_sim", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-LATCH", "-Wno-COMBDLY", "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
             str(work / "cells.v"), str(work / "extra.v"), str(Path(args.netlist).resolve()), str(work / "scan_shift_tb.sv")]
with open(work / "build.log", "w") as log:
    if subprocess.run(verilator, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
        sys.exit(f"FAIL  Verilator build, see {work / 'build.log'}")
built = time.time()
(work / "response.txt").unlink(missing_ok=True)
with open(work / "run.log", "w") as log:
    subprocess.run([str(build / "scan_shift_sim"), "+verilator+rand+reset+2", "+verilator+seed+11"],
                   stdout=log, stderr=subprocess.STDOUT, cwd=work)
finished = time.time()
response = (work / "response.txt").read_text().split() if (work / "response.txt").exists() else []
if len(response) != cycles:
    sys.exit(f"FAIL  simulation gave {len(response)} of {cycles} cycles, see {work / 'run.log'}")
print(f"{top}: {scan_flops} scan flops, {cycles} shift cycles, build {built - started:.0f} s, "
      f"run {finished - built:.1f} s")

# CHECK EVERY CHAIN
# Each SDFH stage inverts, so scan_out shows scan_in from one chain length earlier, inverted when the
# length is odd. The length is the only delay at which every sampled bit fits that rule.
passes = 0
failures = 0


def report(ok, what):
    global passes, failures
    print(f"{'pass' if ok else 'FAIL'}  {what}")
    passes += ok
    failures += not ok


lengths = []
for chain in range(args.chains):
    sent = "".join(str(row[chain]) for row in stimulus)
    inverted = sent.translate(str.maketrans("01", "10"))
    seen = "".join(line[args.chains - 1 - chain] for line in response)
    fits = [length for length in range(1, flush) if seen[length:] == (inverted if length & 1 else sent)[:cycles - length]]
    if fits:
        lengths.append(fits[0])
        report(True, f"chain {chain:2d}: {fits[0]} flops, {cycles - fits[0]} bits checked")
        continue
    wrong, length = min((sum(a != b for a, b in zip(seen[length:], inverted if length & 1 else sent)), length)
                        for length in range(1, flush))
    report(False, f"chain {chain:2d}: no length fits, best {length} flops with {wrong} of {cycles - length} bits wrong")

report(sum(lengths) == scan_flops, f"every scan flop on a chain ({sum(lengths)} of {scan_flops})")
report(len(lengths) == args.chains and max(lengths) - min(lengths) <= 1,
       f"chains balanced within one flop ({min(lengths, default=0)} to {max(lengths, default=0)})")
print(f"{passes} passed, {failures} failed")
sys.exit(1 if failures else 0)
