#!/usr/bin/env python3
"""Write faulted copies of a placed partition DEF for the floorplan check."""

import re
import sys
from pathlib import Path

USAGE = "usage: floorplan_faults.py PLACED.def OUT_DIR"


def die_width(text):
    match = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    if not match:
        sys.exit("no DIEAREA in the DEF")
    return int(match.group(1))


def flip_macro(text):
    # the first symbol-buffer or class-map macro placed R0 is mirrored about x
    pattern = re.compile(r"(- \S+ fakeram_256x128 \+ FIXED \( \d+ \d+ \) )N ;")
    changed, count = pattern.subn(r"\1FS ;", text, count=1)
    if count != 1:
        sys.exit("no fakeram_256x128 placed N to flip")
    return changed


def move_pin(text):
    # fetch_rsp_valid belongs on the west side; it is moved to the east edge
    pattern = re.compile(r"(- fetch_rsp_valid \+ NET fetch_rsp_valid .*?\+ FIXED \( )(\d+)( \d+ \) N ;)", re.S)
    width = die_width(text)
    changed, count = pattern.subn(lambda m: f"{m.group(1)}{width - 120}{m.group(3)}", text, count=1)
    if count != 1:
        sys.exit("fetch_rsp_valid not found among the pins")
    return changed


def free_spare(text):
    # the first spare gate is left free to move
    pattern = re.compile(r"(- spare_\d+_nand2x1_0 NAND2x1_ASAP7_75t_R \+ (?:SOURCE \w+ \+ )?)FIXED( \( -?\d+ -?\d+ \) \w+ ;)")
    changed, count = pattern.subn(r"\1PLACED\2", text, count=1)
    if count != 1:
        sys.exit("no fixed spare NAND2 found")
    return changed


def main():
    if len(sys.argv) != 3:
        sys.exit(USAGE)
    source = Path(sys.argv[1])
    if not source.is_file():
        sys.exit(f"missing DEF {source}")
    out = Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    text = source.read_text()
    (out / "macro_flipped.def").write_text(flip_macro(text))
    (out / "pin_moved.def").write_text(move_pin(text))
    (out / "spare_free.def").write_text(free_spare(text))


if __name__ == "__main__":
    main()
