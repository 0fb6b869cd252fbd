#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
CELL_GROUPS = ("SIMPLE", "AO", "OA", "INVBUF", "SEQ")
MACRO = "fakeram7_128x64"
SELF_CHECK = "[PROOF-001] self-check: proved, each step"
WORDS = {1: "not equivalent", 2: "no answer", 3: "candidate refused", 4: "job, library or reference refused",
         5: "could not run"}


def libraries():
    found = []
    for group in CELL_GROUPS:
        found += sorted((PLATFORM / "lib/NLDM").glob(f"asap7sc7p5t_{group}_RVT_SS_nldm_*"))
    found.append(PLATFORM / f"lib/NLDM/{MACRO}.lib")
    missing = [str(path) for path in found if not path.is_file()]
    if missing or len(found) != len(CELL_GROUPS) + 1:
        sys.exit(f"mutant-proof: kit libraries missing: {missing or len(found)}")
    return found


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


def macro_instances(reference):
    """Instance names of the macro boxes in the reference."""
    return [name.lstrip("\\") for name in re.findall(rf"^\s*{MACRO}\s+(\S+)\s*\(", reference, re.M)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of the mutated top")
    parser.add_argument("--expect", required=True, choices=("equivalent", "port", "macro-pins"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()
    synth = os.environ.get("SYNTH", "gatesyn").split()
    equiv = os.environ.get("EQUIV", "eqcheck").split()
    root = Path.cwd()

    # MUTATED COPY
    # eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs
    # in the real folder behind build/ with its inputs one folder below.
    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    inputs = work / "in"
    inputs.mkdir(parents=True)
    shutil.copytree(root / "rtl", work / "rtl")
    patch = (root / args.patch).resolve()
    if run(["patch", "-p1", "--batch", "--forward", "-d", str(work), "-i", str(patch)], work / "patch.log"):
        sys.exit(f"mutant-proof: {args.name}: {args.patch} does not apply, see {work / 'patch.log'}")
    changed = [source for source in args.sources if (root / source).read_bytes() != (work / source).read_bytes()]
    if not changed:
        sys.exit(f"mutant-proof: {args.name}: {args.patch} changes none of the sources")
    libs = libraries()
    lib_words = [word for lib in libs for word in ("--lib", str(lib))]

    # REFERENCE: THE ORIGINAL RTL
    command = synth + ["ref", "--top", args.top, "-o", str(inputs / "ref.v"), "--findings", str(inputs / "ref.findings"),
                       "--threads", str(args.threads)] + lib_words + [str(root / source) for source in args.sources]
    if run(command, work / "ref.log"):
        sys.exit(f"mutant-proof: {args.name}: the reference could not be written, see {work / 'ref.log'}")

    # CANDIDATE: THE MUTATED RTL, SYNTHESIZED
    # The proof holds for the mutated RTL only where synthesis proved its own netlist equal to it.
    command = synth + ["--top", args.top, "--same-polarity", "--provable", "--threads", str(args.threads), "--stages",
                       str(inputs / "stages"), "-o", str(inputs / "net.v")] + lib_words
    command += [word for parameter in args.parameter for word in ("-G", parameter)]
    command += [str(work / source) for source in args.sources]
    if run(command, work / "synth.log"):
        sys.exit(f"mutant-proof: {args.name}: synthesis of the mutated copy failed, see {work / 'synth.log'}")
    if SELF_CHECK not in (work / "synth.log").read_text():
        sys.exit(f"mutant-proof: {args.name}: synthesis did not prove its netlist equal to the mutated RTL, see {work / 'synth.log'}")

    # Scan is held off where the top has it, as in the flow's own equivalence runs.
    constants = "constants: {scan_en: 0}" if re.search(r"^\s*input\s+scan_en\s*;", (inputs / "ref.v").read_text(), re.M) else ""
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk']",
        constants,
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "hints: ['in/stages']",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (work / "job.yaml").write_text("\n".join(line for line in job if line) + "\n")
    status = run(equiv + ["--config", "job.yaml"], work / "run.log", cwd=work)
    verdicts = [line for line in (work / "run.log").read_text().splitlines() if "Verdict:" in line]
    verdict = verdicts[-1].split("[eqcheck] ", 1)[-1] if verdicts else "no verdict line"
    print(f"mutant-proof: {args.name}: {verdict}")
    report = json.loads((work / "report.json").read_text()) if (work / "report.json").is_file() else {}
    if report.get("why"):
        print(f"mutant-proof: {args.name}: {report['why']}")

    # VERDICT
    if args.expect == "equivalent":
        if status != 0:
            sys.exit(f"mutant-proof: {args.name} FAILED (exit {status}: {WORDS.get(status, 'unknown')}), see {work}")
        print(f"mutant-proof: {args.name} equals the original at the ports of {args.top}")
        return
    if status != 1 or not report.get("comparison", {}).get("differences"):
        sys.exit(f"mutant-proof: {args.name} FAILED (exit {status}: {WORDS.get(status, 'unknown')}, a difference was expected), see {work}")
    boxes = macro_instances((inputs / "ref.v").read_text())
    points = [difference["golden"] for difference in report["comparison"]["differences"]]
    frames = [difference.get("frames") for difference in report["comparison"]["differences"]]
    at_pins = [point for point in points if any(point.startswith(box + ".") for box in boxes)]
    if args.expect == "macro-pins" and len(at_pins) != len(points):
        sys.exit(f"mutant-proof: {args.name} FAILED: a port differs, not only macro pins: {', '.join(points)}")
    if args.expect == "port" and len(at_pins) == len(points):
        sys.exit(f"mutant-proof: {args.name} FAILED: only macro pins differ, where a port was expected to")
    where = f"macro pins of {args.top} alone" if args.expect == "macro-pins" else f"the ports of {args.top}"
    print(f"mutant-proof: {args.name} differs from the original at {where}: {', '.join(points)} "
          f"(witness of {max(frame or 0 for frame in frames)} frames)")


if __name__ == "__main__":
    main()
