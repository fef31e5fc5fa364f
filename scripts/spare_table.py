#!/usr/bin/env python3
"""List a level's spare clusters with their place, cells and the block around them, as an RST table."""

import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import SPARE, read_def  # noqa: E402

NEAR = 15.0


def block_of(name):
    parts = name.replace("\\", "").split(".")
    if len(parts) < 2:
        return None
    if parts[0] in ("u_builder", "u_writer") and len(parts) > 2 and parts[1].startswith("u_"):
        return ".".join(parts[:2])
    return re.sub(r"\[\d+\]", "[N]", parts[0]) if parts[0].startswith("g_") else parts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    options = parser.parse_args()

    design = read_def(options.def_path)
    clusters = {}
    registers = []
    for name, (master, location) in design["components"].items():
        if location is None:
            continue
        match = SPARE.match(name)
        if match:
            clusters.setdefault(int(match.group(1)), []).append((master, location))
        elif re.match(r"^(SDF|DFF)", master):
            block = block_of(name)
            if block:
                registers.append((block, location[0], location[1]))
    if not clusters:
        sys.exit("spare_table: the layout holds no spare cells")

    rows = []
    for index in sorted(clusters):
        cells = clusters[index]
        x = sum(location[0] for _, location in cells) / len(cells)
        y = sum(location[1] for _, location in cells) / len(cells)
        near = Counter(block for block, rx, ry in registers if math.hypot(rx - x, ry - y) <= NEAR)
        block = near.most_common(1)[0][0] if near else "none within 15 um"
        flops = sum(1 for master, _ in cells if master.startswith("DFF"))
        rows.append((str(index), f"{x:.1f}", f"{y:.1f}", str(len(cells)), str(flops), block))

    head = ("cluster", "x, um", "y, um", "cells", "flops", "registers nearest")
    widths = [max(len(head[i]), *(len(row[i]) for row in rows)) for i in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(head, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
