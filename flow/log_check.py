#!/usr/bin/env python3
import re
import sys

# A constraint whose objects are missing is only a warning to the timer, and the flow must stop on it.
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found\.|does nothing)")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: log_check.py LOG")
    try:
        with open(sys.argv[1], errors="replace") as log:
            found = [line.rstrip() for line in log if UNMATCHED.search(line)]
    except OSError as error:
        sys.exit(f"log check: {error}")
    if found:
        print("constraints that match nothing:", *found[:20], sep="\n  ")
        sys.exit(1)


if __name__ == "__main__":
    main()
