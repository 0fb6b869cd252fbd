#!/usr/bin/env python3
"""Read-back check of the hand-off set.

For each level, mode and corner, the timing of the set's own files (signoff/scripts/
handoff_timing.tcl) against sign-off's: the worst setup and hold slack against the report's
figures, and every endpoint of sign-off's own list (timing/MODE/CORNER/sta.tsv beside the
report), each within the tolerance. An endpoint has one path in each path group that reaches it
(a crossing's register has one in its clock's group and one in the group of its max delay), and
each of them is compared. An endpoint or path that either side lacks, or a list that can't be
read, fails.
"""
import argparse
import json
import pathlib
import re
import sys

FIGURE = re.compile(r"^handoff (\S+) (\S+) (\S+) setup_ps (-?\d+\.\d+) hold_ps (-?\d+\.\d+)$")
CHECKS = (("max", "setup"), ("min", "hold"))


def signed_endpoints(path):
    """Sign-off's slacks of each endpoint, in ps, by side (max, min), one a path group."""
    found = {"max": {}, "min": {}}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in found:
            raise ValueError(f"unparsed slack line: {line}")
        found[fields[1]].setdefault(fields[5], []).append(1000.0 * float(fields[4]))
    return found


def read_back_endpoints(path):
    found = {"max": {}, "min": {}}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in found:
            raise ValueError(f"unparsed read-back line: {line}")
        found[fields[0]].setdefault(fields[1], []).append(float(fields[2]))
    return found


def compare_endpoints(signed_path, read_path, tolerance):
    """Every endpoint of each side of sign-off's list against the read-back, path group by path
    group. The slacks of an endpoint are paired in order, which pairs each group's path with its
    own when the two timers agree."""
    try:
        signed = signed_endpoints(signed_path)
        read = read_back_endpoints(read_path)
    except (OSError, ValueError) as error:
        return True, f"endpoints unreadable ({error})"
    texts = []
    fault = False
    for side, name in CHECKS:
        if not signed[side]:
            fault = True
            texts.append(f"{name}: sign-off lists no endpoint")
            continue
        missing = [pin for pin in signed[side] if pin not in read[side]]
        extra = [pin for pin in read[side] if pin not in signed[side]]
        unpaired = [pin for pin in signed[side] if pin in read[side] and len(read[side][pin]) != len(signed[side][pin])]
        differences = {}
        for pin, slacks in signed[side].items():
            if pin in read[side]:
                differences[pin] = max(abs(read_slack - signed_slack)
                                       for signed_slack, read_slack in zip(sorted(slacks), sorted(read[side][pin])))
        outside = sorted((pin for pin in differences if differences[pin] > tolerance), key=lambda pin: -differences[pin])
        count = sum(len(slacks) for slacks in signed[side].values())
        fault |= bool(missing or extra or unpaired or outside)
        text = (f"{name} {len(signed[side])} endpoints, {count} paths: largest difference "
                f"{max(differences.values(), default=0.0):.3f}, {len(outside)} outside")
        text += "".join(f", {len(pins)} {word}" for pins, word in
                        ((missing, "missing"), (extra, "extra"), (unpaired, "with another count of paths")) if pins)
        first = (outside + missing + extra + unpaired)[:1]
        if first:
            pin = first[0]
            text += (f" (first {pin}: read back {sorted(read[side].get(pin, []))},"
                     f" signed off {[round(slack, 4) for slack in sorted(signed[side].get(pin, []))]})")
        texts.append(text)
    return fault, "; ".join(texts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="folder of the read-back figures")
    parser.add_argument("--report", action="append", required=True, help="LEVEL=sign-off report.json")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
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
                    pathlib.Path(str(result) + ".ends"), args.tolerance_ps)
                fault |= ends_fault
                cells.append(ends_text)
                failed += fault
                rows.append(f"{label:32} {'   '.join(cells)}   {'FAIL' if fault else 'ok'}")

    print(f"{'level mode corner':32} slack in ps, read back / signed off (difference), and every endpoint "
          f"of sign-off's list of each check, each path group's path, within {args.tolerance_ps:g} ps")
    print(*rows, sep="\n")
    total = len(args.report) * len(args.modes) * len(args.corners)
    print(f"{total - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
