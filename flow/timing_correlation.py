#!/usr/bin/env python3
"""Endpoint-by-endpoint correlation of a stage's timing under several parasitics.

Times one database under each source (placement, global_route, or a SPEF file) and compares
each with the reference, the last source given: for the endpoints whose slack under the
reference is below the cap, the difference (source minus reference) in hold and setup slack.
A positive difference is an estimate that is optimistic against the reference. The
place-and-route tool comes from the PNR environment variable (tools/tools.mk).

    timing_correlation.py --level embedding_cache --results build/embedding_cache --stage 5_route \
        --sdc constraints/func/embedding_cache.sdc global_route build/embedding_cache/5_route.spef
"""
import argparse
import os
import re
import shlex
import statistics
import subprocess
import sys
import tempfile


def read(path):
    values = {}
    for line in open(path):
        pin, value = line.rstrip("\n").split("\t")
        values[pin] = float(value)
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--block-lef", default="")
    parser.add_argument("--block-lib", default="")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--hold-cap", type=float, default=20.0, help="hold slack under the reference, ps")
    parser.add_argument("--setup-cap", type=float, default=60.0, help="setup slack under the reference, ps")
    parser.add_argument("--label", default="")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()
    if len(args.sources) < 2:
        raise SystemExit("correlation: give at least one source and the reference")

    work = tempfile.mkdtemp(prefix="correlation.", dir=args.results)
    out = os.path.join(work, "slack")
    env = dict(os.environ, FLOW_LEVEL=args.level, FLOW_RESULTS=args.results, FLOW_THREADS=str(args.threads),
               FLOW_SDC=args.sdc, SDC_SCAN_EN_FREE="1", FLOW_BLOCK_LEF=args.block_lef,
               FLOW_BLOCK_LIB=args.block_lib, CORRELATION_STAGE=args.stage,
               CORRELATION_SOURCES=" ".join(args.sources), CORRELATION_OUT=out,
               CORRELATION_SLACK_MAX=str(max(args.hold_cap, args.setup_cap) + 100.0))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scripts", "timing_correlation.tcl")
    log = os.path.join(work, "correlation.log")
    with open(log, "w") as stream:
        status = subprocess.run(shlex.split(os.environ["PNR"]) + ["-threads", str(args.threads), "-no_splash",
                                "-exit", script], env=env, stdout=stream, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    if status != 0 or text.count("correlation:") != 2 * len(args.sources) or re.search(r"^\[ERROR", text, re.M):
        sys.stdout.write(text[-3000:])
        raise SystemExit(f"correlation: timing failed (exit {status}), log {log}")

    reference = len(args.sources) - 1
    print(f"timing correlation {args.label}: {args.level} {args.stage}, reference {args.sources[-1]}")
    print()
    rows = []
    for delay, cap, name in (("min", args.hold_cap, "hold"), ("max", args.setup_cap, "setup")):
        ref = read(f"{out}.{reference}.{delay}.tsv")
        ends = [pin for pin, value in ref.items() if value < cap]
        ref_worst = min(ref.values()) if ref else float("nan")
        for index, source in enumerate(args.sources[:-1]):
            other = read(f"{out}.{index}.{delay}.tsv")
            # An endpoint missing from a source's list had more slack there than the list's cap.
            missing = [pin for pin in ends if pin not in other]
            diffs = sorted(other[pin] - ref[pin] for pin in ends if pin in other)
            if not diffs:
                raise SystemExit(f"correlation: no {name} endpoint under {cap} ps to compare")
            pct = lambda q: diffs[min(len(diffs) - 1, int(q * len(diffs)))]
            rows.append([name, os.path.basename(source), f"{len(diffs)}", f"{len(missing)}",
                         f"{statistics.mean(diffs):+.2f}", f"{pct(0.05):+.2f}", f"{pct(0.5):+.2f}",
                         f"{pct(0.95):+.2f}", f"{diffs[0]:+.2f}", f"{diffs[-1]:+.2f}",
                         f"{min(other.values()):.2f}", f"{ref_worst:.2f}"])
    header = ["Check", "Source", "Endpoints", "Missing", "Mean", "5%", "Median", "95%", "Min", "Max",
              "Worst (source)", "Worst (reference)"]
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print(f"Slack under the source minus slack under the reference, ps, over endpoints with hold slack "
          f"under {args.hold_cap:g} ps or setup slack under {args.setup_cap:g} ps there")
    print()
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(c.ljust(w) for c, w in zip(row, widths)))
    print(rule)
    print(f"\ncorrelation files: {work}")


if __name__ == "__main__":
    main()
