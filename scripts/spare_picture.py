#!/usr/bin/env python3
"""Draw a placed level with its spare cells marked, as SVG."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import PHYSICAL, SPARE, box_of, read_def, read_lef  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("svg")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--pixels", type=int, default=600, help="width of the drawing")
    parser.add_argument("--mark", action="append", default=[], help="module whose registers are shaded")
    options = parser.parse_args()

    macros = read_lef(options.lefs)
    design = read_def(options.def_path)
    die = design["die"]
    scale = options.pixels / (die[2] - die[0])
    height = (die[3] - die[1]) * scale

    def rect(box, fill, stroke="none"):
        x0, y0, x1, y1 = box
        return (f'<rect x="{(x0 - die[0]) * scale:.2f}" y="{height - (y1 - die[1]) * scale:.2f}" '
                f'width="{max((x1 - x0) * scale, 0.6):.2f}" height="{max((y1 - y0) * scale, 0.6):.2f}" '
                f'fill="{fill}" stroke="{stroke}"/>')

    shapes = [rect(die, "#ffffff", "#000000")]
    clusters = {}
    spares = 0
    for name, component in design["components"].items():
        master, location = component
        if location is None or master not in macros:
            sys.exit(f"spare_picture: {name} ({master}) is not placed or has no LEF")
        box = box_of(component, macros)
        if macros[master][2] == "BLOCK":
            shapes.append(rect(box, "#b8bcc8", "#6a6f7c"))
        elif SPARE.match(name):
            spares += 1
            clusters.setdefault(SPARE.match(name).group(1), []).append(box)
        elif PHYSICAL.match(master):
            continue
        elif any(name.replace("\\", "").startswith(module + ".") for module in options.mark) and re.match(r"^(SDF|DFF)", master):
            shapes.append(rect(box, "#7fa6d9"))
        else:
            shapes.append(rect(box, "#e3e3e3"))
    if not spares:
        sys.exit("spare_picture: the layout holds no spare cells")

    # each cluster is framed, since its cells are too small to see alone
    for boxes in clusters.values():
        for box in boxes:
            shapes.append(rect(box, "#d0202a"))
        x = (min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2
        y = (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2
        radius = max(8.0, 4.0 * scale) / scale
        line = 2.0 / scale
        for side in ([x - radius, y - radius, x + radius, y - radius + line],
                     [x - radius, y + radius - line, x + radius, y + radius],
                     [x - radius, y - radius, x - radius + line, y + radius],
                     [x + radius - line, y - radius, x + radius, y + radius]):
            shapes.append(rect(side, "#d0202a"))

    Path(options.svg).write_text(
        f'<svg xmlns="http://www.w3.org/2000/svg" width="{options.pixels}" height="{height:.0f}">\n'
        + "\n".join(shapes) + "\n</svg>\n")
    print(f"spare_picture: {spares} spare cells in {len(clusters)} clusters")


if __name__ == "__main__":
    main()
