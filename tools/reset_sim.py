#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", default="rtl", help="folder of the RTL to simulate")
parser.add_argument("--models", default="tb/models", help="folder of the macro and clock gate models")
parser.add_argument("--work", default="build/checks/reset_sim")
parser.add_argument("--timeout", type=int, default=120, help="seconds for each of compile and run")
args = parser.parse_args()

CONTROL = ["in_credit", "eg_valid", "eg_sop", "eg_eop", "scan_out", "pt_out_valid"]
SCENARIOS = ["idle", "traffic"]
TRAFFIC_EGRESS_BEATS = 7

results = []


def record(ok, what):
    results.append(ok)
    print(f"{'pass' if ok else 'FAIL'}  {what}")


def finish():
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


# TESTBENCH
# Header fields: dst 15:0, src 31:16, kind 33:32, alg 35:34, ctx 52:45, len 62:60.
TESTBENCH = """`timescale 1ns/1ps
module reset_tb;

  localparam logic [15:0] NODE = 16'h0005;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_sop = 1'b0;
  logic         in_eop = 1'b0;
  logic [63:0]  in_hdr = 'x;
  logic [255:0] in_data = 'x;
  logic         eg_credit = 1'b0;
  logic         pt_in_valid = 1'b0;
  logic [543:0] pt_in_data = 'x;
  logic         in_credit;
  logic         eg_valid;
  logic         eg_sop;
  logic         eg_eop;
  logic [63:0]  eg_hdr;
  logic [255:0] eg_data;
  logic         pt_out_valid;
  logic [543:0] pt_out_data;
  logic [15:0]  scan_out;

  cancan_cre dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .node_id      (NODE),
    .in_valid     (in_valid),
    .in_sop       (in_sop),
    .in_eop       (in_eop),
    .in_hdr       (in_hdr),
    .in_data      (in_data),
    .in_credit    (in_credit),
    .eg_valid     (eg_valid),
    .eg_sop       (eg_sop),
    .eg_eop       (eg_eop),
    .eg_hdr       (eg_hdr),
    .eg_data      (eg_data),
    .eg_credit    (eg_credit),
    .pt_in_valid  (pt_in_valid),
    .pt_in_data   (pt_in_data),
    .pt_out_valid (pt_out_valid),
    .pt_out_data  (pt_out_data),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  always #5 clk = ~clk;

  function automatic logic [63:0] header(logic [15:0] dst, logic [1:0] kind, logic [1:0] alg, logic [7:0] ctx,
                                         logic [2:0] beats_minus_one);
    header = '0;
    header[15:0] = dst;
    header[31:16] = 16'h0042;
    header[33:32] = kind;
    header[35:34] = alg;
    header[52:45] = ctx;
    header[62:60] = beats_minus_one;
  endfunction

  // PACKETS
  // A forwarded DATA packet, a COLL packet refused for its invalid entry, another DATA packet, then VALIDATE and
  // FREE of one entry. Data stays unknown throughout, so it must not reach any control output.
  localparam int BEATS = 7;
  logic [63:0] beat_hdr [BEATS];
  logic        beat_sop [BEATS];
  logic        beat_eop [BEATS];

  initial begin
    beat_hdr[0] = header(16'h1234, 2'd0, 2'd0, 8'd0, 3'd2);
    beat_hdr[1] = 'x;
    beat_hdr[2] = 'x;
    beat_hdr[3] = header(NODE, 2'd1, 2'd0, 8'd7, 3'd0);
    beat_hdr[4] = header(16'h0777, 2'd0, 2'd0, 8'd0, 3'd0);
    beat_hdr[5] = header(NODE, 2'd2, 2'd1, 8'd9, 3'd0);
    beat_hdr[6] = header(NODE, 2'd2, 2'd2, 8'd9, 3'd0);
    for (int i = 0; i < BEATS; i++) begin
      beat_sop[i] = i != 1 && i != 2;
      beat_eop[i] = i >= 2;
    end
  end

  // STIMULUS
  // rst_n is low for 4 cycles and reset ends on the third rising edge after it rises.
  string scenario;
  int    cycle = 0;
  int    reset_end = 7;
  int    credits = 0;
  int    sent = 0;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) begin
      $display("ERROR no scenario");
      $finish;
    end
    #40 rst_n = 1'b1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    pt_in_valid <= (cycle % 3) != 1;
    eg_credit <= cycle >= reset_end && cycle < reset_end + 16;
    if (scenario == "traffic" && cycle >= reset_end) begin
      credits <= credits + (in_credit === 1'b1) - (in_valid === 1'b1);
      if (sent < BEATS && credits + (in_credit === 1'b1) - (in_valid === 1'b1) > 0) begin
        in_valid <= 1'b1;
        in_sop <= beat_sop[sent];
        in_eop <= beat_eop[sent];
        in_hdr <= beat_hdr[sent];
        sent <= sent + 1;
      end else begin
        in_valid <= 1'b0;
        in_sop <= 1'b0;
        in_eop <= 1'b0;
        in_hdr <= 'x;
      end
    end
  end

  // CHECKS
  // Outputs are sampled mid-cycle. pt_out_valid is checked from the second edge, during reset as well.
  localparam int CHECKED = 48;
  int unknown [6];
  int first [6];
  int checked [6];
  int egress_beats = 0;
  logic [5:0] sample;

  initial begin
    for (int i = 0; i < 6; i++) begin
      unknown[i] = 0;
      first[i] = -1;
      checked[i] = 0;
    end
  end

  always @(negedge clk) begin
    sample[0] = $isunknown(in_credit);
    sample[1] = $isunknown(eg_valid);
    sample[2] = $isunknown(eg_sop);
    sample[3] = $isunknown(eg_eop);
    sample[4] = $isunknown(scan_out);
    sample[5] = $isunknown(pt_out_valid);
    for (int i = 0; i < 6; i++) begin
      if (cycle >= reset_end || (i == 5 && cycle >= 2)) begin
        checked[i] = checked[i] + 1;
        if (sample[i]) begin
          if (first[i] < 0) first[i] = cycle;
          unknown[i] = unknown[i] + 1;
        end
      end
    end
    if (cycle >= reset_end && eg_valid === 1'b1) egress_beats = egress_beats + 1;
    if (cycle == reset_end + CHECKED) begin
      $display("RESULT in_credit %0d %0d %0d", checked[0], unknown[0], first[0]);
      $display("RESULT eg_valid %0d %0d %0d", checked[1], unknown[1], first[1]);
      $display("RESULT eg_sop %0d %0d %0d", checked[2], unknown[2], first[2]);
      $display("RESULT eg_eop %0d %0d %0d", checked[3], unknown[3], first[3]);
      $display("RESULT scan_out %0d %0d %0d", checked[4], unknown[4], first[4]);
      $display("RESULT pt_out_valid %0d %0d %0d", checked[5], unknown[5], first[5]);
      $display("EGRESS %0d", egress_beats);
      $finish;
    end
  end

endmodule
"""

# COMPILE
os.makedirs(args.work, exist_ok=True)
rtl = sorted(glob.glob(os.path.join(args.rtl, "*.sv")))
models = sorted(glob.glob(os.path.join(args.models, "*.v")))
bench = os.path.join(args.work, "reset_tb.sv")
with open(bench, "w") as handle:
    handle.write(TESTBENCH)
image = os.path.join(args.work, "reset_tb.vvp")
if os.path.exists(image):
    os.remove(image)

version = ""
if shutil.which("iverilog") and shutil.which("vvp"):
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()[0]
major = re.search(r"version (\d+)", version)
if not major or int(major.group(1)) < 13:
    record(False, f"Icarus 13 or later in PATH ({version or 'none found'})")
    finish()
if not rtl or not models:
    record(False, f"RTL in {args.rtl} and models in {args.models}")
    finish()

sources = rtl + models
command = ["iverilog", "-g2012", "-o", image, "-s", "reset_tb", bench] + sources
try:
    compiled = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    compile_log = compiled.stdout + compiled.stderr
    compile_ok = compiled.returncode == 0 and os.path.exists(image)
except subprocess.TimeoutExpired:
    compile_log = f"timed out after {args.timeout} s\n"
    compile_ok = False
with open(os.path.join(args.work, "compile.log"), "w") as handle:
    handle.write(compile_log)

# Icarus warns that it makes some always_comb blocks sensitive to whole vectors; that changes no value.
serious = [line for line in compile_log.splitlines() if line and "constant selects in always_* processes" not in line]
for line in serious[:20]:
    print(f"  {line}")
record(compile_ok, f"Icarus compiles {len(sources)} files with the testbench")
if not compile_ok:
    finish()

# RUN EACH SCENARIO
for scenario in SCENARIOS:
    try:
        run = subprocess.run(["vvp", "-n", image, f"+scenario={scenario}"], capture_output=True, text=True,
                             timeout=args.timeout)
        run_log = run.stdout + run.stderr
        run_ok = run.returncode == 0
    except subprocess.TimeoutExpired:
        run_log = f"timed out after {args.timeout} s\n"
        run_ok = False
    with open(os.path.join(args.work, f"{scenario}.log"), "w") as handle:
        handle.write(run_log)

    found = {}
    egress = None
    for line in run_log.splitlines():
        match = re.fullmatch(r"RESULT (\w+) (\d+) (\d+) (-?\d+)", line.strip())
        if match:
            found[match.group(1)] = tuple(int(value) for value in match.groups()[1:])
        match = re.fullmatch(r"EGRESS (\d+)", line.strip())
        if match:
            egress = int(match.group(1))

    for signal in CONTROL:
        if not run_ok or signal not in found:
            record(False, f"{scenario}: {signal} has no result (see {args.work}/{scenario}.log)")
            continue
        checked, unknown, first = found[signal]
        if checked == 0:
            record(False, f"{scenario}: {signal} was checked in no cycle")
        elif unknown:
            record(False, f"{scenario}: {signal} unknown in {unknown} of {checked} cycles, first in cycle {first}")
        else:
            record(True, f"{scenario}: {signal} known in all {checked} cycles")

    if scenario == "traffic":
        record(egress == TRAFFIC_EGRESS_BEATS,
               f"traffic: {egress} egress beats, {TRAFFIC_EGRESS_BEATS} expected (4 forwarded, 3 status)")

finish()
