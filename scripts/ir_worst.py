#!/usr/bin/env python3

import argparse
import csv
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="worst static drop of each rail, from a drop run's pin voltages")
    parser.add_argument("folder", help="the ir folder of a sign-off run")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--keepout", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--margin", type=float, default=20.0)
    args = parser.parse_args()

    status = 0
    for net, ground in (("VDD", False), ("VSS", True)):
        path = Path(args.folder) / f"{net}.voltage.csv"
        try:
            rows = list(csv.DictReader(path.open()))
            points = [(abs(float(r["Voltage"]) - (0.0 if ground else args.supply)), r["Instance"].replace("\\", ""),
                       float(r["X location"]), float(r["Y location"])) for r in rows]
        except (OSError, KeyError, ValueError) as error:
            print(f"ir_worst: {path}: {error}", file=sys.stderr)
            status = 2
            continue
        if not points:
            print(f"ir_worst: {path}: no pins", file=sys.stderr)
            status = 2
            continue

        groups = {"all pins": points,
                  "top cells and memories": [p for p in points if not p[1].startswith("u_port")]}
        if args.keepout:
            x1, y1, x2, y2 = args.keepout
            m = args.margin
            groups[f"within {m:g} um of the keep-out"] = [
                p for p in points if x1 - m <= p[2] <= x2 + m and y1 - m <= p[3] <= y2 + m]
        for name, group in groups.items():
            if not group:
                print(f"ir_worst: {net}: no pins {name}", file=sys.stderr)
                status = 2
                continue
            drop, instance, x, y = max(group)
            print(f"{net} {name:<32} {drop * 1e3:6.2f} mV {drop / args.supply * 100:5.2f}%  {instance} at ({x:.1f}, {y:.1f}) um")
    return status


if __name__ == "__main__":
    sys.exit(main())
