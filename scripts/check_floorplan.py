#!/usr/bin/env python3

import glob
import math
import os
import re
import subprocess
import sys
from pathlib import Path

USAGE = """usage: check_floorplan.py {osb_port|osb_top} DEF CONFIG.mk [LEF ...]
Without LEFs the kit's cell and memory views are read; the top needs the partition's abstract too."""
ROOT = Path(__file__).resolve().parent.parent
UTILIZATION_LIMIT = 54.0
SLVT_LIMIT = 28.0
SIDE_ORDER = {"west": "north to south", "east": "north to south", "north": "west to east", "south": "west to east"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")
SPARE = re.compile(r"^spare_(\d+)_")
ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
    if not passed:
        failures.append(name)


def settings(config):
    """Variables of flow/floorplan.mk and of the level's flow configuration, as make sees them."""
    names = ["PORT_WIDTH", "PORT_HEIGHT", "TOP_WIDTH", "TOP_HEIGHT", "TOP_ASPECT", "KEEPOUT_SIZE",
             "KEEPOUT_FROM_WEST", "KEEPOUT_FROM_NORTH", "SCAN_CHAIN_TARGET", "SCAN_CHAIN_LIMIT"]
    text = f"include {ROOT}/flow/floorplan.mk\nprint:\n" + "".join(f"\t@echo {n}=$({n})\n" for n in names)
    out = subprocess.run(["make", "-s", "-f", "-", "print"], input=text, capture_output=True, text=True, check=True)
    values = dict(line.split("=", 1) for line in out.stdout.splitlines())
    for line in Path(config).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(MAX_ROUTING_LAYER|MIN_ROUTING_LAYER)\s*[:?]?=\s*(\S+)", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_lef(paths):
    """{macro: (width, height, class, {pin: direction})}."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = [0.0, 0.0, "CORE", {}]
            elif name and words[0] == "SIZE":
                macros[name][0:2] = [float(words[1]), float(words[3])]
            elif name and words[0] == "CLASS" and pin is None:
                macros[name][2] = words[1]
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name][3][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def read_def(path):
    text = Path(path).read_text()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    scale = 1.0 / design["units"]
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = [v * scale for v in die]

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        return [s.strip() for s in match.group(1).split(";") if s.strip()] if match else []

    design["components"] = {}
    for entry in section("COMPONENTS"):
        words = entry.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        location = (int(placed.group(2)) * scale, int(placed.group(3)) * scale, placed.group(4)) if placed else None
        design["components"][words[1]] = (words[2], location)
        if placed and placed.group(1) == "FIXED":
            design.setdefault("fixed", set()).add(words[1])

    design["pins"] = []
    for entry in section("PINS"):
        words = entry.split()
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        design["pins"].append({
            "name": words[1],
            "layer": layer.group(1) if layer else None,
            "at": (int(placed.group(2)) * scale, int(placed.group(3)) * scale) if placed else None,
            "use": use.group(1) if use else "SIGNAL",
        })

    design["blockages"] = []
    for entry in section("BLOCKAGES"):
        layer = re.match(r"-\s+LAYER\s+(\S+)", entry)
        kind = layer.group(1) if layer else ("PLACEMENT" if "PLACEMENT" in entry else "OTHER")
        if "+ SOFT" in entry or "+ PARTIAL" in entry:
            kind += "-SOFT"
        for box in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            design["blockages"].append((kind, [int(v) * scale for v in box]))

    design["rows"] = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        design["rows"].append([x * scale, y * scale, (x + count * step) * scale, y * scale])

    design["nets"] = {}
    design["wires"] = []
    for name in ("NETS", "SPECIALNETS"):
        for entry in section(name):
            head, _, routing = entry.partition("+")
            words = head.split()
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            if name == "NETS":
                design["nets"][words[1]] = connections
            for segment in re.finditer(r"(?:ROUTED|FIXED|COVER|NEW)\s+(M\d+|V\d+)\s+(\d+)?((?:\s*(?:\+\s*\S+\s+\S+)?\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+\d+)?\s*\))+)", routing):
                layer, width = segment.group(1), int(segment.group(2) or 0)
                points = []
                for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", segment.group(3)):
                    px = points[-1][0] if x == "*" else int(x)
                    py = points[-1][1] if y == "*" else int(y)
                    points.append((px, py))
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                half = width / 2
                design["wires"].append((layer, [(min(xs) - half) * scale, (min(ys) - half) * scale,
                                                (max(xs) + half) * scale, (max(ys) + half) * scale]))
    return design


def spare_drives(design, name):
    """True where an output of the spare reaches a pin or a cell that is not a spare."""
    for connections in design["nets"].values():
        if (name, "Y") not in connections and (name, "QN") not in connections and (name, "L") not in connections \
                and (name, "H") not in connections:
            continue
        if any(owner == "PIN" or not SPARE.match(owner) for owner, _ in connections):
            return True
    return False


def box_of(component, macros):
    master, location = component
    width, height = macros[master][0:2]
    x, y, orient = location
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [x, y, x + width, y + height]


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def ports_in_order(pins, patterns):
    """Pin names matching any pattern, buses in the order they first appear, bits from 0 up."""
    groups = {}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND") or not any(re.fullmatch(p, pin["name"]) for p in patterns):
            continue
        match = re.fullmatch(r"(.*)\[(\d+)\]", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], 0)
        groups.setdefault(base, []).append((bit, pin))
    return [pin for bits in groups.values() for _, pin in sorted(bits, key=lambda b: b[0])]


def side_of(at, die):
    distances = {"west": at[0] - die[0], "east": die[2] - at[0], "south": at[1] - die[1], "north": die[3] - at[1]}
    return min(distances, key=distances.get)


def check_side(design, side, patterns, skip=()):
    pins = [p for p in ports_in_order(design["pins"], patterns) if p["name"] not in skip]
    unplaced = [p["name"] for p in pins if p["at"] is None]
    wrong = [p["name"] for p in pins if p["at"] and side_of(p["at"], design["die"]) != side]
    along = [(-p["at"][1] if side in ("west", "east") else p["at"][0]) for p in pins if p["at"]]
    out_of_order = sum(1 for a, b in zip(along, along[1:]) if b <= a)
    detail = f"{len(pins)} pins {side}, {SIDE_ORDER[side]}"
    if unplaced or wrong or out_of_order:
        detail += f": {len(unplaced)} unplaced, {len(wrong)} on another side ({' '.join(wrong[:3])}), {out_of_order} out of order"
    report(f"pins {side}", bool(pins) and not (unplaced or wrong or out_of_order), detail)


def trace_chains(design):
    """Scan chains from each scan_in port through SI and QN to a scan_out port, across buffers and the
    inverter pairs that repair puts on a link."""
    by_pin = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            by_pin[(owner, pin)] = net

    def sinks(net, depth=0):
        found = []
        for owner, pin in design["nets"].get(net, []):
            if owner != "PIN" and pin == "A" and design["components"][owner][0].startswith(("BUF", "INV")) and depth < 16:
                found += sinks(by_pin.get((owner, "Y")), depth + 1)
            else:
                found.append((owner, pin))
        return found

    def clock_of(flop):
        net = by_pin.get((flop, "CLK"))
        for _ in range(32):
            drivers = [(o, p) for o, p in design["nets"].get(net, []) if o == "PIN" or p in ("Y", "GCLK")]
            ports = [p for o, p in drivers if o == "PIN"]
            if ports or not drivers:
                return ports[0] if ports else None
            owner, pin = drivers[0]
            net = by_pin.get((owner, "CLK" if pin == "GCLK" else "A"))
        return None

    chains = {}
    for pin in design["pins"]:
        if not re.fullmatch(r"scan_in\[\d+\]", pin["name"]):
            continue
        reached = sinks(by_pin.get(("PIN", pin["name"])))
        flops = []
        while len(flops) <= 100000:
            following = [owner for owner, name in reached if name == "SI" and owner != "PIN"]
            if any(owner == "PIN" and name.startswith("scan_out") for owner, name in reached):
                chains[pin["name"]] = (flops, {clock_of(flop) for flop in flops})
                break
            if len(following) != 1:
                break
            flops.append(following[0])
            reached = sinks(by_pin.get((following[0], "QN")))
    return chains


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("osb_port", "osb_top"):
        sys.exit(USAGE)
    level, def_path, config = sys.argv[1:4]
    lefs = sys.argv[4:] or glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/*.lef"))
    values = settings(config)
    macros = read_lef(lefs)
    design = read_def(def_path)
    die = design["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    components = design["components"]
    missing = sorted({m for m, _ in components.values() if m not in macros})
    if missing:
        report("lef", False, f"no LEF for {' '.join(missing[:5])}")
        sys.exit(1)

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    if level == "osb_port":
        expected = (float(values["PORT_WIDTH"]), float(values["PORT_HEIGHT"]))
        report("outline", abs(width - expected[0]) < 0.01 and abs(height - expected[1]) < 0.01,
               f"{width:.3f} x {height:.3f} um, floorplan.mk {expected[0]} x {expected[1]}")
    else:
        aspect = width / height
        report("outline", abs(aspect / float(values["TOP_ASPECT"]) - 1) < 0.005,
               f"{width:.3f} x {height:.3f} um, aspect {aspect:.4f} against {values['TOP_ASPECT']}")

    # utilization
    blocks = {n: c for n, c in components.items() if macros[c[0]][2] == "BLOCK"}
    unplaced = [n for n, c in components.items() if c[1] is None]
    report("placed", not unplaced, f"{len(components)} instances, {len(unplaced)} unplaced {' '.join(unplaced[:3])}")
    if unplaced:
        sys.exit(1)
    cells = {n: c for n, c in components.items() if n not in blocks and not FILL.match(c[0])}
    cell_area = sum(macros[m][0] * macros[m][1] for m, _ in cells.values())
    block_area = sum(macros[m][0] * macros[m][1] for m, _ in blocks.values())
    blocked = [b for kind, b in design["blockages"] if kind == "PLACEMENT"]
    blocked_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in blocked)
    free_area = die_area - block_area - blocked_area
    free_share = 100 * cell_area / free_area
    spares = {n: c for n, c in cells.items() if SPARE.match(n)}
    spare_area = sum(macros[m][0] * macros[m][1] for m, _ in spares.values())
    report("utilization", free_share <= UTILIZATION_LIMIT,
           f"{free_share:.1f}% of the core less macros and blockages (limit {UTILIZATION_LIMIT}%), "
           f"{100 * (cell_area + block_area) / die_area:.1f}% with macros; {len(cells)} cells, {cell_area:.0f} um2, "
           f"of which {len(spares)} spare cells, {spare_area:.1f} um2")

    # spares
    # every spare stands fixed, drives nothing and is tied or clocked only
    clusters = {SPARE.match(n).group(1) for n in spares}
    loose_spares = sorted(n for n in spares if n not in design.get("fixed", set()))
    driving = sorted(n for n in spares if spare_drives(design, n))
    report("spares", bool(spares) and not loose_spares and not driving,
           f"{len(spares)} cells in {len(clusters)} clusters, {spare_area:.1f} um2; "
           f"not fixed: {' '.join(loose_spares[:3]) or 'none'}; driving logic: {' '.join(driving[:3]) or 'none'}")

    # macros
    if level == "osb_port":
        orients = {n: ORIENT[c[1][2]] for n, c in blocks.items()}
        wrong = [f"{n} {o}" for n, o in orients.items() if o not in ("R0", "MY")]
        report("macro orientation", not wrong and len(blocks) == 7, f"{len(blocks)} macros, R0 or MY only {' '.join(wrong)}")
        row = sorted((box_of(c, macros), n) for n, c in blocks.items() if c[0] == "fakeram_256x128")
        sequence = [orients[n] for _, n in row]
        south = all(abs(b[1] - die[1]) < 0.3 for b, _ in row)
        back_to_back = all(abs(row[i][0][2] - row[i + 1][0][0]) < 0.01 for i in range(0, len(row) - 1, 2))
        report("macro row", south and back_to_back and sequence == ["R0", "MY"] * 3,
               f"south edge {south}, pairs back to back {back_to_back}, {' '.join(sequence)}")
    else:
        ports = {n: c for n, c in blocks.items() if c[0] == "osb_port"}
        boxes = {n.split("/")[-1]: box_of(c, macros) for n, c in ports.items()}
        orients = {n.split("/")[-1]: ORIENT[c[1][2]] for n, c in ports.items()}
        south = [boxes.get(f"u_port{i}") for i in (1, 2, 3)]
        north = boxes.get("u_port0")
        layout_ok = len(boxes) == 4 and None not in south and north is not None
        gaps = []
        if layout_ok:
            layout_ok = (south[0][2] < south[1][0] < south[1][2] < south[2][0] and north[0] > south[1][2]
                         and orients["u_port0"] == "MX" and all(orients[f"u_port{i}"] == "R0" for i in (1, 2, 3)))
            gaps = [south[0][0] - die[0], south[1][0] - south[0][2], south[2][0] - south[1][2], die[2] - south[2][2],
                    die[2] - north[2], die[3] - north[3], north[1] - south[2][3], south[0][1] - die[1]]
        report("partitions", layout_ok and max(gaps) <= 12.0 + 1e-3 and min(gaps) >= 0,
               f"{' '.join(f'{n} {orients[n]}' for n in sorted(orients))}; channels {' '.join(f'{g:.2f}' for g in gaps)} um (at most 12)")

        # keep-out
        size = float(values["KEEPOUT_SIZE"])
        cx = die[0] + float(values["KEEPOUT_FROM_WEST"]) * width
        cy = die[3] - float(values["KEEPOUT_FROM_NORTH"]) * height
        keepout = [cx - size / 2, cy - size / 2, cx + size / 2, cy + size / 2]
        intruders = [n for n, c in components.items() if overlap(box_of(c, macros), keepout) > 1e-6]
        report("keep-out cells", not intruders, f"{len(intruders)} instances in {' '.join(f'{v:.2f}' for v in keepout)} {' '.join(intruders[:3])}")
        covered = lambda kind: sum(overlap(b, keepout) for k, b in design["blockages"] if k == kind) >= 0.999 * size * size
        layers = ["PLACEMENT", "M1", "M2", "M3", "M4"]
        uncovered = [k for k in layers if not covered(k)]
        report("keep-out blockages", not uncovered, f"placement and M1 to M4, missing: {' '.join(uncovered) or 'none'}")
        wires = [layer for layer, b in design["wires"] if layer in ("M1", "M2", "M3", "M4", "V1", "V2", "V3") and overlap(b, keepout) > 1e-6]
        report("keep-out wires", not wires, f"{len(wires)} shapes on M1 to M4 inside")

    # pins
    if level == "osb_port":
        check_side(design, "west", [r"fetch_.*"])
        check_side(design, "east", [r"tx_.*"])
        check_side(design, "north", [r"(?!fetch_|tx_).*"], skip=("clk",))
        clk = next(p for p in design["pins"] if p["name"] == "clk")
        centre = (die[0] + die[2]) / 2
        report("pin clk", clk["at"] is not None and side_of(clk["at"], die) == "north" and abs(clk["at"][0] - centre) < 1.0,
               f"at {clk['at']}, centre of the north side {centre:.2f}")
    else:
        check_side(design, "west", [r"cw_.*"])
        check_side(design, "east", [r"tx\d_.*"])
        check_side(design, "south", [r"s_axi_.*", r"plc_.*", "sym_strobe", "clk", "axi_clk", "rst_n", "axi_rst_n"])
        check_side(design, "north", [r"scan_.*", "test_mode"])
        tx = {n: [p["at"][1] for p in design["pins"] if p["at"] and p["name"].startswith(f"tx{n}_")] for n in range(4)}
        ordered = all(tx[n] and tx[n + 1] and min(tx[n]) > max(tx[n + 1]) for n in range(3))
        report("pins port order", ordered, "tx0 to tx3 from north to south")

    # routing layers
    top = "M6" if level == "osb_port" else "M7"
    setting = values.get("MAX_ROUTING_LAYER")
    above = [layer for layer, _ in design["wires"] if layer.startswith("M") and int(layer[1:]) > int(top[1:])]
    supply = {p["layer"] for p in design["pins"] if p["use"] in ("POWER", "GROUND")}
    report("routing layers", setting == top and not above and supply == {top},
           f"MAX_ROUTING_LAYER {setting} (want {top}), {len(above)} shapes above {top}, supply pins on {' '.join(sorted(map(str, supply))) or 'none'}")

    # threshold voltage
    logic = [m for m, _ in cells.values() if not PHYSICAL.match(m)]
    slvt = sum(1 for m in logic if m.endswith("_SL"))
    share = 100 * slvt / max(1, len(logic))
    report("slvt share", share <= SLVT_LIMIT, f"{share:.1f}% of {len(logic)} cells (limit {SLVT_LIMIT}%)")

    # scan
    target = int(values["SCAN_CHAIN_TARGET"])
    limit = int(values["SCAN_CHAIN_LIMIT"])
    traced = trace_chains(design)
    chains = {name: members for name, (members, _) in traced.items()}
    flops = {n for n, c in components.items() if re.match(r"^(SDF|DFF)", c[0]) and not SPARE.match(n)}
    scan_flops = {n for n in flops if components[n][0].startswith("SDF")}
    plain = sorted(n for n in flops if components[n][0].startswith("DFFHQ"))
    chained = {f for chain in chains.values() for f in chain}
    loose = sorted(scan_flops - chained)
    mixed = sorted(name for name, (_, clocks) in traced.items() if len(clocks) != 1 or None in clocks)
    longest = max((len(c) for c in chains.values()), default=0)
    report("scan clocks", bool(chains) and not mixed, f"one clock port a chain; mixed or untraced: {' '.join(mixed) or 'none'}")
    report("scan chains", bool(chains) and longest <= target and not loose and not plain,
           f"{len(chains)} chains, longest {longest} (base {target}, limit {limit}); {len(chained)} flops chained, "
           f"{len(loose)} scan flops off chain, {len(plain)} flops without scan, "
           f"{len(flops) - len(scan_flops) - len(plain)} asynchronous flops kept out, "
           f"{sum(1 for n in spares if re.match(r'^(SDF|DFF)', spares[n][0]))} spare flops off the chains")

    print(f"{len(failures)} failed" if failures else "floorplan check passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
