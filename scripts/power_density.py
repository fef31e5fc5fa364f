#!/usr/bin/env python3

import argparse
import json
import tomllib
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;")
UNPLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+UNPLACED")


class InputError(Exception):
    pass


def floorplan():
    names = ["KEEPOUT_SIZE", "KEEPOUT_FROM_WEST", "KEEPOUT_FROM_NORTH"]
    text = f"include {ROOT}/flow/floorplan.mk\nprint:\n" + "".join(f"\t@echo {n}=$({n})\n" for n in names)
    out = subprocess.run(["make", "-s", "-f", "-", "print"], input=text, capture_output=True, text=True, check=True)
    values = dict(line.split("=", 1) for line in out.stdout.splitlines())
    return {name: float(values[name]) for name in names}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return sizes


def read_def(path, sizes):
    """{instance: (master, x1, y1, x2, y2)} in um, and the die."""
    units = None
    die = None
    instances = {}
    in_components = False
    pending = ""
    with open(path, errors="replace") as text:
        for line in text:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = [n / units for n in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                pending += " " + line.strip()
                if not pending.rstrip().endswith(";"):
                    continue
                statement, pending = pending, ""
                if UNPLACED.match(statement):
                    raise InputError(f"unplaced instance: {statement.strip()[:120]}")
                match = COMPONENT.match(statement)
                if not match:
                    raise InputError(f"unparsed component: {statement.strip()[:120]}")
                name, master, _, x, y, orient = match.groups()
                if master not in sizes:
                    raise InputError(f"no LEF size for {master} ({name})")
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = float(x) / units, float(y) / units
                instances[name.replace("\\", "")] = (master, x, y, x + width, y + height)
    if units is None or die is None or not instances:
        raise InputError(f"{path}: no units, die area or components")
    return instances, die


def read_power(path):
    power = {}
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise InputError(f"{path}: unexpected header {header}")
        column = header.index("total_w")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: {len(fields)} fields")
            power[fields[0]] = float(fields[column])
    return power


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def main():
    parser = argparse.ArgumentParser(description="power density around the keep-out, from a power run's instance table")
    parser.add_argument("def_file")
    parser.add_argument("instances")
    parser.add_argument("port_report")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--limits", help="limits file whose power.macro_mw entries are added to each such macro")
    parser.add_argument("--ring", type=float, default=20.0)
    parser.add_argument("--tile", type=float, default=20.0)
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lefs)
        instances, die = read_def(args.def_file, sizes)
        power = read_power(args.instances)
        report = json.loads(Path(args.port_report).read_text())
        port_mw = report["figures"]["power_mw"]
        macro_mw = {}
        if args.limits:
            macro_mw = tomllib.loads(Path(args.limits).read_text()).get("power", {}).get("macro_mw", {})
    except (InputError, OSError, KeyError, ValueError) as error:
        print(f"power_density: {error}", file=sys.stderr)
        return 2

    # the sign-off adds the limits' estimate to each such macro's own power
    for name, c in instances.items():
        if c[0] in macro_mw and name in power:
            power[name] += macro_mw[c[0]] * 1e-3

    missing = sorted(set(power) - set(instances))
    if missing:
        print(f"power_density: {len(missing)} instances of the power run not in the layout: {' '.join(missing[:5])}",
              file=sys.stderr)
        return 2
    unpowered = sorted(n for n, c in instances.items() if n not in power and not c[0].startswith(("TAPCELL", "FILLER", "DECAP")))
    if unpowered:
        print(f"power_density: {len(unpowered)} logic instances with no power: {' '.join(unpowered[:5])}", file=sys.stderr)
        return 2

    plan = floorplan()
    width, height = die[2] - die[0], die[3] - die[1]
    half = plan["KEEPOUT_SIZE"] / 2
    cx = die[0] + plan["KEEPOUT_FROM_WEST"] * width
    cy = die[3] - plan["KEEPOUT_FROM_NORTH"] * height
    keepout = (cx - half, cy - half, cx + half, cy + half)
    around = (keepout[0] - args.ring, keepout[1] - args.ring, keepout[2] + args.ring, keepout[3] + args.ring)

    partitions = {n: c for n, c in instances.items() if c[0] == "osb_port"}
    if not partitions:
        print("power_density: no osb_port instance in the layout", file=sys.stderr)
        return 2
    partition_area = sum(overlap(c[1:], c[1:]) for c in partitions.values())
    if any(overlap(c[1:], around) > 0 for c in partitions.values()):
        print("power_density: the region around the keep-out reaches into a partition", file=sys.stderr)
        return 2

    # each instance's power is spread over its outline, a partition's at its own run's figure
    def share(box, name, c):
        area = overlap(c[1:], c[1:])
        watts = port_mw * 1e-3 if c[0] == "osb_port" else power.get(name, 0.0)
        return watts * overlap(c[1:], box) / area * 1e3 if area else 0.0

    def region_mw(box, top_only=True):
        return sum(share(box, n, c) for n, c in instances.items() if not (top_only and c[0] == "osb_port"))

    top_mw = sum(power.get(n, 0.0) for n, c in instances.items() if c[0] != "osb_port") * 1e3
    ring_mw = region_mw(around) - region_mw(keepout)
    inside_mw = region_mw(keepout)
    ring_area = overlap(around, around) - overlap(keepout, keepout)
    die_area = width * height
    top_area = die_area - partition_area
    total_mw = top_mw + port_mw * len(partitions)

    # hottest tile of the top region, partitions' tiles left out
    tiles = {}
    for name, c in instances.items():
        if c[0] == "osb_port" or not power.get(name):
            continue
        for i in range(int((c[1] - die[0]) // args.tile), int((c[3] - die[0]) // args.tile) + 1):
            for j in range(int((c[2] - die[1]) // args.tile), int((c[4] - die[1]) // args.tile) + 1):
                box = (die[0] + i * args.tile, die[1] + j * args.tile, die[0] + (i + 1) * args.tile, die[1] + (j + 1) * args.tile)
                tiles[box] = tiles.get(box, 0.0) + share(box, name, c)
    full = {b: v for b, v in tiles.items()
            if b[2] <= die[2] and b[3] <= die[3] and not any(overlap(b, p[1:]) for p in partitions.values())}
    hot = max(full, key=full.get)
    hot_macros = [n for n, c in instances.items() if c[0].startswith("fakeram") and overlap(hot, c[1:]) > 0]

    density = lambda mw, um2: mw / um2 * 1e3
    rows = [
        (f"within {args.ring:g} um of the keep-out", ring_area, ring_mw),
        ("keep-out itself", overlap(keepout, keepout), inside_mw),
        ("top region, outside the partitions", top_area, top_mw),
    ]
    rows += [(f"{name} (own run)", overlap(c[1:], c[1:]), port_mw) for name, c in sorted(partitions.items())]
    rows += [
        ("die", die_area, total_mw),
        (f"hottest {args.tile:g} um tile of the top region at ({hot[0]:.0f}, {hot[1]:.0f}) um"
         + (" (memory)" if hot_macros else ""), args.tile ** 2, full[hot]),
    ]
    print(f"keep-out {' '.join(f'{v:.2f}' for v in keepout)} um")
    print(f"{'region':<62} {'area um2':>10} {'power mW':>9} {'W/mm2':>7}")
    for name, area, mw in rows:
        print(f"{name:<62} {area:>10.0f} {mw:>9.2f} {density(mw, area):>7.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
