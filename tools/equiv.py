#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
CELL_GROUPS = ("SIMPLE", "AO", "OA", "INVBUF", "SEQ")
MACROS = ("fakeram7_128x64", "fakeram_256x128")
CLOCKS = {"codebook_partition": ["clk"], "embedding_cache": ["clk", "cfg_clk"]}
SCAN_OUTPUT = "scan_out"
PARTITION = "codebook_partition"


def libraries():
    found = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in CELL_GROUPS:
            found += sorted((PLATFORM / "lib/NLDM").glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*"))
    found += [PLATFORM / f"lib/NLDM/{macro}.lib" for macro in MACROS]
    missing = [str(path) for path in found if not path.is_file()]
    if missing or len(found) != 17:
        sys.exit(f"equiv: kit libraries missing: {missing or len(found)}")
    return found


def without_port(text, top, port):
    """The netlist with one output of the top turned into a plain wire."""
    header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"equiv: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"equiv: module {top} has no port {port}")
    ports = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + ports + text[header.end(1):]
    declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", re.M)
    text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1)
    if count != 1:
        sys.exit(f"equiv: no output declaration of {port}")
    return text


def tie_box_input(text, box, pin, width):
    """The netlist with one input pin of every instance of a box tied to 0."""
    instance = re.compile(rf"^\s*{re.escape(box)}\s+\S+\s*\(.*?\);", re.S | re.M)
    connection = re.compile(rf"\.{re.escape(pin)}\s*\([^()]*\)")
    tied = 0

    def tie(match):
        nonlocal tied
        body, count = connection.subn(f".{pin}({width}'b0)", match.group(0))
        tied += count
        return body

    text = instance.sub(tie, text)
    if not tied:
        sys.exit(f"equiv: no {box} instance with a {pin} pin")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(CLOCKS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", help="stages folder of the synthesis run, used as hints")
    parser.add_argument("--work", required=True)
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()
    synth = os.environ.get("SYNTH", "gatesyn").split()
    equiv = os.environ.get("EQUIV", "eqcheck").split()

    # eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in
    # the real folder behind build/ with its inputs one folder below.
    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    inputs = work / "in"
    inputs.mkdir(parents=True)
    libs = libraries()

    # Reference: the RTL with the scan output removed; the partition stays a box at the top.
    command = synth + ["ref", "--top", args.level, "-o", str(inputs / "ref.v"),
                       "--findings", str(inputs / "ref.findings"), "--remove-port", SCAN_OUTPUT,
                       "--threads", str(args.threads)]
    command += [word for lib in libs for word in ("--lib", str(lib))]
    if args.level == "embedding_cache":
        command += ["--blackbox", PARTITION]
    command += [str(Path(source).resolve()) for source in args.sources]
    with open(work / "ref.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"equiv: the reference could not be written, see {work / 'ref.log'}")
    # An x of the reference stays a free value under golden_x: free, so the netlist must agree
    # whatever it holds. The findings are printed, not waived.
    names = ("wire", "memory", "module", "file", "box")
    for line in (inputs / "ref.findings").read_text().splitlines():
        if line.split()[:1] and line.split()[0] not in names:
            print(f"equiv: reference finding: {line}")

    # Candidate: the netlist with the scan output removed, as the reference.
    netlist = without_port(Path(args.netlist).read_text(), args.level, SCAN_OUTPUT)

    # The flow wires each partition's scan_in into the top's chains, and the boxes are compared at
    # their pins. The partition's own proof shows that it ignores scan_in while scan_en is 0, so
    # the pin is tied to 0 in both designs.
    if args.level == "embedding_cache":
        reference = inputs / "ref.v"
        reference.write_text(tie_box_input(reference.read_text(), PARTITION, "scan_in", 2))
        netlist = tie_box_input(netlist, PARTITION, "scan_in", 2)
    (inputs / "net.v").write_text(netlist)
    hints = []
    if args.stages and Path(args.stages).is_dir():
        shutil.copytree(args.stages, inputs / "stages")
        hints = ["in/stages"]

    clocks = CLOCKS[args.level]
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.level}'",
        f"verilog_design2_top: '{args.level}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
        "constants: {scan_en: 0}",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if len(clocks) > 1:
        # Glitches and crossings between the two clocks are left to the crossing check of sign-off.
        job.append("control_rule: off")
    if hints:
        job.append("hints: [" + ", ".join(f"'{hint}'" for hint in hints) + "]")
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    with open(work / "run.log", "w") as log:
        result = subprocess.run(equiv + ["--config", "job.yaml"], cwd=work, stdout=log, stderr=subprocess.STDOUT)
    tail = (work / "run.log").read_text().strip().split("\n")[-5:]
    print("\n".join(tail))
    if result.returncode != 0:
        words = {1: "not equivalent", 2: "no answer", 3: "candidate refused", 4: "job, library or reference refused", 5: "could not run"}
        sys.exit(f"equiv: {args.level} FAILED (exit {result.returncode}: {words.get(result.returncode, 'unknown')}), see {work}")
    print(f"equiv: {args.level} equivalent")


if __name__ == "__main__":
    main()
