#!/usr/bin/env python3
"""The [frozen] exceptions of the ECO configuration, from the ECO's own lists."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--removed", required=True, help="eco_removed.txt of the ECO run")
    parser.add_argument("--cones", required=True, help="cones.rpt of the cone patch")
    parser.add_argument("--config", required=True, help="configuration whose except list is rewritten")
    parser.add_argument("--check", action="store_true", help="only compare the list with the ECO's, and fail on a difference")
    args = parser.parse_args()

    removed = [line.split()[0] for line in Path(args.removed).read_text().splitlines() if line.strip()]
    flops = [line.split()[1] for line in Path(args.cones).read_text().splitlines()
             if line.startswith("new ") and not line.startswith("new registers")]
    if not removed or not flops:
        sys.exit("frozen except: no removed cells or no new flops")

    def quoted(names):
        return ", ".join(f'"{name}"' for name in names)

    block = (
        "except = [\n"
        f"    # the {len(removed)} gates of the old read multiplexer that the patch leaves dead\n"
        f"    {quoted(removed)},\n"
        f"    # the {len(flops)} new flops, clock sinks of an existing leaf\n"
        f"    {quoted(flops)},\n"
        "]"
    )
    config = Path(args.config)
    text = config.read_text()
    new_text, count = re.subn(r"^except = \[.*?^\]|^except = \[\]", block, text, count=1, flags=re.S | re.M)
    if count != 1:
        sys.exit(f"frozen except: no except list in {config}")
    if args.check:
        if new_text != text:
            sys.exit(f"frozen except: the except list of {config} is not the ECO's ({len(removed)} removed cells, "
                     f"{len(flops)} new flops); run make eco-except")
        print(f"frozen except: {config} lists the ECO's {len(removed)} removed cells and {len(flops)} new flops")
        return
    config.write_text(new_text)
    print(f"frozen except: {len(removed)} removed cells and {len(flops)} new flops in {config}")


if __name__ == "__main__":
    main()
