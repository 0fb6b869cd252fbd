#!/usr/bin/env python3
"""Read-back check of the hand-off set.

For each level, mode and corner, the timing of the set's own files (signoff/scripts/
handoff_timing.tcl) against sign-off's: the worst setup and hold slack against the report's
figures, and the ENDPOINTS worst setup and the ENDPOINTS worst hold endpoints of sign-off's own
list (timing/MODE/CORNER/sta.tsv beside the report), each within the tolerance. An endpoint that
the read-back lacks, a list that can't be read or has fewer endpoints fails.
"""
import argparse
import json
import pathlib
import re
import sys

FIGURE = re.compile(r"^handoff (\S+) (\S+) (\S+) setup_ps (-?\d+\.\d+) hold_ps (-?\d+\.\d+)$")


def signed_endpoints(path):
    """Sign-off's worst slack of each endpoint, in ps, by side (max, min)."""
    found = {"max": {}, "min": {}}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in found:
            raise ValueError(f"unparsed slack line: {line}")
        side, slack, pin = fields[1], 1000.0 * float(fields[4]), fields[5]
        found[side][pin] = min(slack, found[side].get(pin, slack))
    return found


def read_back_endpoints(path):
    found = {"max": {}, "min": {}}
    for line in path.read_text().splitlines():
        side, pin, slack = line.split("\t")
        found[side][pin] = float(slack)
    return found


def compare_endpoints(signed_path, read_path, count, tolerance):
    """The worst COUNT endpoints of each side of sign-off's list, each against the read-back."""
    try:
        signed = signed_endpoints(signed_path)
        read = read_back_endpoints(read_path)
    except (OSError, ValueError) as error:
        return True, f"endpoints unreadable ({error})"
    texts = []
    fault = False
    for side, name in (("max", "setup"), ("min", "hold")):
        worst = sorted(signed[side].items(), key=lambda item: item[1])[:count]
        if len(worst) < count:
            fault = True
            texts.append(f"{name}: sign-off lists {len(worst)} endpoints, fewer than {count}")
            continue
        missing = [pin for pin, _ in worst if pin not in read[side]]
        differences = [read[side][pin] - slack for pin, slack in worst if pin in read[side]]
        largest = max((abs(d) for d in differences), default=0.0)
        outside = sum(abs(d) > tolerance for d in differences)
        fault |= bool(missing) or outside > 0
        texts.append(f"{name} {count} worst: largest difference {largest:.3f}, {outside} outside, {len(missing)} missing"
                     + (f" (first {missing[0]})" if missing else ""))
    return fault, "; ".join(texts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="folder of the read-back figures")
    parser.add_argument("--report", action="append", required=True, help="LEVEL=sign-off report.json")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--endpoints", type=int, default=100)
    args = parser.parse_args()

    rows = []
    failed = 0
    for spec in args.report:
        level, _, path = spec.partition("=")
        try:
            figures = json.loads(pathlib.Path(path).read_text())["figures"]
        except (OSError, ValueError, KeyError) as error:
            print(f"{level}: sign-off figures unreadable ({error})")
            failed += len(args.modes) * len(args.corners)
            continue
        for mode in args.modes:
            for corner in args.corners:
                label = f"{level} {mode} {corner}"
                result = pathlib.Path(args.results) / f"{level}_{mode}_{corner}"
                lines = result.read_text().splitlines() if result.is_file() else []
                match = FIGURE.match(lines[0]) if len(lines) == 1 else None
                if not match or match.groups()[:3] != (level, mode, corner):
                    rows.append(f"{label:32} FAIL: no read-back figures in {result}")
                    failed += 1
                    continue
                read_back = {"setup": float(match[4]), "hold": float(match[5])}
                cells = []
                fault = False
                for check in ("setup", "hold"):
                    key = f"{check}_slack_{mode}_{corner}_ns"
                    if key not in figures:
                        cells.append(f"{check} sign-off figure {key} missing")
                        fault = True
                        continue
                    signed = 1000.0 * figures[key]
                    difference = read_back[check] - signed
                    fault |= abs(difference) > args.tolerance_ps
                    cells.append(f"{check} {read_back[check]:9.3f} / {signed:9.3f} ({difference:+.3f})")
                ends_fault, ends_text = compare_endpoints(
                    pathlib.Path(path).parent / "timing" / mode / corner / "sta.tsv",
                    pathlib.Path(str(result) + ".ends"), args.endpoints, args.tolerance_ps)
                fault |= ends_fault
                cells.append(ends_text)
                failed += fault
                rows.append(f"{label:32} {'   '.join(cells)}   {'FAIL' if fault else 'ok'}")

    print(f"{'level mode corner':32} slack in ps, read back / signed off (difference), and sign-off's "
          f"{args.endpoints} worst endpoints of each check, each within {args.tolerance_ps:g} ps")
    print(*rows, sep="\n")
    total = len(args.report) * len(args.modes) * len(args.corners)
    print(f"{total - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
