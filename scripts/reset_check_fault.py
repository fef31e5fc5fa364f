#!/usr/bin/env python3
import os
import re
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: reset_check_fault.py SOURCE COPY SIGNAL", file=sys.stderr)
        return 1
    source, copy, signal = sys.argv[1:]
    if not os.path.exists(source):
        print(f"missing {source}", file=sys.stderr)
        return 1
    with open(source) as handle:
        lines = handle.readlines()

    # drop the signal's assignment in the first reset branch
    in_reset = False
    removed = None
    for number, line in enumerate(lines):
        if re.search(r"if\s*\(\s*!\s*rst_n\s*\)", line):
            in_reset = True
        elif in_reset and re.match(r"\s*end\b", line):
            in_reset = False
        elif in_reset and re.match(rf"\s*{re.escape(signal)}\s*<=", line):
            removed = number
            break
    if removed is None:
        print(f"no reset of {signal} in {source}", file=sys.stderr)
        return 1

    os.makedirs(os.path.dirname(copy) or ".", exist_ok=True)
    with open(copy, "w") as handle:
        handle.writelines(lines[:removed] + lines[removed + 1:])
    print(f"{copy}: line {removed + 1} of {source} removed: {lines[removed].strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
