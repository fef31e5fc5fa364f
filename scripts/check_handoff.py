#!/usr/bin/env python3
"""Check a revision's hand-off views, as make handoff writes them.

Usage: check_handoff.py REVISION_FOLDER [CONSTRAINT_SUFFIX]

A speed grade's constraints carry a suffix, such as _1200, in their names.

A view that is missing, empty or unreadable fails, and so does a LEF or
Liberty view that lacks a port of the routed netlist. Where the abstract
leaves M1 open (the top's keep-out), the GDS must hold nothing below M5 in
that area, and the top's abstract must have such an opening. The
constraints must stand alone: no file sourced, no reference pin, and every
port delay a number against a clock.
"""
import os
import re
import sys

LEVELS = ("osb_port", "osb_top")
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s", re.M)


class Unread(Exception):
    pass


def expected_files(level):
    names = [level + ".gds", level + ".lef", level + ".v", level + "_physical.v"]
    for corner in CORNERS:
        names += ["%s_%s.lib" % (level, corner), "%s_%s.spef" % (level, corner)]
        names += ["%s_%s.%s.sdc" % (level, corner, mode) for mode in MODES]
    return names


def module_text(text, level):
    match = re.search(r"^module\s+%s\s*\((.*?)^endmodule" % re.escape(level), text, re.S | re.M)
    if not match:
        raise ValueError("no module " + level)
    return match.group(1)


def port_bits(body):
    bits = []
    for match in re.finditer(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;\s]+)\s*;", body, re.M):
        name = match.group(5)
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            step = 1 if high >= low else -1
            bits += ["%s[%d]" % (name, i) for i in range(low, high + step, step)]
        else:
            bits.append(name)
    if not bits:
        raise ValueError("no ports in the module")
    return bits


def check_netlists(folder, level):
    logical = module_text(open(os.path.join(folder, level + ".v")).read(), level)
    physical = module_text(open(os.path.join(folder, level + "_physical.v")).read(), level)
    ports = port_bits(logical)
    if port_bits(physical) != ports:
        raise ValueError("the two netlists' port lists differ")
    if PHYSICAL.search(logical):
        raise ValueError("%s.v holds physical cells" % level)
    count = len(PHYSICAL.findall(physical))
    if not count:
        raise ValueError("%s_physical.v holds no tap, filler or decap cell" % level)
    return ports, "%d ports; %d physical cells in %s_physical.v only" % (len(ports), count, level)


def check_liberty(path, level, ports):
    text = open(path).read()
    if not re.search(r"^\s*library\s*\(", text, re.M):
        raise ValueError("no library group")
    cell = re.search(r"^\s*cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(level), text, re.M)
    if not cell:
        raise ValueError("no cell " + level)
    pins = set(re.findall(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text[cell.end():], re.M))
    missing = [p for p in ports if p not in pins]
    if missing:
        raise ValueError("pins missing: " + " ".join(missing))
    return "cell %s, %d pins" % (level, len(pins))


def check_lef(path, level, ports):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(level), re.escape(level)), text, re.S | re.M)
    if not macro:
        raise ValueError("no macro " + level)
    body = macro.group(1)
    pins = {}
    for match in re.finditer(r"^  PIN\s+(\S+)\s*$(.*?)^  END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"USE\s+(\w+)", match.group(2))
        if "RECT" not in match.group(2) and "POLYGON" not in match.group(2):
            raise ValueError("pin %s has no shape" % match.group(1))
        pins[match.group(1)] = use.group(1) if use else "SIGNAL"
    missing = [p for p in ports if p not in pins]
    if missing:
        raise ValueError("pins missing: " + " ".join(missing))
    for use in ("POWER", "GROUND"):
        if use not in pins.values():
            raise ValueError("no %s pin" % use.lower())
    return "macro %s, %d pins" % (level, len(pins))


# the kit's drawn layers below M5, as layer and datatype in the GDS
BELOW_M5 = [(layer, 0) for layer in (1, 2, 7, 8, 10, 11, 12, 13, 16, 17, 18, 19, 20, 21, 25, 30, 35, 40, 88, 97, 98, 99, 110)]


def lef_openings(path, level):
    import klayout.db
    text = open(path).read()
    macro = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(level), re.escape(level)), text, re.S | re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1) if macro else "", re.M)
    obs = re.search(r"^  OBS\s*$(.*?)^  END\s*$", macro.group(1) if macro else "", re.S | re.M)
    if not size or not obs:
        raise ValueError("no SIZE or no OBS section")
    nm = lambda value: int(round(float(value) * 1000))
    covered = klayout.db.Region()
    layer = None
    for line in obs.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == "M1":
            covered.insert(klayout.db.Box(*[nm(v) for v in words[1:5]]))
    die = klayout.db.Region(klayout.db.Box(0, 0, nm(size.group(1)), nm(size.group(2))))
    return [polygon for polygon in (die - covered).merged().each() if polygon.area() >= 1e6]


def check_openings(lef, gds, level):
    import klayout.db
    openings = lef_openings(lef, level)
    if level == "osb_top" and not openings:
        raise ValueError("the abstract is closed on M1 over the whole block, the keep-out too")
    if not openings:
        return "no opening on M1"
    layout = klayout.db.Layout()
    layout.read(gds)
    top = layout.cell(level)
    scale = 0.001 / layout.dbu
    area = klayout.db.Region([polygon.transformed(klayout.db.ICplxTrans(scale)) for polygon in openings])
    found = []
    for layer, datatype in BELOW_M5:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        inside = klayout.db.Region(top.begin_shapes_rec_overlapping(index, area.bbox())) & area
        if not inside.is_empty():
            found.append("%d/%d" % (layer, datatype))
    if found:
        raise ValueError("the GDS holds shapes below M5 where the abstract is open: layers " + " ".join(found))
    boxes = ["%.3f %.3f %.3f %.3f" % tuple(v / 1000 for v in (p.bbox().left, p.bbox().bottom, p.bbox().right, p.bbox().top))
             for p in openings]
    return "open on M1 at %s, nothing below M5 there in the GDS" % ", ".join(boxes)


def check_spef(path, level):
    head = []
    nets = 0
    with open(path) as spef:
        for line in spef:
            if len(head) < 20:
                head.append(line)
            if line.startswith("*D_NET"):
                nets += 1
    if not head or not head[0].startswith("*SPEF"):
        raise ValueError("no *SPEF header")
    if not any(re.match(r'\*DESIGN\s+"?%s"?\s*$' % re.escape(level), line) for line in head):
        raise ValueError("no *DESIGN %s in the header" % level)
    if not nets:
        raise ValueError("no *D_NET")
    return "%d nets" % nets


def check_gds(path, level):
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if level not in tops:
        raise ValueError("top cells %s, not %s" % (" ".join(tops) or "none", level))
    return "top cell %s, %d cells" % (level, layout.cells())


def balanced(text):
    braces = brackets = 0
    quoted = escaped = False
    for char in text:
        if escaped:
            escaped = False
        elif char == "\\":
            escaped = True
        elif char == "{" and not quoted:
            braces += 1
        elif char == "}" and not quoted:
            braces -= 1
        elif braces:
            continue
        elif char == '"':
            quoted = not quoted
        elif char == "[":
            brackets += 1
        elif char == "]":
            brackets -= 1
        if braces < 0 or brackets < 0:
            raise ValueError("a closing brace or bracket without its opening one: " + text.strip())
    return not (braces or brackets or quoted or escaped)


def sdc_statements(text):
    statements = []
    pending = ""
    start = 0
    for number, line in enumerate(text.split("\n"), 1):
        if not pending:
            start = number
        pending += line
        if pending.lstrip().startswith("#") and not line.endswith("\\"):
            statements.append((start, pending))
            pending = ""
        elif balanced(pending):
            statements.append((start, pending))
            pending = ""
        else:
            pending += "\n"
    if pending.strip():
        raise ValueError("the command from line %d is never closed" % start)
    return statements


DELAY = re.compile(r"(set_input_delay|set_output_delay) -clock (\S+)((?: -[a-z_]+)*) (-?\d+(?:\.\d+)?) (\S.*)")


def check_sdc(path, level, corner, mode, suffix=""):
    text = open(path).read()
    head = text.split("\n", 1)[0]
    if not head.startswith("# generated by "):
        raise ValueError("the first line does not say that the file is generated")
    for part in ("constraints/%s%s.%s.sdc" % (level, suffix, mode), "the %s corner" % corner):
        if part not in head:
            raise ValueError("the first line does not name %s" % part)
    clocks = []
    delays = 0
    for line, statement in sdc_statements(text):
        command = statement.strip()
        if not command or command.startswith("#"):
            continue
        called = re.search(r"(^|[\[;\s])(source|at_mean_arrival|mean_clock_arrival)\b", command)
        if called:
            raise ValueError("line %d calls %s: %s" % (line, called.group(2), command))
        if "-reference_pin" in command:
            raise ValueError("line %d has a reference pin: %s" % (line, command))
        clock = re.match(r"create_clock\s.*-name\s+(\S+)", command)
        if clock:
            clocks.append(clock.group(1))
        if re.match(r"set_(input|output)_delay\b", command):
            if not DELAY.fullmatch(command):
                raise ValueError("line %d is not a delay in numbers against a clock: %s" % (line, command))
            delays += 1
    if not clocks:
        raise ValueError("no create_clock")
    if not delays:
        raise ValueError("no port delay")
    return "clocks %s, %d port delays in numbers" % (" ".join(clocks), delays)


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    root = sys.argv[1]
    # a speed grade's constraints carry its suffix, such as _1200
    suffix = sys.argv[2] if len(sys.argv) == 3 else ""
    failures = 0
    count = 0

    def report(name, check):
        nonlocal failures
        try:
            text = check()
            print("ok    %s: %s" % (name, text))
        except Unread:
            pass
        except Exception as error:
            failures += 1
            print("FAIL  %s: %s" % (name, error))

    for level in LEVELS:
        folder = os.path.join(root, level)
        present = set()
        for name in expected_files(level):
            count += 1
            path = os.path.join(folder, name)
            if not os.path.isfile(path):
                failures += 1
                print("FAIL  %s/%s: missing" % (level, name))
            elif os.path.getsize(path) == 0:
                failures += 1
                print("FAIL  %s/%s: empty" % (level, name))
            else:
                present.add(name)

        def path_of(name):
            if name not in present:
                raise Unread()
            return os.path.join(folder, name)

        ports = []

        def netlists():
            nonlocal ports
            path_of(level + ".v")
            path_of(level + "_physical.v")
            ports, text = check_netlists(folder, level)
            return text

        def with_ports(check, name):
            if not ports:
                raise ValueError("not compared, the netlist gives no port list")
            return check(path_of(name), level, ports)

        report("%s/%s.v" % (level, level), netlists)
        report("%s/%s.lef" % (level, level), lambda: with_ports(check_lef, level + ".lef"))
        for corner in CORNERS:
            lib = "%s_%s.lib" % (level, corner)
            spef = "%s_%s.spef" % (level, corner)
            report("%s/%s" % (level, lib), lambda lib=lib: with_ports(check_liberty, lib))
            report("%s/%s" % (level, spef), lambda spef=spef: check_spef(path_of(spef), level))
        report("%s/%s.gds" % (level, level), lambda: check_gds(path_of(level + ".gds"), level))
        report("%s/keep-out" % level, lambda: check_openings(path_of(level + ".lef"), path_of(level + ".gds"), level))
        for corner in CORNERS:
            for mode in MODES:
                sdc = "%s_%s.%s.sdc" % (level, corner, mode)
                report("%s/%s" % (level, sdc),
                       lambda sdc=sdc, corner=corner, mode=mode: check_sdc(path_of(sdc), level, corner, mode, suffix))

    print("hand-off check of %s: %d files, %d failures" % (root, count, failures))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
