#!/usr/bin/env python3

import fnmatch
import sys
from pathlib import Path

# as scripts/compare_layouts.py classes them
MACROS = ["fakeram_*", "osb_port"]

USAGE = """usage: layout_faults.py BASE.def OUT_DIR
Writes macro_moved.def, with the first macro one site east, grid_shape_removed.def,
without one stripe wire of VDD, rail_removed.def, without one followpin rail of VDD,
and pin_moved.def, with the first placed pin one site east; the .name and .shape
files beside them say what was changed."""


def site_pitch(lines):
    for line in lines:
        words = line.split()
        if words[:1] == ["ROW"] and "STEP" in words:
            return int(words[words.index("STEP") + 1])
    sys.exit("layout_faults: no ROW with a STEP in the DEF")


def move_macro(lines):
    pitch = site_pitch(lines)
    section = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["END"]):
            section = words[0]
        if section != "COMPONENTS" or words[:1] != ["-"] or len(words) < 3:
            continue
        if not any(fnmatch.fnmatchcase(words[2], pattern) for pattern in MACROS):
            continue
        # one statement a line, as the layout tool writes it
        if words[-1] != ";" or "(" not in words:
            sys.exit(f"layout_faults: macro {words[1]} is not on one line")
        at = words.index("(")
        words[at + 1] = str(int(words[at + 1]) + pitch)
        changed = list(lines)
        changed[number] = "    " + " ".join(words) + "\n"
        return changed, words[1]
    sys.exit("layout_faults: no macro among the components")


def remove_stripe(lines):
    net = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["-"]:
            net = words[1]
        elif words[:1] == ["END"]:
            net = None
        # a shape that ends the net's statement is left, so the file stays whole
        if net == "VDD" and words[:1] == ["NEW"] and "STRIPE" in words and words.count("(") == 2 and words[-1] != ";":
            return lines[:number] + lines[number + 1:], " ".join(words[1:])
    sys.exit("layout_faults: no stripe of VDD to remove")


def remove_followpin(lines):
    net = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["-"]:
            net = words[1]
        elif words[:1] == ["END"]:
            net = None
        if net == "VDD" and words[:1] == ["NEW"] and "FOLLOWPIN" in words and words.count("(") == 2 and words[-1] != ";":
            return lines[:number] + lines[number + 1:], " ".join(words[1:])
    sys.exit("layout_faults: no followpin rail of VDD to remove")


def move_pin(lines):
    pitch = site_pitch(lines)
    section = None
    name = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] in (["PINS"], ["END"]):
            section = words[0]
        if section != "PINS":
            continue
        if words[:1] == ["-"]:
            name = words[1]
        for keyword in ("FIXED", "PLACED"):
            if name and keyword in words and words[words.index(keyword) + 1] == "(":
                at = words.index(keyword) + 2
                words[at] = str(int(words[at]) + pitch)
                changed = list(lines)
                changed[number] = "      " + " ".join(words) + "\n"
                return changed, name
    sys.exit("layout_faults: no placed pin")


def main():
    if len(sys.argv) != 3:
        sys.exit(USAGE)
    source = Path(sys.argv[1])
    if not source.is_file():
        sys.exit(f"layout_faults: missing DEF {source}")
    out = Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    lines = source.read_text().splitlines(keepends=True)

    changed, macro = move_macro(lines)
    (out / "macro_moved.def").write_text("".join(changed))
    (out / "macro_moved.name").write_text(macro + "\n")

    changed, shape = remove_stripe(lines)
    (out / "grid_shape_removed.def").write_text("".join(changed))
    (out / "grid_shape_removed.shape").write_text(shape + "\n")

    changed, rail = remove_followpin(lines)
    (out / "rail_removed.def").write_text("".join(changed))
    (out / "rail_removed.shape").write_text(rail + "\n")

    changed, pin = move_pin(lines)
    (out / "pin_moved.def").write_text("".join(changed))
    (out / "pin_moved.name").write_text(pin + "\n")
    print(f"macro_moved.def: {macro} one site east; grid_shape_removed.def: VDD without {shape}; "
          f"rail_removed.def: VDD without {rail}; pin_moved.def: {pin} one site east")


if __name__ == "__main__":
    main()
