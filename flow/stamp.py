#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--value", action="append", default=[],
                        help="NAME=VALUE that the stage also depends on")
    args = parser.parse_args()

    lines = []
    for name in args.inputs:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    lines += [f"value  {value}" for value in sorted(args.value)]
    text = "\n".join(lines) + "\n"

    # The stamp keeps its date while the content is the same, so make redoes a stage only
    # when an input's content changes, not when it was merely rewritten.
    stamp = pathlib.Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
