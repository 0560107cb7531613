#!/usr/bin/env python3
"""Scan shift simulation of a netlist against its chain definitions."""

import argparse
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_LIBERTY = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
MACRO_MODELS = ["sim/fakeram_256x64.sv", "sim/fakeregfile_64x64.sv"]
EXTRA_CYCLES = 200


def report(text):
    print(f"[{time.strftime('%H:%M:%S', time.gmtime())}] scan shift: {text}", flush=True)


def stop(text):
    print(f"FAIL scan shift: {text}", flush=True)
    sys.exit(1)


def read_chains(path):
    if not os.path.exists(path):
        stop(f"{path} does not exist")
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) (\S+) (\S+) length (\d+) latches \d+ polarity ([+-])", line)
            if match:
                index = int(match.group(1))
                chains[index] = (int(match.group(4)), match.group(5) == "-")
    if not chains:
        stop(f"{path} defines no chain")
    return chains


def cells_used(netlists):
    cells = {}
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.?)", re.M)
    for netlist in netlists:
        with open(netlist) as handle:
            for master, _, first in pattern.findall(handle.read()):
                cells.setdefault(master, False)
                cells[master] |= first == "."
    return cells


def module_ports(netlist, module):
    with open(netlist) as handle:
        text = handle.read()
    body = re.search(r"^module\s+" + module + r"\b(.*?)^endmodule", text, re.M | re.S)
    if not body:
        stop(f"{netlist} has no module {module}")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body.group(1), re.M):
        for name in names.split(","):
            ports.append((direction, width, name.strip()))
    return ports


# Write the cell models
# Yosys gives functional models from the kit's Liberty, but it leaves out
# the clock gates, so their model is written here. Cells with no pins (tap
# cells) get an empty module.
def write_cell_models(cells, build):
    flavours = sorted({FLAVOURS[re.search(r"_ASAP7_75t_(\w+)$", cell).group(1)] for cell in cells})
    libraries = []
    for flavour in flavours:
        for group in ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]:
            found = sorted(glob.glob(os.path.join(KIT_LIBERTY, f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*")))
            if not found:
                stop(f"no {group} Liberty for {flavour} in {KIT_LIBERTY}")
            libraries.append(found[0])
    models = os.path.join(build, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    report(f"reading {len(libraries)} Liberty files for {', '.join(flavours)}")
    subprocess.run(["yosys", "-q", "-p", script + f"write_verilog -noattr {models}"], check=True)
    with open(models) as handle:
        modelled = set(re.findall(r"^module\s+(\w+)\(", handle.read(), re.M))
    with open(models, "a") as handle:
        for cell, has_pins in sorted(cells.items()):
            if cell in modelled:
                continue
            if cell.startswith("ICG"):
                handle.write(f"""
module {cell} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latch;
  always_latch
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
""")
            elif not has_pins:
                handle.write(f"\nmodule {cell} ();\nendmodule\n")
            else:
                stop(f"no model for {cell}")
    return models


# Write the testbench
# Every chain takes its own pseudo-random bit stream. After a chain's
# length in rising edges, each scan_out bit must equal the bit shifted in
# that many edges before, inverted where the chain definition says so.
def write_testbench(design, ports, chains, build):
    width = max(chains) + 1
    missing = [index for index in range(width) if index not in chains]
    if missing:
        stop(f"no definition for chains {missing}")
    cycles = max(length for length, _ in chains.values()) + EXTRA_CYCLES
    connections = []
    for direction, _, name in ports:
        bit = re.match(r"\\(scan_in|scan_out)\[(\d+)\]$", name)
        if name in ("clk", "ring_clk"):
            connections.append(f".{name}(clk)")
        elif name in ("test_mode", "scan_en"):
            connections.append(f".{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif bit:
            connections.append(f".{name} ({bit.group(1)}[{bit.group(2)}])")
        elif direction == "input":
            connections.append(f".{name} ('0)")
    lengths = ", ".join(str(chains[index][0]) for index in range(width))
    polarities = ", ".join("1'b1" if chains[index][1] else "1'b0" for index in range(width))
    path = os.path.join(build, "scan_shift_tb.sv")
    with open(path, "w") as handle:
        handle.write(f"""// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {width};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{polarities}}};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit shifted [CHAINS][CYCLES];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  bit [31:0] pattern [CHAINS];

  // Clocks in phase and the chains selected, as in shift mode
  {design} dut (
    {(", " + chr(10) + "    ").join(connections)}
  );

  initial begin
    int failed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h6A09_E667 ^ (32'h9E37_79B9 * (chain + 1));
      first_mismatch[chain] = -1;
    end

    // Shift one bit per 10 ns cycle and compare after each rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted[chain][cycle] = pattern[chain][0];
        scan_in[chain] = pattern[chain][0];
        pattern[chain] = {{1'b0, pattern[chain][31:1]}} ^ (pattern[chain][0] ? 32'h8020_0003 : 32'h0);
      end
      #5 clk = 1'b1;
      #2.5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (shifted[chain][cycle + 1 - LENGTH[chain]] ^ INVERTED[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle + 1;
          end
        end
      end
      #2.5 clk = 1'b0;
      if ((cycle + 1) % 200 == 0) $display("scan shift: %0d of %0d cycles shifted", cycle + 1, CYCLES);
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || checked[chain] == 0) begin
        failed++;
        $display("FAIL chain %0d: length %0d, polarity %s, %0d of %0d bits wrong from edge %0d", chain, LENGTH[chain],
                 INVERTED[chain] ? "-" : "+", mismatches[chain], checked[chain], first_mismatch[chain]);
      end else begin
        $display("PASS chain %0d: length %0d, polarity %s, %0d bits", chain, LENGTH[chain],
                 INVERTED[chain] ? "-" : "+", checked[chain]);
      end
    end
    if (failed != 0) $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    else $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
""")
    return path


# Give a netlist's bit-blasted ports back their buses
# A database writes its own ports bit by bit, while the level above
# connects the block's bus pins, so the block gets a wrapper with buses.
def bus_wrapper(netlist, build):
    with open(netlist) as handle:
        text = handle.read()
    module = re.search(r"^module\s+(\w+)", text, re.M).group(1)
    ports = module_ports(netlist, module)
    if not any(name.startswith("\\") for _, _, name in ports):
        return [netlist]
    inner = module + "_bits"
    renamed = os.path.join(build, os.path.basename(netlist))
    with open(renamed, "w") as handle:
        handle.write(re.sub(r"^module\s+" + module + r"\b", "module " + inner, text, count=1, flags=re.M))
    buses = {}
    scalars = []
    for direction, _, name in ports:
        bit = re.match(r"\\(\w+)\[(\d+)\]$", name)
        if bit:
            buses.setdefault(bit.group(1), [direction, set()])[1].add(int(bit.group(2)))
        else:
            scalars.append((direction, name))
    declarations = [f"  {direction} [{max(bits)}:{min(bits)}] {name};" for name, (direction, bits) in sorted(buses.items())]
    declarations += [f"  {direction} {name};" for direction, name in scalars]
    connections = [f".\\{name}[{bit}] ({name}[{bit}])" for name, (_, bits) in sorted(buses.items()) for bit in sorted(bits)]
    connections += [f".{name}({name})" for _, name in scalars]
    wrapper = os.path.join(build, module + "_buses.v")
    with open(wrapper, "w") as handle:
        handle.write(f"module {module} ({', '.join(sorted(buses) + [name for _, name in scalars])});\n")
        handle.write("\n".join(declarations) + "\n")
        handle.write("  /*verilator hier_block*/\n")
        handle.write(f"  {inner} bits (\n    " + ",\n    ".join(connections) + ");\nendmodule\n")
    return [renamed, wrapper]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="module at the top of the netlist")
    parser.add_argument("--netlist", required=True, action="append", help="netlist written from a database, the top first")
    parser.add_argument("--chains", required=True, help="chain definition file of the top netlist")
    parser.add_argument("--build", required=True, help="folder for the testbench and the simulator")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    os.makedirs(arguments.build, exist_ok=True)
    for netlist in arguments.netlist:
        if not os.path.exists(netlist):
            stop(f"{netlist} does not exist")
    chains = read_chains(arguments.chains)
    report(f"{len(chains)} chains of {min(l for l, _ in chains.values())} to {max(l for l, _ in chains.values())} stages in {arguments.chains}")

    # Build the simulator
    cells = cells_used(arguments.netlist)
    models = write_cell_models(cells, arguments.build)
    ports = module_ports(arguments.netlist[0], arguments.design)
    outputs = 0
    for _, width, name in ports:
        if re.match(r"\\?scan_out\b", name):
            bounds = re.match(r"\[(\d+):(\d+)\]", width)
            outputs += abs(int(bounds.group(1)) - int(bounds.group(2))) + 1 if bounds else 1
    if outputs != len(chains):
        stop(f"{arguments.netlist[0]} has {outputs} scan_out bits, but {len(chains)} chains are defined")
    bench = write_testbench(arguments.design, ports, chains, arguments.build)
    sources = [arguments.netlist[0]]
    for netlist in arguments.netlist[1:]:
        sources += bus_wrapper(netlist, arguments.build)
    objects = os.path.join(arguments.build, "obj")
    command = ["verilator", "--binary", "--timing", "--hierarchical", "-j", str(arguments.jobs), "--top-module", "scan_shift_tb",
               "--Mdir", objects, "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--x-assign", "0", "--x-initial", "0", "-O1", "--output-split", "20000",
               bench, models, *[os.path.join(ROOT, model) for model in MACRO_MODELS], *sources]
    report(f"building the simulator with {len(cells)} cell types")
    with open(os.path.join(arguments.build, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                          env=dict(os.environ, MAKEFLAGS=f"-j{arguments.jobs}")).returncode != 0:
            stop(f"verilator failed, see {log.name}")

    # Shift
    report("shifting")
    result = subprocess.run([os.path.join(objects, "Vscan_shift_tb")], capture_output=True, text=True)
    lines = result.stdout.splitlines()
    with open(os.path.join(arguments.build, "shift.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    for line in lines:
        print(line, flush=True)
    passed = sum(line.startswith("PASS chain") for line in lines)
    report(f"{passed} of {len(chains)} chains shifted their pattern through")
    if result.returncode != 0 or passed != len(chains) or not any(line.startswith("SCAN SHIFT PASS") for line in lines):
        stop(f"{len(chains) - passed} of {len(chains)} chains failed, see {log.name}")


if __name__ == "__main__":
    main()
