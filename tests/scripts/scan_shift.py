#!/usr/bin/env python3

import argparse
import gzip
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

PATTERN_BITS = 160
LIBRARY_GROUPS = ["AO", "OA", "SIMPLE", "INVBUF", "SEQ"]
THRESHOLDS = ["RVT", "LVT", "SLVT"]

# The macros are stubs with their pins. They are not on the chains.
MACRO_STUBS = """
module fakeram7_128x64 (output [63:0] rd_out, input [6:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in);
  assign rd_out = 64'd0;
endmodule

module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in);
  assign rd_out = 128'd0;
endmodule
"""

# read_liberty leaves the integrated clock gate out, so it is written here from the Liberty's
# latch_posedge_precontrol description.
CLOCK_GATE = """
module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    if not path.is_file():
        fail(f"no chain report {path}")
    for line in path.read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) < 6 or not fields[0].isdigit():
            continue
        chains[int(fields[0])] = {"clock": fields[1], "flops": int(fields[2]), "into": fields[5]}
    if not chains:
        fail(f"no chains in {path}")
    return chains


def read_ports(netlist, module):
    text = netlist.read_text()
    start = re.search(rf"^module\s+{module}\b", text, re.M)
    if not start:
        fail(f"module {module} not in {netlist}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            high = int(width[1:].split(":")[0]) if width else 0
            ports.append((direction, name.strip(), high + 1))
    return ports


def build_cells(folder, netlists):
    used = set()
    for netlist in netlists:
        used.update(re.findall(r"\b([A-Za-z0-9]+_ASAP7_75t_(?:R|L|SL))\b", netlist.read_text()))
    library = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    reads = []
    for group in LIBRARY_GROUPS:
        for threshold in THRESHOLDS:
            matches = sorted(library.glob(f"asap7sc7p5t_{group}_{threshold}_TT_nldm_2*.lib*"))
            if not matches:
                fail(f"no {group} {threshold} Liberty in {library}")
            target = folder / f"{group}_{threshold}.lib"
            opener = gzip.open if matches[0].suffix == ".gz" else open
            with opener(matches[0], "rb") as source, open(target, "wb") as copy:
                shutil.copyfileobj(source, copy)
            reads.append(f"read_liberty -ignore_miss_func {target}")
    script = "; ".join(reads + [f"write_verilog -noattr {folder / 'cells.v'}"])
    result = subprocess.run([os.environ.get("YOSYS", "yosys"), "-q", "-p", script], capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        fail(f"cell models from Liberty: {result.stderr.strip()[-400:]}")
    models = (folder / "cells.v").read_text()
    gates = sorted(cell for cell in used if cell.startswith("ICG"))
    with open(folder / "cells.v", "a") as handle:
        for gate in gates:
            handle.write(CLOCK_GATE.format(name=gate))
    missing = sorted(cell for cell in used if not cell.startswith("ICG") and f"module {cell}(" not in models)
    if missing:
        fail(f"no model for {', '.join(missing)}")


def write_harness(folder, top, ports, lengths):
    lines = ["`timescale 1ns/1ps", "module scan_harness;"]
    connections = []
    for direction, name, width in ports:
        declared = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            lines.append(f"  logic {declared}{name} = '0;")
        else:
            lines.append(f"  wire {declared}{name};")
        connections.append(f".{name}({name})")
    chains = len(lengths)
    longest = max(lengths)
    lines += [f"  {top} dut ({', '.join(connections)});",
              f"  int lengths [{chains}] = '{{{', '.join(str(length) for length in lengths)}}};",
              f"  bit pattern [{chains}][{longest + PATTERN_BITS + 2}];",
              "  int errors = 0;",
              "  logic [63:0] state;",
              "  initial begin",
              "    state = 64'h9E37_79B9_7F4A_7C15;",
              f"    for (int chain = 0; chain < {chains}; chain++)",
              f"      for (int bit_index = 0; bit_index < {longest + PATTERN_BITS + 2}; bit_index++) begin",
              "        state = state ^ (state << 13);",
              "        state = state ^ (state >> 7);",
              "        state = state ^ (state << 17);",
              "        pattern[chain][bit_index] = state[40];",
              "      end",
              "    scan_en = 1'b1;"]
    for name in ("rst_n", "cfg_rst_n"):
        if any(port[1] == name for port in ports):
            lines.append(f"    {name} = 1'b1;")
    clocks = [name for _, name, _ in ports if name in ("clk", "cfg_clk")]
    lines += [f"    for (int edge_index = 1; edge_index <= {longest + PATTERN_BITS}; edge_index++) begin",
              f"      for (int chain = 0; chain < {chains}; chain++)",
              "        scan_in[chain] = pattern[chain][edge_index];",
              "      #5;"]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines += ["      #1;",
              f"      for (int chain = 0; chain < {chains}; chain++)",
              f"        if (edge_index >= lengths[chain] && edge_index < lengths[chain] + {PATTERN_BITS}) begin",
              "          if (scan_out[chain] !== (pattern[chain][edge_index - lengths[chain] + 1] ^ lengths[chain][0])) begin",
              "            if (errors < 8)",
              "              $display(\"chain %0d: bit %0d out at edge %0d is %b, expected %b\", chain, edge_index - lengths[chain] + 1,",
              "                       edge_index, scan_out[chain], pattern[chain][edge_index - lengths[chain] + 1] ^ lengths[chain][0]);",
              "            errors++;",
              "          end",
              "        end",
              "      #4;"]
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += ["    end",
              f"    for (int chain = 0; chain < {chains}; chain++)",
              f"      $display(\"chain %0d: %0d stages, {PATTERN_BITS} bits checked\", chain, lengths[chain]);",
              "    if (errors == 0)",
              "      $display(\"SCAN PASS\");",
              "    else",
              "      $display(\"SCAN FAIL: %0d bits wrong\", errors);",
              "    $finish;",
              "  end",
              "endmodule"]
    (folder / "scan_harness.sv").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--block", help="module of a hardened block whose chains continue the top's")
    parser.add_argument("--block-netlist", type=Path)
    parser.add_argument("--block-chains", type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--timeout", type=int, default=1500)
    arguments = parser.parse_args()

    verilate = os.environ.get("VERILATE")
    if not verilate:
        fail("VERILATE is not set")
    for path in (arguments.netlist, arguments.block_netlist):
        if path is not None and not path.is_file():
            fail(f"no netlist {path}")

    # CHAIN LENGTHS
    chains = read_chains(arguments.chains)
    block_chains = read_chains(arguments.block_chains) if arguments.block else {}
    lengths = []
    for index in sorted(chains):
        chain = chains[index]
        length = chain["flops"]
        target = re.match(r"(\w+)/scan_in\[(\d+)\]", chain["into"])
        if target:
            if int(target.group(2)) not in block_chains:
                fail(f"chain {index} continues into {chain['into']}, which has no chain report")
            length += block_chains[int(target.group(2))]["flops"]
        elif not chain["into"].startswith("scan_out"):
            fail(f"chain {index} ends in {chain['into']}")
        lengths.append(length)
    ports = read_ports(arguments.netlist, arguments.top)
    widths = {name: width for _, name, width in ports}
    if widths.get("scan_in") != len(lengths) or widths.get("scan_out") != len(lengths):
        fail(f"{len(lengths)} chains reported, scan_in has {widths.get('scan_in')} bits and scan_out {widths.get('scan_out')}")

    # MODELS AND HARNESS
    folder = arguments.out
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    netlists = [arguments.netlist] + ([arguments.block_netlist] if arguments.block else [])
    build_cells(folder, netlists)
    (folder / "macros.v").write_text(MACRO_STUBS)
    write_harness(folder, arguments.top, ports, lengths)

    # BUILD AND RUN
    sources = [folder / "cells.v", folder / "macros.v"] + netlists + [folder / "scan_harness.sv"]
    command = shlex.split(verilate) + ["--binary", "--timing", "-j", "2", "--top-module", "scan_harness", "--Mdir",
                                       str(folder / "obj"), "-o", "harness", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                                       "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN"] + [str(source) for source in sources]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"build did not finish in {arguments.timeout} s")
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"build failed, see {folder / 'build.log'}")
    try:
        result = subprocess.run([str(folder / "obj" / "harness")], capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"shift simulation did not finish in {arguments.timeout} s")
    (folder / "run.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line and not line.startswith("- ")]
    print("\n".join(lines[-(len(lengths) + 9):]))
    if result.returncode != 0 or not lines or lines[-1] != "SCAN PASS":
        fail(f"{arguments.top}: see {folder / 'run.log'}")


if __name__ == "__main__":
    main()
