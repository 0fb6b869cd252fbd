#!/usr/bin/env python3

import argparse
import json
import os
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
        sys.exit(f"pair-proof: kit libraries missing: {missing or len(found)}")
    return found


def run(command, log, cwd=None, env=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, env=env).returncode


def copy_sources(root, tree, sources, target, patch):
    for source in sources:
        path = root / tree / source
        if not path.is_file():
            sys.exit(f"pair-proof: no source {path}")
        (target / source).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(path, target / source)
    if patch:
        before = {source: (target / source).read_bytes() for source in sources}
        if run(["patch", "-p1", "--batch", "--forward", "-d", str(target), "-i", str((root / patch).resolve())],
               target.parent / f"{target.name}.patch.log"):
            sys.exit(f"pair-proof: {patch} does not apply to {tree}")
        if all((target / source).read_bytes() == before[source] for source in sources):
            sys.exit(f"pair-proof: {patch} changes none of the sources")
    return [str(target / source) for source in sources]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", required=True, help="folder that holds the golden sources")
    parser.add_argument("--candidate", required=True, help="folder that holds the candidate sources")
    parser.add_argument("--patch", help="patch applied to the candidate's copy")
    parser.add_argument("--mode", choices=("replace", "twoway"), default="replace")
    parser.add_argument("--reset", help="NAME=VALUE held for one cycle in mode twoway")
    parser.add_argument("--scan", choices=("held", "free"), default="held", help="scan_en held at 0 or left free")
    parser.add_argument("--expect", required=True, choices=("equivalent", "different"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()
    synth = os.environ.get("SYNTH", "gatesyn").split()
    equiv = os.environ.get("EQUIV", "eqcheck").split()
    root = Path.cwd()
    if args.mode == "twoway" and not args.reset:
        sys.exit("pair-proof: mode twoway needs --reset")

    # COPIES
    # eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs
    # in the real folder with its inputs one folder below.
    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    inputs = work / "in"
    inputs.mkdir(parents=True)
    golden = copy_sources(root, args.golden, args.sources, work / "golden", None)
    candidate = copy_sources(root, args.candidate, args.sources, work / "candidate", args.patch)
    libs = libraries()
    lib_words = [word for lib in libs for word in ("--lib", str(lib))]

    # GOLDEN: WORD-LEVEL REFERENCE
    command = synth + ["ref", "--top", args.top, "-o", str(inputs / "ref.v"), "--findings", str(inputs / "ref.findings"),
                       "--threads", str(args.threads)] + lib_words + golden
    if run(command, work / "ref.log"):
        sys.exit(f"pair-proof: {args.name}: the reference could not be written, see {work / 'ref.log'}")
    kinds = {line.split()[0] for line in (inputs / "ref.findings").read_text().splitlines() if line.strip()}
    unexpected = kinds - {"wire", "memory", "module", "file"}
    if unexpected:
        sys.exit(f"pair-proof: {args.name}: the reference has findings of kind {', '.join(sorted(unexpected))}")

    # CANDIDATE: SYNTHESIZED WITH EVERY REGISTER KEPT
    environment = dict(os.environ, SYNTH_THREADS=str(args.threads), FLOW_HOME=str(PLATFORM.parent.parent))
    command = synth + [str(root / "tools/pair_synth.tcl"), args.top, str(inputs)] + candidate
    if run(command, work / "synth.log", env=environment):
        sys.exit(f"pair-proof: {args.name}: synthesis of the candidate failed, see {work / 'synth.log'}")
    if SELF_CHECK not in (work / "synth.log").read_text():
        sys.exit(f"pair-proof: {args.name}: synthesis did not prove its netlist equal to the candidate, see {work / 'synth.log'}")

    # JOB
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        f"mode: {args.mode}",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk']",
    ]
    if args.scan == "held":
        job.append("constants: {scan_en: 0}")
    if args.mode == "twoway":
        name, value = args.reset.split("=")
        job += [f"reset: {{{name}: {value}}}", "reset_cycles: 1"]
    job += [
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "hints: ['in/stages']",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")
    status = run(equiv + ["--config", "job.yaml"], work / "run.log", cwd=work)
    verdicts = [line for line in (work / "run.log").read_text().splitlines() if "Verdict:" in line]
    verdict = verdicts[-1].split("[eqcheck] ", 1)[-1] if verdicts else "no verdict line"
    print(f"pair-proof: {args.name}: {verdict}")
    report = json.loads((work / "report.json").read_text()) if (work / "report.json").is_file() else {}

    # VERDICT
    if args.expect == "equivalent":
        if status != 0:
            sys.exit(f"pair-proof: {args.name} FAILED (exit {status}: {WORDS.get(status, 'unknown')}), see {work}")
        print(f"pair-proof: {args.name} PASS: equivalent at the ports of {args.top}")
        return
    differences = report.get("comparison", {}).get("differences") or []
    if status != 1 or not differences:
        sys.exit(f"pair-proof: {args.name} FAILED (exit {status}: {WORDS.get(status, 'unknown')}, a difference was expected), see {work}")
    points = sorted({difference.get("golden", "?") for difference in differences})
    frames = max(difference.get("frames") or 0 for difference in differences)
    print(f"pair-proof: {args.name} PASS: differs as expected at {', '.join(points)} (witness of {frames} frames)")


if __name__ == "__main__":
    main()
