#!/usr/bin/env python3

import argparse
import fnmatch
import hashlib
import json
import re
import sys
import traceback
from collections import Counter
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

MACROS = ["fakeram_*", "osb_port"]
PHYSICAL = ["TAPCELL*", "FILLER*", "DECAP*"]
SUPPLIES = ["VDD", "VSS"]
TOKEN = re.compile(r'"[^"]*"|[^\s;]+|;')
VT_SUFFIX = re.compile(r"_(R|L|SL)$")

# sections that end with END and hold statements ending in ';'
SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES",
            "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "SLOTS",
            "PINPROPERTIES", "COMPONENTMASKSHIFT"}
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
              "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}
# keywords that open a new part of a net after '+'; SHAPE, MASK and STYLE stay in the wire
NET_KEYWORDS = {"USE", "SOURCE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD", "WEIGHT", "PROPERTY",
                "RECT", "POLYGON", "VIA", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE", "FIXEDBUMP",
                "NONDEFAULTRULE", "SHIELDNET", "VPIN", "SUBNET", "XTALK", "FREQUENCY"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
PART = re.compile(r" \+ (?=(?:" + "|".join(sorted(NET_KEYWORDS)) + r") )")
POINT = re.compile(r"\( ([^ ()]+) ([^ ()]+)(?: ([^ ()]+))? \)")


class DefError(Exception):
    pass


def statements(path):
    """Yield (line number, section, tokens) for each statement of the DEF."""
    section = None
    tokens = []
    start = 0
    ending = False
    with open(path, encoding="utf-8", errors="strict") as stream:
        for number, line in enumerate(stream, 1):
            if line.lstrip().startswith("#"):
                continue
            words = TOKEN.findall(line) if ";" in line or '"' in line else line.split()
            # a statement that runs into the next one has lost its ';'
            if tokens and words and words[0] in ("-", "END"):
                raise DefError(f"line {start}: statement not ended before line {number}")
            if tokens and ";" not in words:
                tokens.extend(words)
                continue
            for word in words:
                if ending:
                    ending = False
                    if word == "DESIGN":
                        yield number, None, ["END", "DESIGN"]
                        return
                    if word != section:
                        raise DefError(f"line {number}: END {word} inside {section or 'no section'}")
                    section = None
                    continue
                if not tokens and word == "END":
                    ending = True
                    continue
                if word != ";":
                    if not tokens:
                        start = number
                    tokens.append(word)
                    continue
                if not tokens:
                    raise DefError(f"line {number}: empty statement")
                if section is None:
                    if tokens[0] in SECTIONS:
                        section = tokens[0]
                    elif tokens[0] in STATEMENTS:
                        yield start, None, tokens
                    else:
                        raise DefError(f"line {start}: unknown statement {tokens[0]}")
                elif tokens[0] != "-":
                    raise DefError(f"line {start}: {section} statement does not start with '-'")
                else:
                    yield start, section, tokens
                tokens = []
    if tokens:
        raise DefError(f"line {start}: statement not ended before the end of the file")
    raise DefError("no END DESIGN: the file is cut short")


def expand(segment):
    """Write out the '*' of a wire's points, each taking the previous point's value."""
    previous = None
    parts = []
    last = 0
    for match in POINT.finditer(segment):
        values = list(match.groups())
        for axis in (0, 1):
            if values[axis] == "*":
                if previous is None:
                    raise DefError(f"'*' in the first point of {segment}")
                values[axis] = previous[axis]
        previous = values
        parts.append(segment[last:match.start()])
        parts.append("( " + " ".join(v for v in values if v is not None) + " )")
        last = match.end()
    parts.append(segment[last:])
    return "".join(parts)


def wire_parts(tokens, begin, written_out=True):
    """The shapes of a net's wiring: each ROUTED or NEW segment, RECT, POLYGON and VIA."""
    shapes = []
    for chunk in PART.split(" " + " ".join(tokens[begin:]))[1:]:
        keyword, _, rest = chunk.partition(" ")
        if keyword in ("RECT", "POLYGON", "VIA"):
            segments = [chunk]
        elif keyword in WIRING:
            if keyword == "SHIELD":
                rest = rest.partition(" ")[2]
            segments = rest.split(" NEW ")
        else:
            continue
        for segment in segments:
            segment = segment.strip()
            if segment.count("(") != segment.count(")") or not segment:
                raise DefError(f"unbalanced wire {segment}")
            shapes.append(expand(segment) if written_out and "*" in segment else segment)
    return shapes


def read_def(path, macros, physical):
    layout = {"design": None, "units": None, "die": None, "rows": {}, "vias": {},
              "cells": {}, "pins": {}, "supplies": {}, "nets": {}}
    for number, section, tokens in statements(path):
        try:
            if section is None:
                keyword = tokens[0]
                if keyword == "DESIGN":
                    layout["design"] = tokens[1]
                elif keyword == "UNITS":
                    layout["units"] = int(tokens[3])
                elif keyword == "DIEAREA":
                    layout["die"] = " ".join(tokens[1:])
                elif keyword == "ROW":
                    layout["rows"][tokens[1]] = " ".join(tokens[2:])
            elif section == "VIAS":
                layout["vias"][tokens[1]] = " ".join(tokens[2:])
            elif section == "COMPONENTS":
                read_component(layout, tokens)
            elif section == "PINS":
                layout["pins"][tokens[1]] = " ".join(tokens[2:])
            elif section == "SPECIALNETS":
                name = tokens[1]
                plus = tokens.index("+") if "+" in tokens else len(tokens)
                layout["supplies"][name] = {"head": " ".join(tokens[2:plus]), "shapes": Counter(wire_parts(tokens, plus))}
            elif section == "NETS":
                read_net(layout, tokens)
        except (IndexError, ValueError, DefError) as error:
            raise DefError(f"line {number}: cannot read {section or tokens[0]} statement "
                           f"{' '.join(tokens[:3])}: {error}") from None
    for item, value in (("DESIGN", layout["design"]), ("UNITS", layout["units"]), ("DIEAREA", layout["die"])):
        if value is None:
            raise DefError(f"no {item} statement")
    x0, y0, x1, y1 = die_box(layout["die"])
    if x1 <= x0 or y1 <= y0:
        raise DefError(f"empty die area {layout['die']}")
    if not layout["cells"]:
        raise DefError("no COMPONENTS")
    for name, cell in layout["cells"].items():
        master = cell["master"]
        cell["kind"] = ("macro" if any(fnmatch.fnmatchcase(master, m) for m in macros)
                        else "physical" if any(fnmatch.fnmatchcase(master, p) for p in physical) else "standard")
    return layout


def read_component(layout, tokens):
    name, master = tokens[1], tokens[2]
    cell = {"master": master, "at": None, "orient": None}
    for index in range(3, len(tokens) - 1):
        if tokens[index] == "+" and tokens[index + 1] in ("PLACED", "FIXED", "COVER"):
            if tokens[index + 2] != "(" or tokens[index + 5] != ")":
                raise DefError("bad placement")
            cell["at"] = (int(tokens[index + 3]), int(tokens[index + 4]))
            cell["orient"] = tokens[index + 6]
            break
    if name in layout["cells"]:
        raise DefError(f"instance {name} given twice")
    layout["cells"][name] = cell


def use_of(tokens):
    for index in range(len(tokens) - 2):
        if tokens[index] == "+" and tokens[index + 1] == "USE":
            return tokens[index + 2]
    return "SIGNAL"


def read_net(layout, tokens):
    name = tokens[1]
    if use_of(tokens) in ("POWER", "GROUND"):
        return
    plus = tokens.index("+") if "+" in tokens else len(tokens)
    pins = sorted(" ".join(tokens[i:i + 4]) for i in range(2, plus) if tokens[i] == "(")
    connections = " ".join(pins)
    # Signal wires are compared as written, which is three times quicker; a
    # writer that spelt a repeated coordinate out in one file and as '*' in
    # the other would show the net as rerouted.
    shapes = sorted(wire_parts(tokens, plus, written_out=False))
    digest = hashlib.blake2b("\n".join(shapes).encode(), digest_size=12).hexdigest() if shapes else None
    if name in layout["nets"]:
        raise DefError(f"net {name} given twice")
    layout["nets"][name] = (hashlib.blake2b(connections.encode(), digest_size=12).hexdigest(), digest, len(pins))


def die_box(die):
    numbers = [int(v) for v in re.findall(r"-?\d+", die)]
    xs, ys = numbers[0::2], numbers[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def vt_free(master):
    return VT_SUFFIX.sub("", master)


def compare_cells(base, revision, kind):
    names_base = {n for n, c in base["cells"].items() if c["kind"] == kind}
    names_revision = {n for n, c in revision["cells"].items() if c["kind"] == kind}
    result = {"base": len(names_base), "revision": len(names_revision),
              "added": sorted(names_revision - names_base), "removed": sorted(names_base - names_revision),
              "resized": [], "vt_swapped": [], "resized_and_moved": 0, "moved": [], "unchanged": 0}
    for name in names_base & names_revision:
        old, new = base["cells"][name], revision["cells"][name]
        moved = (old["at"], old["orient"]) != (new["at"], new["orient"])
        if old["master"] != new["master"]:
            result["resized"].append(name)
            if vt_free(old["master"]) == vt_free(new["master"]):
                result["vt_swapped"].append(name)
            result["resized_and_moved"] += moved
        elif moved:
            result["moved"].append(name)
        else:
            result["unchanged"] += 1
    result["resized"].sort()
    result["moved"].sort()
    return result


def spread(layout, names, grid):
    """Bounding box in um and counts on a grid over the die, north row first."""
    x0, y0, x1, y1 = die_box(layout["die"])
    counts = [[0] * grid for _ in range(grid)]
    points = [layout["cells"][n]["at"] for n in names if layout["cells"][n]["at"] is not None]
    if not points:
        return {"count": len(names), "box_um": None, "grid": counts}
    for x, y in points:
        column = min(grid - 1, max(0, (x - x0) * grid // (x1 - x0)))
        row = min(grid - 1, max(0, (y - y0) * grid // (y1 - y0)))
        counts[grid - 1 - row][column] += 1
    unit = layout["units"]
    box = [min(p[0] for p in points) / unit, min(p[1] for p in points) / unit,
           max(p[0] for p in points) / unit, max(p[1] for p in points) / unit]
    return {"count": len(names), "box_um": box, "grid": counts}


def compare_macros(base, revision):
    old = {n: c for n, c in base["cells"].items() if c["kind"] == "macro"}
    new = {n: c for n, c in revision["cells"].items() if c["kind"] == "macro"}
    differences = []
    for name in sorted(old.keys() | new.keys()):
        if name not in new:
            differences.append(f"{name} ({old[name]['master']}) removed")
        elif name not in old:
            differences.append(f"{name} ({new[name]['master']}) added")
        else:
            a, b = old[name], new[name]
            for field in ("master", "at", "orient"):
                if a[field] != b[field]:
                    differences.append(f"{name} {field} {fmt(a[field])} -> {fmt(b[field])}")
    return {"compared": len(old.keys() & new.keys()), "base": len(old), "revision": len(new),
            "differences": differences}


def fmt(value):
    return f"({value[0]} {value[1]})" if isinstance(value, tuple) else str(value)


def parse_change(spec):
    """NET:LAYER,LAYER:REASON, a change of the grid that the comparison lists instead of failing."""
    parts = spec.split(":", 2)
    if len(parts) != 3 or not parts[0] or not parts[1] or not parts[2].strip():
        raise argparse.ArgumentTypeError(f"grid change {spec!r} is not NET:LAYER,LAYER:REASON")
    return {"net": parts[0], "layers": sorted(set(parts[1].split(","))), "reason": parts[2].strip()}


def listed(change, name, shape):
    """Whether a differing shape falls under a listed change: its net, one of its layers, no followpin."""
    words = shape.split()
    return (change is not None and name == change["net"] and words[:1] and words[0] in change["layers"]
            and "FOLLOWPIN" not in words)


def compare_grid(base, revision, changes=()):
    differences = [f"special net {name} only in the {'base' if name in base['supplies'] else 'revision'}"
                   for name in sorted(base["supplies"].keys() ^ revision["supplies"].keys())]
    accepted = []
    shapes = 0
    wires = vias = 0
    for name in SUPPLIES:
        old, new = base["supplies"].get(name), revision["supplies"].get(name)
        if old is None or new is None:
            differences.append(f"{name} missing from the {'base' if old is None else 'revision'}")
            continue
        shapes += sum(old["shapes"].values())
        for shape, count in old["shapes"].items():
            wires += count * (shape.count("(") >= 2)
            vias += count * (not shape.endswith(")"))
        if old["head"] != new["head"]:
            differences.append(f"{name} connections {old['head']} -> {new['head']}")
        change = next((c for c in changes if c["net"] == name), None)
        counts = {"missing": 0, "added": 0}
        for shape, count in sorted((old["shapes"] - new["shapes"]).items()):
            if listed(change, name, shape):
                counts["missing"] += count
                continue
            differences.append(f"{name} shape missing from the revision: {shape}" + (f" (x{count})" if count > 1 else ""))
        for shape, count in sorted((new["shapes"] - old["shapes"]).items()):
            if listed(change, name, shape):
                counts["added"] += count
                continue
            differences.append(f"{name} shape added in the revision: {shape}" + (f" (x{count})" if count > 1 else ""))
        if change is not None:
            accepted.append(dict(change, **counts))
        used = {word for shape in old["shapes"] | new["shapes"] for word in shape.split()}
        for via in sorted(used & (base["vias"].keys() | revision["vias"].keys())):
            if base["vias"].get(via) != revision["vias"].get(via):
                differences.append(f"{name} via {via} defined differently")
    unknown = sorted({c["net"] for c in changes} - set(SUPPLIES))
    differences.extend(f"listed change of {net}, which is no supply net that is compared" for net in unknown)
    return {"shapes_compared": shapes, "wires": wires, "vias": vias, "differences": differences, "listed_changes": accepted}


def compare_die(base, revision):
    differences = []
    if base["units"] != revision["units"]:
        differences.append(f"units {base['units']} -> {revision['units']}")
    if base["die"] != revision["die"]:
        differences.append(f"die area {base['die']} -> {revision['die']}")
    rows = []
    for name in sorted(base["rows"].keys() | revision["rows"].keys()):
        old, new = base["rows"].get(name), revision["rows"].get(name)
        if old != new:
            rows.append(f"row {name}: {old or 'absent'} -> {new or 'absent'}")
    return {"die": base["die"], "rows_compared": len(base["rows"]), "differences": differences, "row_differences": rows}


def compare_pins(base, revision):
    old, new = base["pins"], revision["pins"]
    return {"base": len(old), "revision": len(new),
            "differ": sorted(n for n in old.keys() | new.keys() if old.get(n) != new.get(n))}


def compare_nets(base, revision):
    old, new = base["nets"], revision["nets"]
    common = old.keys() & new.keys()
    return {"base": len(old), "revision": len(new),
            "added": sorted(new.keys() - old.keys()), "removed": sorted(old.keys() - new.keys()),
            "rerouted": sum(old[n][1] != new[n][1] for n in common),
            "reconnected": sum(old[n][0] != new[n][0] for n in common),
            "unrouted_base": sum(v[1] is None and v[2] > 1 for v in old.values()),
            "unrouted_revision": sum(v[1] is None and v[2] > 1 for v in new.values()),
            "unrouted_new": sorted(n for n, v in new.items()
                                   if v[1] is None and v[2] > 1 and (n not in old or old[n][1] is not None))}


def grid_lines(counts):
    return ["    " + " ".join(f"{value:7d}" for value in row) for row in counts]


def listing(names, limit=5):
    shown = ", ".join(names[:limit])
    return shown + (f" ... ({len(names)})" if len(names) > limit else "")


def report(result, grid):
    lines = [f"compare {result['design']}: {result['base']} -> {result['revision']}", ""]
    frozen = result["frozen"]

    def verdict(name, differences, detail):
        lines.append(f"{'FAIL' if differences else 'PASS'}  {name:<11} {detail}")
        lines.extend(f"      {d}" for d in differences[:20])
        if len(differences) > 20:
            lines.append(f"      ... {len(differences) - 20} more")

    macros = frozen["macros"]
    verdict("macros", macros["differences"], f"{macros['compared']} compared, {len(macros['differences'])} differ")
    supply = frozen["power_grid"]
    verdict("power grid", supply["differences"],
            f"{' and '.join(SUPPLIES)}: {supply['shapes_compared']} shapes compared ({supply['wires']} wires, "
            f"{supply['vias']} with vias), {len(supply['differences'])} differ"
            + (" outside the listed changes" if supply["listed_changes"] else ""))
    for change in supply["listed_changes"]:
        lines.append(f"note  power grid  listed change of {change['net']} on {' '.join(change['layers'])} "
                     f"(followpins aside): {change['missing']} shapes gone, {change['added']} added")
        lines.append(f"      reason: {change['reason']}")
    die = frozen["die"]
    verdict("die", die["differences"], f"die area {die['die']}")
    verdict("rows", die["row_differences"], f"{die['rows_compared']} compared, {len(die['row_differences'])} differ")
    pins = result["pins"]
    if "pins" in result["verdict"]:
        verdict("pins", [f"pin {name}" for name in pins["differ"]],
                f"{pins['base']} -> {pins['revision']}, {len(pins['differ'])} differ")
    else:
        lines.append(f"note  pins        {pins['base']} -> {pins['revision']}, {len(pins['differ'])} differ"
                     + (f": {listing(pins['differ'])}" if pins["differ"] else ""))
    lines.append("")

    for kind, title in (("standard", "standard cells"), ("physical", "taps, fill and decaps")):
        cells = result["cells"][kind]
        lines.append(f"{title}: {cells['base']} -> {cells['revision']}")
        lines.append(f"  added {len(cells['added'])}, removed {len(cells['removed'])}, "
                     f"resized {len(cells['resized'])} ({len(cells['vt_swapped'])} Vt swaps, "
                     f"{cells['resized_and_moved']} also moved), moved {len(cells['moved'])}, "
                     f"unchanged {cells['unchanged']}")
    lines.append("")

    for group, title in (("added", "added standard cells"), ("moved", "moved standard cells, resized ones too")):
        where = result["where"][group]
        if not where["count"]:
            lines.append(f"{title}: none")
            continue
        box = where["box_um"]
        lines.append(f"{title}: {where['count']}, within ({box[0]:.3f} {box[1]:.3f}) "
                     f"({box[2]:.3f} {box[3]:.3f}) um; on a {grid} x {grid} grid over the die, north row first:")
        lines.extend(grid_lines(where["grid"]))
    lines.append("")

    nets = result["nets"]
    lines.append(f"signal nets: {nets['base']} -> {nets['revision']}, added {len(nets['added'])}, "
                 f"removed {len(nets['removed'])}, routing differs {nets['rerouted']}, "
                 f"connections differ {nets['reconnected']}")
    lines.append(f"  unrouted with two or more pins: {nets['unrouted_base']} in the base, "
                 f"{nets['unrouted_revision']} in the revision"
                 + (f", newly: {listing(nets['unrouted_new'])}" if nets["unrouted_new"] else ""))
    lines.append("")
    failed = [name for name, passed in result["verdict"].items() if not passed]
    lines.append("frozen items differ: " + ", ".join(failed) if failed else "frozen items unchanged")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Compare two DEFs of one level: frozen items and the change between them.")
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--json", required=True, help="where to write the figures")
    parser.add_argument("--grid", type=int, default=4, help="regions per side of the die")
    parser.add_argument("--macro", action="append", help=f"master pattern of a macro (default {' '.join(MACROS)})")
    parser.add_argument("--frozen-pins", action="store_true", help="count the pins among the frozen items")
    parser.add_argument("--grid-change", action="append", type=parse_change, default=[],
                        help="NET:LAYER,LAYER:REASON, shapes of a supply net on those layers (followpins aside) "
                             "that may differ; they are counted and listed with the reason")
    arguments = parser.parse_args()

    paths = (arguments.base, arguments.revision)
    for path in paths:
        if not Path(path).is_file():
            print(f"compare_layouts: {path}: no such file", file=sys.stderr)
            return 2

    # both files are read side by side
    layouts = []
    with ProcessPoolExecutor(max_workers=2) as pool:
        readings = [pool.submit(read_def, path, arguments.macro or MACROS, PHYSICAL) for path in paths]
        for path, reading in zip(paths, readings):
            try:
                layouts.append(reading.result())
            except (DefError, OSError, UnicodeDecodeError) as error:
                print(f"compare_layouts: {path}: {error}", file=sys.stderr)
                return 2
    base, revision = layouts
    if base["design"] != revision["design"]:
        print(f"compare_layouts: designs differ: {base['design']} and {revision['design']}", file=sys.stderr)
        return 2

    die = compare_die(base, revision)
    frozen = {"macros": compare_macros(base, revision), "power_grid": compare_grid(base, revision, arguments.grid_change), "die": die}
    cells = {kind: compare_cells(base, revision, kind) for kind in ("standard", "physical")}
    standard = cells["standard"]
    moved = standard["moved"] + [n for n in standard["resized"]
                                 if base["cells"][n]["at"] != revision["cells"][n]["at"]
                                 or base["cells"][n]["orient"] != revision["cells"][n]["orient"]]
    pins = compare_pins(base, revision)
    result = {
        "design": base["design"], "base": arguments.base, "revision": arguments.revision,
        "verdict": {"macros": not frozen["macros"]["differences"],
                    "power_grid": not frozen["power_grid"]["differences"],
                    "die": not die["differences"], "rows": not die["row_differences"]},
        "frozen": frozen,
        "pins": pins,
        "cells": cells,
        "where": {"grid": arguments.grid, "added": spread(revision, standard["added"], arguments.grid),
                  "moved": spread(revision, moved, arguments.grid)},
        "nets": compare_nets(base, revision),
    }
    if arguments.frozen_pins:
        result["verdict"]["pins"] = not pins["differ"]
    text = report(result, arguments.grid)
    print(text)

    # the instance and net lists are cut to keep the file readable; the counts are whole
    for group in cells.values():
        for key in ("added", "removed", "resized", "vt_swapped", "moved"):
            group[key + "_count"] = len(group[key])
            group[key] = group[key][:200]
    for key in ("added", "removed"):
        result["nets"][key + "_count"] = len(result["nets"][key])
        result["nets"][key] = result["nets"][key][:200]
    Path(arguments.json).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.json).write_text(json.dumps(result, indent=1) + "\n")
    return 0 if all(result["verdict"].values()) else 1


if __name__ == "__main__":
    # a crash must not read as exit 1, which means a frozen item differs
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        status = 2
    sys.exit(status)
