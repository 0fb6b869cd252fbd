#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

FIGURE = re.compile(r"^handoff (\S+) (\S+) (\S+) setup_ps (-?\d+\.\d+) hold_ps (-?\d+\.\d+)$")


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
                failed += fault
                rows.append(f"{label:32} {'   '.join(cells)}   {'FAIL' if fault else 'ok'}")

    print(f"{'level mode corner':32} slack in ps, read back / signed off (difference), "
          f"within {args.tolerance_ps:g} ps")
    print(*rows, sep="\n")
    total = len(args.report) * len(args.modes) * len(args.corners)
    print(f"{total - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
