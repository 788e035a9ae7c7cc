#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

import bench_sources as sources
import cell_models

ROOT = sources.ROOT
CHAINS = 8
EXTRA_SHIFTS = 256
SHIFT_PERIOD_NS = 10.0
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


# NETLIST

def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if not token.startswith("//") and not token.startswith("/*"):
            yield token


def net_name(words, index):
    """A net reference at words[index], with a bit select if one follows."""
    name = words[index]
    index += 1
    if index < len(words) and words[index] == "[":
        end = words.index("]", index)
        name += "[" + "".join(words[index + 1:end]) + "]"
        index = end + 1
    return name, index


def read_netlist(path):
    """Instances as {name: (master, {pin: net})} and assignments as {left: right}."""
    words = list(tokens(path.read_text()))
    instances = {}
    assigns = {}
    index = words.index(";") + 1
    while index < len(words):
        word = words[index]
        if word in ("input", "output", "wire", "inout"):
            index = words.index(";", index) + 1
        elif word == "assign":
            left, index = net_name(words, index + 1)
            right, index = net_name(words, index + 1)
            assigns[left] = right
            index = words.index(";", index) + 1
        elif word == "endmodule":
            break
        else:
            master = word
            name = words[index + 1]
            pins = {}
            index += 3
            while words[index] != ")":
                if words[index] == ".":
                    pin = words[index + 1]
                    if words[index + 3] == ")":
                        net = None
                        index += 4
                    else:
                        net, index = net_name(words, index + 3)
                        index += 1
                    pins[pin] = net
                else:
                    index += 1
            instances[name] = (master, pins)
            index = words.index(";", index) + 1
    return instances, assigns


def output_pins(model_paths):
    outputs = {}
    for path in model_paths:
        source = path.read_text()
        for header in cell_models.HEADER.finditer(source):
            body = source[header.end():source.find("endmodule", header.end())]
            names = set()
            for declaration in cell_models.DIRECTION.finditer(body):
                if declaration.group(1) == "output":
                    names.update(port.strip() for port in declaration.group(2).split(","))
            for flavour in ("R", "L", "SL"):
                outputs[f"{header.group(1)}_ASAP7_75t_{flavour}"] = names
    return outputs


# CHAINS

def trace_chains(instances, assigns, outputs):
    """Length and inversion of each chain, walked back from scan_out to scan_in."""
    driver = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net is not None and pin in outputs.get(master, ()):
                driver[net] = (name, master, pin)

    chains = []
    for chain in range(CHAINS):
        net = assigns.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
        flops = 0
        inversions = 0
        visited = set()
        while True:
            while net in assigns:
                net = assigns[net]
            if net == f"scan_in[{chain}]":
                break
            if net in visited or net not in driver:
                return chains, f"chain {chain} breaks after {flops} flops: net {net} has no scan driver"
            visited.add(net)
            name, master, pin = driver[net]
            pins = instances[name][1]
            if master.startswith("SDFH") and pin == "QN":
                flops += 1
                inversions += 1
                net = pins.get("SI")
            elif master.startswith(("BUF", "HB")):
                net = pins.get("A")
            elif master.startswith(("INV", "CKINV")):
                inversions += 1
                net = pins.get("A")
            else:
                return chains, f"chain {chain} breaks after {flops} flops: {name} ({master}) drives {net}"
            if net is None:
                return chains, f"chain {chain} breaks after {flops} flops: {name} has an open scan input"
        chains.append((flops, inversions % 2))
    return chains, None


# BENCH

def bench_text(chains, seed):
    shifts = max(length for length, _ in chains) + EXTRA_SHIFTS
    lengths = ", ".join(str(length) for length, _ in chains)
    inverts = ", ".join(f"1'b{invert}" for _, invert in chains)
    half = SHIFT_PERIOD_NS / 2
    return f"""`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {CHAINS};
  localparam int SHIFTS = {shifts};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;
  bit pattern [CHAINS][SHIFTS + 1];
  int checked [CHAINS];
  int wrong [CHAINS];
  int errors = 0;

  always #{half} core_clk = ~core_clk;
  always #{half} fabric_clk = ~fabric_clk;

  bokaro dut (
    .core_clk(core_clk), .core_rst_n(1'b1), .fabric_clk(fabric_clk), .fabric_rst_n(1'b1),
    .s_axis_tvalid(1'b0), .s_axis_tready(), .s_axis_tdata(128'd0), .s_axis_tkeep(16'd0),
    .s_axis_tid(3'd0), .s_axis_tlast(1'b0), .s_axis_room(),
    .m_axis_tvalid(), .m_axis_tready(1'b0), .m_axis_tdata(), .m_axis_tkeep(), .m_axis_tid(),
    .m_axis_tlast(), .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Bit j goes in at rising edge j and leaves chain c after rising edge
  // j + LENGTH[c] - 1, inverted when the chain holds an odd number of inversions.
  initial begin
    process::self().srandom({seed});
    for (int c = 0; c < CHAINS; c++) begin
      checked[c] = 0;
      wrong[c] = 0;
      for (int j = 1; j <= SHIFTS; j++) begin
        pattern[c][j] = 1'($urandom);
      end
    end

    for (int j = 1; j <= SHIFTS; j++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern[c][j];
      end
      @(posedge core_clk);
      @(negedge core_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (j >= LENGTH[c]) begin
          checked[c]++;
          if (scan_out[c] !== (pattern[c][j - LENGTH[c] + 1] ^ INVERT[c])) begin
            wrong[c]++;
            if (wrong[c] <= 3) begin
              $error("SCAN chain %0d shift %0d: scan_out %b, expected %b", c, j, scan_out[c],
                     pattern[c][j - LENGTH[c] + 1] ^ INVERT[c]);
            end
          end
        end
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("SCAN chain %0d: %0d flops, inverted %0d, %0d bits out, %0d wrong", c, LENGTH[c], INVERT[c],
               checked[c], wrong[c]);
      errors += wrong[c];
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d wrong bits", errors);
    end
    $finish;
  end

endmodule
"""


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a stitched netlist.")
    parser.add_argument("--simulate", required=True, help="four-state simulator; takes -f LIST --top TOP")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", default="build/scan_sim")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    started = time.monotonic()
    work = ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist)
    if not netlist.exists():
        print(f"FAIL no netlist {netlist}")
        return 1
    try:
        files = sources.netlist_files(netlist, work)
    except FileNotFoundError as error:
        print(f"FAIL {error}")
        return 1

    instances, assigns = read_netlist(netlist)
    chains, problem = trace_chains(instances, assigns, output_pins(cell_models.model_paths(sources.PLATFORM_DIR)))
    scan_flops = sum(1 for master, _ in instances.values() if master.startswith("SDFH"))
    if problem:
        print(f"FAIL {problem}")
        return 1
    for chain, (length, invert) in enumerate(chains):
        print(f"chain {chain}: {length} flops, {'inverting' if invert else 'not inverting'}")
    if sum(length for length, _ in chains) != scan_flops:
        print(f"FAIL the chains hold {sum(length for length, _ in chains)} of {scan_flops} scan flops")
        return 1

    bench = work / "scan_shift_tb.sv"
    bench.write_text(bench_text(chains, args.seed))
    file_list = sources.write_list([bench] + files, work / "files.f")
    command = shlex.split(args.simulate) + ["-f", str(file_list), "--top", "scan_shift_tb"]
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        print(f"FAIL cannot start the simulator: {error}")
        return 1
    log = work / "scan_sim.log"
    log.write_text(result.stdout)

    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith("SCAN chain") or "SCAN chain" in line and "expected" in line:
            print(line.strip())
    verdict = [line for line in lines if line.startswith("SCAN PASS") or line.startswith("SCAN FAIL")]
    seconds = time.monotonic() - started
    if result.returncode == 0 and verdict == ["SCAN PASS"]:
        print(f"PASS scan shift through {len(chains)} chains, {scan_flops} flops, {seconds:.0f} s")
        return 0
    print(f"FAIL scan shift: {verdict[-1] if verdict else 'no verdict'} (exit {result.returncode}, "
          f"log {log.relative_to(ROOT) if log.is_relative_to(ROOT) else log})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
