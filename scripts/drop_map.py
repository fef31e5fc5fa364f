#!/usr/bin/env python3
"""Where a level's static drop is worst, and what feeds and loads that spot.

Reads a sign-off run's own outputs on a routed layout: the pin voltages and
the grid's branch currents of each rail (ir/NET.voltage.csv and
ir/NET.current.csv) and the instances' power (power/instances.tsv), with the
layout's DEF and LEFs for the instances' outlines. For the worst pin of each
rail it reports the rail section that the pin sits on, the via stacks that
feed that section from the straps, the straps and macros around it, and the
instances within a radius by kind and power. With --svg it draws the drop
map of both rails with the worst points marked.
"""

import argparse
import csv
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_density import InputError, read_def, read_power, read_sizes  # noqa: E402

RAILS = (("VDD", False), ("VSS", True))
PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "PHY_EDGE")


def kind_of(name, master):
    """The instance's kind, the first that fits."""
    if master.startswith("fakeram"):
        return "macro"
    if master.startswith(PHYSICAL) or name.startswith(PHYSICAL):
        return "physical"
    if name.startswith(("clkbuf", "clkload", "memory_clock")):
        return "clock buffer"
    if name.startswith("hold"):
        return "hold buffer"
    if re.match(r"^(SDF|DFF|DHL|DLL|ICG)", master):
        return "flop or gate"
    return "other logic"


def read_voltages(path, supply, ground):
    points = []
    with open(path) as stream:
        reader = csv.DictReader(stream)
        for number, row in enumerate(reader, 2):
            try:
                volts = float(row["Voltage"])
                points.append((abs(volts - (0.0 if ground else supply)), row["Instance"].replace("\\", ""),
                               row["Layer"], float(row["X location"]), float(row["Y location"])))
            except (KeyError, TypeError, ValueError) as error:
                raise InputError(f"{path}:{number}: cannot read {row}: {error}") from None
    if not points:
        raise InputError(f"{path}: no pins")
    return points


def read_branches(path):
    """Branches of the grid as ((layer, x, y), (layer, x, y), amperes)."""
    branches = []
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or len(header) != 7 or header[-1] != "Current":
            raise InputError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                a = (row[0], round(float(row[1]), 4), round(float(row[2]), 4))
                b = (row[3], round(float(row[4]), 4), round(float(row[5]), 4))
                branches.append((a, b, float(row[6])))
            except (IndexError, ValueError) as error:
                raise InputError(f"{path}:{number}: cannot read {row}: {error}") from None
    if not branches:
        raise InputError(f"{path}: no branches")
    return branches


def rail_section(branches, x, y):
    """The M1 and M2 rail at height y that holds x: its extent and its via stacks up to M3."""
    low = {"M1", "M2"}
    neighbours = defaultdict(list)
    vias = set()
    for a, b, _ in branches:
        if a[2] != y and b[2] != y:
            continue
        if a[0] in low and b[0] in low and a[2] == y and b[2] == y:
            neighbours[a].append(b)
            neighbours[b].append(a)
        elif {a[0], b[0]} == {"M2", "M3"}:
            vias.add(a if a[0] == "M2" else b)
    nodes = [n for n in neighbours if n[0] == "M1"]
    if not nodes:
        return None
    start = min(nodes, key=lambda n: abs(n[1] - x))
    seen = {start}
    stack = [start]
    while stack:
        node = stack.pop()
        for other in neighbours[node]:
            if other not in seen:
                seen.add(other)
                stack.append(other)
    xs = [n[1] for n in seen]
    feeds = sorted(n[1] for n in seen if n in vias)
    return {"x0": min(xs), "x1": max(xs), "feeds": feeds}


def straps(branches, layer, vertical):
    """Each strap of a layer: its line (x for upright ones) and its extent along it."""
    lines = defaultdict(list)
    for a, b, _ in branches:
        if a[0] == layer and b[0] == layer:
            if vertical and a[1] == b[1]:
                lines[a[1]] += [a[2], b[2]]
            elif not vertical and a[2] == b[2]:
                lines[a[2]] += [a[1], b[1]]
    return {line: (min(v), max(v)) for line, v in lines.items()}


def clusters(points, count, apart, euclid=False):
    """The worst pins, one for each spot at least `apart` um from the others."""
    chosen = []
    for point in sorted(points, reverse=True):
        if euclid:
            far = all(math.hypot(point[3] - c[3], point[4] - c[4]) > apart for c in chosen)
        else:
            far = all(abs(point[3] - c[3]) > apart or abs(point[4] - c[4]) > apart for c in chosen)
        if far:
            chosen.append(point)
            if len(chosen) == count:
                break
    return chosen


def distance(box, x, y):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def describe(net, ground, points, branches, instances, power, args, out):
    worst = max(points)
    drop, name, layer, x, y = worst
    volts = args.supply
    master = instances.get(name, ("?",))[0]
    out.append(f"{net}: worst {drop * 1e3:.2f} mV ({drop / volts * 100:.2f}% of {volts:g} V) at "
               f"({x:.2f}, {y:.2f}) um on {layer}, {name} ({master})")
    mean = sum(p[0] for p in points) / len(points)
    over = sum(p[0] > drop / 2 for p in points)
    out.append(f"  pins {len(points)}, mean drop {mean * 1e3:.2f} mV, {over} pins above half the worst")

    section = rail_section(branches, x, y)
    if section is None:
        raise InputError(f"{net}: no M1 rail at y = {y} in the branch currents")
    feeds = section["feeds"]
    nearest = min((abs(f - x) for f in feeds), default=None)
    out.append(f"  rail section at y = {y:.2f} um: x {section['x0']:.2f} to {section['x1']:.2f} um "
               f"({section['x1'] - section['x0']:.1f} um), {len(feeds)} via stacks to M3 and above"
               + (f", the nearest {nearest:.1f} um from the worst pin" if feeds else ", none"))
    if len(feeds) <= 12:
        out.append("    via stacks at x = " + (", ".join(f"{f:.2f}" for f in feeds) or "none"))

    m5 = straps(branches, "M5", vertical=True)
    near = sorted(line for line in m5 if abs(line - x) <= args.radius)
    if near:
        out.append(f"  {net} M5 straps within {args.radius:g} um: "
                   + "; ".join(f"x {line:.3f} from y {m5[line][0]:.2f} to {m5[line][1]:.2f}"
                               + ("" if m5[line][0] <= y <= m5[line][1] else " (not at the rail)") for line in near))
    else:
        out.append(f"  {net} M5 straps within {args.radius:g} um: none")
    m6 = straps(branches, "M6", vertical=False)
    if m6:
        line = min(m6, key=lambda v: abs(v - y))
        out.append(f"  nearest {net} M6 strap (supply pin) at y = {line:.3f} um, {abs(line - y):.2f} um away")

    around = {n: c for n, c in instances.items() if distance(c[1:], x, y) <= args.radius}
    macros = [n for n, c in around.items() if c[0].startswith("fakeram")]
    for n in macros:
        c = instances[n]
        out.append(f"  macro within {args.radius:g} um: {n} ({c[0]}) x {c[1]:.2f} to {c[3]:.2f}, "
                   f"y {c[2]:.2f} to {c[4]:.2f}, {distance(c[1:], x, y):.1f} um away, {power.get(n, 0) * 1e3:.2f} mW")
    kinds = defaultdict(lambda: [0, 0.0])
    slvt = [0, 0.0]
    for n, c in around.items():
        watts = power.get(n, 0.0)
        k = kinds[kind_of(n, c[0])]
        k[0] += 1
        k[1] += watts
        if c[0].endswith("_SL"):
            slvt[0] += 1
            slvt[1] += watts
    total = sum(k[1] for k in kinds.values())
    out.append(f"  instances within {args.radius:g} um: {len(around)}, {total * 1e3:.3f} mW")
    for kind in ("clock buffer", "hold buffer", "flop or gate", "other logic", "macro", "physical"):
        if kind in kinds:
            out.append(f"    {kind:<14} {kinds[kind][0]:5d} {kinds[kind][1] * 1e3:8.3f} mW")
    out.append(f"    of them SLVT   {slvt[0]:5d} {slvt[1] * 1e3:8.3f} mW")
    top = sorted(((power.get(n, 0.0), n) for n in around if not instances[n][0].startswith("fakeram")), reverse=True)
    for watts, n in top[:args.top]:
        c = instances[n]
        out.append(f"    {watts * 1e6:8.1f} uW  {n} ({c[0]}) at ({c[1]:.2f}, {c[2]:.2f}), "
                   f"{distance(c[1:], x, y):.1f} um away")
    out.append(f"  worst spots, {args.apart:g} um apart:")
    for p in clusters(points, args.spots, args.apart):
        out.append(f"    {p[0] * 1e3:6.2f} mV  ({p[3]:.2f}, {p[4]:.2f})  {p[1]}")
    return worst


def colour(value):
    """A dark-blue to yellow scale over 0..1; above 1 is red."""
    stops = [(0.0, (32, 36, 96)), (0.25, (33, 102, 172)), (0.5, (44, 160, 120)), (0.75, (200, 200, 60)),
             (1.0, (250, 230, 40))]
    if value > 1.0:
        return "#e0202a"
    for (v0, c0), (v1, c1) in zip(stops, stops[1:]):
        if value <= v1:
            t = (value - v0) / (v1 - v0)
            return "#%02x%02x%02x" % tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return "#%02x%02x%02x" % stops[-1][1]


def frame(x, y, w, h, t, fill):
    """An open square as four filled bars, since not every renderer draws strokes."""
    return [f'<rect x="{x:.1f}" y="{y:.1f}" width="{w:.1f}" height="{t}" fill="{fill}"/>',
            f'<rect x="{x:.1f}" y="{y + h - t:.1f}" width="{w:.1f}" height="{t}" fill="{fill}"/>',
            f'<rect x="{x:.1f}" y="{y:.1f}" width="{t}" height="{h:.1f}" fill="{fill}"/>',
            f'<rect x="{x + w - t:.1f}" y="{y:.1f}" width="{t}" height="{h:.1f}" fill="{fill}"/>']


def svg(rails, worsts, die, instances, limit_v, args):
    width_um, height_um = die[2] - die[0], die[3] - die[1]
    scale = args.pixels / width_um
    panel_w, panel_h = width_um * scale, height_um * scale
    margin, gap, top, bar = 20, 40, 50, 70
    total_w = margin * 2 + panel_w * 2 + gap + bar
    total_h = top + panel_h + margin + 40
    parts = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{total_w:.0f}" height="{total_h:.0f}" '
             f'font-family="DejaVu Sans" font-size="13">',
             f'<rect width="{total_w:.0f}" height="{total_h:.0f}" fill="#ffffff"/>',
             f'<text x="{margin}" y="22" font-size="15">{args.title}</text>']
    for index, ((net, points), worst) in enumerate(zip(rails, worsts)):
        x0 = margin + index * (panel_w + gap)
        y0 = top

        def px(x):
            return x0 + (x - die[0]) * scale

        def py(y):
            return y0 + panel_h - (y - die[1]) * scale

        parts.append(f'<rect x="{x0:.1f}" y="{y0:.1f}" width="{panel_w:.1f}" height="{panel_h:.1f}" fill="#d8d8d8"/>')
        bins = {}
        for p in points:
            key = (int((p[3] - die[0]) // args.bin), int((p[4] - die[1]) // args.bin))
            bins[key] = max(bins.get(key, 0.0), p[0])
        size = args.bin * scale
        for (i, j), drop in sorted(bins.items()):
            parts.append(f'<rect x="{px(die[0] + i * args.bin):.1f}" y="{py(die[1] + (j + 1) * args.bin):.1f}" '
                         f'width="{size + 0.3:.1f}" height="{size + 0.3:.1f}" fill="{colour(drop / limit_v)}"/>')
        for n, c in instances.items():
            if c[0].startswith("fakeram"):
                w, h = (c[3] - c[1]) * scale, (c[4] - c[2]) * scale
                parts.append(f'<rect x="{px(c[1]):.1f}" y="{py(c[4]):.1f}" width="{w:.1f}" height="{h:.1f}" fill="#b8bcc8"/>')
                parts.extend(frame(px(c[1]), py(c[4]), w, h, 1, "#50535c"))
        parts.extend(frame(x0 - 1, y0 - 1, panel_w + 2, panel_h + 2, 1, "#000000"))
        labels = []
        for rank, spot in enumerate(clusters(points, 3, args.mark_apart, euclid=True)):
            cx, cy = px(spot[3]), py(spot[4])
            stroke = "#ff2020" if rank == 0 else "#ffffff"
            parts.extend(frame(cx - 9, cy - 9, 18, 18, 3, stroke))
            anchor, dx = ("end", -12) if cx > x0 + panel_w * 0.7 else ("start", 12)
            ty = cy + 18 if cy < y0 + 20 else cy + 4
            if any(abs(cx + dx - lx) < 80 and abs(ty - ly) < 16 for lx, ly in labels):
                continue
            labels.append((cx + dx, ty))
            parts.append(f'<text x="{cx + dx:.1f}" y="{ty:.1f}" text-anchor="{anchor}" fill="#ffffff">{spot[0] * 1e3:.2f} mV</text>')
        parts.append(f'<text x="{x0:.1f}" y="{y0 - 8:.1f}">{net}: worst {worst[0] * 1e3:.2f} mV '
                     f'({worst[0] / args.supply * 100:.2f}%) at ({worst[3]:.1f}, {worst[4]:.1f}) um</text>')
    # scale up to the limit
    bx = margin * 2 + panel_w * 2 + gap - 10
    steps = 50
    for k in range(steps):
        value = (k + 0.5) / steps
        parts.append(f'<rect x="{bx:.1f}" y="{top + panel_h * (1 - (k + 1) / steps):.1f}" width="16" '
                     f'height="{panel_h / steps + 0.5:.1f}" fill="{colour(value)}"/>')
    for frac in (0.0, 0.25, 0.5, 0.75, 1.0):
        ty = top + panel_h * (1 - frac)
        parts.append(f'<text x="{bx + 22:.1f}" y="{ty + 4:.1f}">{frac * limit_v * 1e3:.1f}</text>')
    parts.append(f'<text x="{bx:.1f}" y="{top - 8:.1f}">mV</text>')
    parts.append(f'<text x="{margin}" y="{total_h - 24:.0f}" font-size="12">greatest drop in each '
                 f'{args.bin:g} um square of cell pins; the scale ends at the limit '
                 f'({limit_v / args.supply * 100:g}%); grey: macros and squares without pins</text>')
    parts.append(f'<text x="{margin}" y="{total_h - 8:.0f}" font-size="12">squares: the three worst spots '
                 f'at least {args.mark_apart:g} um apart, red the worst</text>')
    parts.append("</svg>")
    return "\n".join(parts) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="a sign-off run folder that holds ir/ and power/")
    parser.add_argument("def_file", help="the layout that the run read")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--limits", help="limits file whose power.macro_mw entries are added to each such macro")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=1.5, help="drop limit, for the map's scale")
    parser.add_argument("--radius", type=float, default=10.0)
    parser.add_argument("--top", type=int, default=6, help="instances listed by power around each worst pin")
    parser.add_argument("--spots", type=int, default=5)
    parser.add_argument("--apart", type=float, default=10.0)
    parser.add_argument("--mark-apart", type=float, default=30.0, help="distance between the spots marked on the map")
    parser.add_argument("--svg")
    parser.add_argument("--title", default="static drop")
    parser.add_argument("--bin", type=float, default=1.0)
    parser.add_argument("--pixels", type=int, default=420, help="width of one rail's map")
    args = parser.parse_args()

    run = Path(args.run)
    try:
        sizes = read_sizes(args.lefs)
        instances, die = read_def(args.def_file, sizes)
        power = read_power(run / "power" / "instances.tsv")
        if args.limits:
            macro_mw = tomllib.loads(Path(args.limits).read_text()).get("power", {}).get("macro_mw", {})
            for n, c in instances.items():
                if c[0] in macro_mw and n in power:
                    power[n] += macro_mw[c[0]] * 1e-3
        missing = sorted(set(power) - set(instances))
        if missing:
            raise InputError(f"{len(missing)} instances of the power run not in the layout: {' '.join(missing[:5])}")
        out = [f"drop map of {args.def_file} from {run}", ""]
        rails, worsts = [], []
        for net, ground in RAILS:
            points = read_voltages(run / "ir" / f"{net}.voltage.csv", args.supply, ground)
            unknown = sorted({p[1] for p in points} - set(instances))
            if unknown:
                raise InputError(f"{net}: {len(unknown)} pins of instances not in the layout: {' '.join(unknown[:5])}")
            branches = read_branches(run / "ir" / f"{net}.current.csv")
            worsts.append(describe(net, ground, points, branches, instances, power, args, out))
            rails.append((net, points))
            out.append("")
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"drop_map: {error}", file=sys.stderr)
        return 2
    print("\n".join(out).rstrip())
    if args.svg:
        Path(args.svg).write_text(svg(rails, worsts, die, instances, args.limit_pct / 100 * args.supply, args))
    return 0


if __name__ == "__main__":
    sys.exit(main())
