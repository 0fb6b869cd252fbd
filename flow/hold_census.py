#!/usr/bin/env python3
"""Census of the hold buffers that one repair step of the flow added.

Takes a level's build folder with the databases before and after the step, lists the hold
buffers that the step added (instances named hold* that the earlier DEF lacks), traces each to
the endpoints it leads to through buffers, times the earlier database as the step timed it, and
prints the buffers by endpoint class and by the hold slack that their endpoint had before the
repair. The place-and-route tool comes from the PNR environment variable (tools/tools.mk).

    hold_census.py --level embedding_cache --results build/embedding_cache \
        --before 5_route --after 5_eco --parasitics build/embedding_cache/5_route.spef
"""
import argparse
import collections
import os
import re
import shlex
import subprocess
import sys
import tempfile

BINS = [(-1e9, 0.0, "under 0"), (0.0, 1.0, "0 to 1"), (1.0, 2.0, "1 to 2"), (2.0, 3.0, "2 to 3"),
        (3.0, 5.0, "3 to 5"), (5.0, 6.0, "5 to 6"),
        (6.0, 10.0, "6 to 10"), (10.0, 1e8, "10 or more")]
CLASSES = ["sram", "register_port", "flop", "clock_gate", "partition", "output_port", "logic"]
CLASS_TEXT = {"sram": "SRAM inputs", "register_port": "register-port inputs", "flop": "flops",
              "clock_gate": "clock-gate enables", "partition": "partition pins",
              "output_port": "output ports", "logic": "other cells"}


def components(path):
    found = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    found[match.group(1).replace("\\", "")] = match.group(2)
    if not found:
        raise SystemExit(f"census: no components read from {path}")
    return found


def run_pass(args, env_extra, log):
    env = dict(os.environ, FLOW_LEVEL=args.level, FLOW_RESULTS=args.results, FLOW_THREADS=str(args.threads),
               FLOW_SDC=args.sdc, SDC_SCAN_EN_FREE="1",
               FLOW_BLOCK_LEF=args.block_lef, FLOW_BLOCK_LIB=args.block_lib, **env_extra)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scripts", "hold_census.tcl")
    command = shlex.split(os.environ["PNR"]) + ["-threads", str(args.threads), "-no_splash", "-exit", script]
    with open(log, "w") as stream:
        status = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    if status != 0 or "census:" not in text or re.search(r"^\[ERROR", text, re.M):
        sys.stdout.write(text[-3000:])
        raise SystemExit(f"census: pass {env_extra['CENSUS_PASS']} failed (exit {status}), log {log}")


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(c).ljust(w) for c, w in zip(header, widths)), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--before", required=True, help="stage whose database the repair started from")
    parser.add_argument("--after", required=True, help="stage whose database holds the repair")
    parser.add_argument("--parasitics", required=True, help="global_route, or the SPEF the repair read")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--block-lef", default="", help="abstract of a hardened block, at the top")
    parser.add_argument("--block-lib", default="", help="its slow timing view")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--slack-max", type=float, default=20.0)
    parser.add_argument("--label", default="")
    parser.add_argument("--work", help="folder of an earlier census of the same stages, whose passes are read again")
    args = parser.parse_args()

    before = components(os.path.join(args.results, args.before + ".def"))
    after = components(os.path.join(args.results, args.after + ".def"))
    added = sorted(name for name, master in after.items()
                   if name not in before and name.startswith("hold") and master.startswith("BUF"))
    if not added:
        raise SystemExit(f"census: {args.after} adds no hold buffer to {args.before}")
    work = args.work or tempfile.mkdtemp(prefix="census.", dir=args.results)
    buffer_list = os.path.join(work, "buffers.txt")
    with open(buffer_list, "w") as stream:
        stream.write("\n".join(added) + "\n")
    traced = os.path.join(work, "trace.tsv")
    slacks = os.path.join(work, "slack.tsv")
    if not args.work:
        run_pass(args, {"CENSUS_PASS": "trace", "CENSUS_STAGE": args.after, "CENSUS_BUFFERS": buffer_list,
                    "CENSUS_OUT": traced}, os.path.join(work, "trace.log"))
        run_pass(args, {"CENSUS_PASS": "slack", "CENSUS_STAGE": args.before, "CENSUS_PARASITICS": args.parasitics,
                    "CENSUS_SLACK_MAX": str(args.slack_max), "CENSUS_OUT": slacks}, os.path.join(work, "slack.log"))

    slack_of = {}
    for line in open(slacks):
        pin, value = line.rstrip("\n").split("\t")
        slack_of[pin] = float(value)
    ends = collections.defaultdict(list)
    for line in open(traced):
        buffer, pin, kind = line.rstrip("\n").split("\t")
        ends[buffer.replace("\\", "")].append((pin.replace("\\", ""), kind))
    if set(ends) != set(added):
        raise SystemExit(f"census: {len(set(added) - set(ends))} buffers were not traced")

    # Each buffer counts once, under the endpoint it leads to with the least slack before the
    # repair; an endpoint with no hold path under the cap counts as over the cap.
    by_class = collections.Counter()
    endpoints_by_class = collections.defaultdict(set)
    by_bin = collections.Counter()
    endpoints_by_bin = collections.defaultdict(set)
    cross = collections.Counter()
    unmatched = 0
    for buffer, pins in ends.items():
        scored = []
        for pin, kind in pins:
            key = pin if kind != "output_port" else pin
            slack = slack_of.get(key)
            if slack is None:
                slack = 1e9
                unmatched += 1
            scored.append((slack, pin, kind))
        slack, pin, kind = min(scored)
        if slack >= 1e8:
            label = f"over {args.slack_max:g}"
        else:
            label = next(text for low, high, text in BINS if low <= slack < high)
        by_class[kind] += 1
        endpoints_by_class[kind].add(pin)
        by_bin[label] += 1
        endpoints_by_bin[label].add(pin)
        cross[(kind, label)] += 1

    labels = [text for _, _, text in BINS] + [f"over {args.slack_max:g}"]
    print(f"hold census {args.label}: {len(added)} hold buffers that {args.after} adds to {args.before} "
          f"({args.level}, parasitics: {args.parasitics})")
    print()
    print(table("By endpoint class", ["Endpoint class", "Endpoints", "Buffers"],
                [[CLASS_TEXT[c], len(endpoints_by_class[c]), by_class[c]] for c in CLASSES if by_class[c]]
                + [["all", sum(len(v) for v in endpoints_by_class.values()), len(added)]]))
    print(table("By the endpoint's worst hold slack before the repair, ps",
                ["Slack before", "Endpoints", "Buffers"],
                [[b, len(endpoints_by_bin[b]), by_bin[b]] for b in labels if by_bin[b]]))
    present = [b for b in labels if by_bin[b]]
    print(table("Buffers by class and slack before the repair", ["Endpoint class"] + present,
                [[CLASS_TEXT[c]] + [cross[(c, b)] for b in present] for c in CLASSES if by_class[c]]))
    print(f"census files: {work}")


if __name__ == "__main__":
    main()
