#!/usr/bin/env python3
"""Open the partition's abstract above its signal pins.

The abstract closes every routing layer up to M6 over the whole partition
(each occupied layer is one blockage), and that blockage covers the signal
pins too, so the top's router finds no access point on any of them. This
script cuts a notch out of the blockage on each pin's own layer, from the
partition's edge to a little past the pin's inner end, so that the top
reaches every pin in the plane of its layer from outside the partition.
The partition has no shape of its own in a notch other than the pin and its
wire inward, which the notch stops short of (--depth).

With --open, a rectangle of the block that holds none of its own shapes (the
top's keep-out) is also cut out of the blockage on the layers named, so that
the chip can use those layers there.

Usage: abstract_pins.py IN.lef OUT.lef [--side S] [--depth D]
                        [--open X1 Y1 X2 Y2 --open-layers M1,M2,...]

  --side   clearance on each side of a pin, in um (default 0.1, two M4/M5
           spacings beyond the kit's minimum)
  --depth  how far past the pin's inner end the notch reaches, in um
           (default 0.1)

Fails if a signal pin does not touch the partition's edge, if the file has
no blockage section, if a pin is still covered after the cut, or if the
opened rectangle is not inside the block or is still covered on a named
layer.
"""
import argparse
import re
import sys


def subtract(rect, cut):
    x1, y1, x2, y2 = rect
    a1, b1, a2, b2 = cut
    if a1 >= x2 or a2 <= x1 or b1 >= y2 or b2 <= y1:
        return [rect]
    out = []
    if b1 > y1:
        out.append((x1, y1, x2, b1))
    if b2 < y2:
        out.append((x1, b2, x2, y2))
    lo, hi = max(y1, b1), min(y2, b2)
    if a1 > x1:
        out.append((x1, lo, a1, hi))
    if a2 < x2:
        out.append((a2, lo, x2, hi))
    return out


def overlaps(r, s):
    return r[0] < s[2] and s[0] < r[2] and r[1] < s[3] and s[1] < r[3]


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("src")
    ap.add_argument("dst")
    ap.add_argument("--side", type=float, default=0.1)
    ap.add_argument("--depth", type=float, default=0.1)
    ap.add_argument("--open", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"))
    ap.add_argument("--open-layers", default="")
    args = ap.parse_args()
    open_layers = [layer for layer in args.open_layers.split(",") if layer]
    if bool(args.open) != bool(open_layers):
        sys.exit("abstract_pins: --open and --open-layers go together")

    text = open(args.src).read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        sys.exit("abstract_pins: no SIZE in " + args.src)
    W, H = float(size.group(1)), float(size.group(2))
    edge = 1e-6

    pins = {}
    notches = {}
    for m in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        name, body = m.group(1), m.group(2)
        use = re.search(r"USE (\S+) ;", body)
        if not use or use.group(1) not in ("SIGNAL", "CLOCK"):
            continue
        layer = None
        for line in body.splitlines():
            lm = re.match(r"\s*LAYER (\S+) ;", line)
            if lm:
                layer = lm.group(1)
                continue
            rm = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if not rm:
                continue
            if layer is None:
                sys.exit("abstract_pins: RECT without LAYER in pin " + name)
            x1, y1, x2, y2 = map(float, rm.groups())
            g, d = args.side, args.depth
            if y2 >= H - edge:
                cut = (x1 - g, y1 - d, x2 + g, H + 1)
            elif y1 <= edge:
                cut = (x1 - g, -1, x2 + g, y2 + d)
            elif x1 <= edge:
                cut = (-1, y1 - g, x2 + d, y2 + g)
            elif x2 >= W - edge:
                cut = (x1 - d, y1 - g, W + 1, y2 + g)
            else:
                sys.exit("abstract_pins: pin %s does not touch the edge: %s" % (name, rm.groups()))
            notches.setdefault(layer, []).append(cut)
            pins.setdefault(layer, []).append((name, (x1, y1, x2, y2)))
    if not pins:
        sys.exit("abstract_pins: no signal pins in " + args.src)

    if args.open:
        x1, y1, x2, y2 = args.open
        if not (0 <= x1 < x2 <= W and 0 <= y1 < y2 <= H):
            sys.exit("abstract_pins: the opened rectangle %s is not inside the block (%g x %g)" % (args.open, W, H))
        for layer in open_layers:
            notches.setdefault(layer, []).append(tuple(args.open))

    result = {}

    def obs_block(m):
        out, layer = [], None
        for line in m.group(0).splitlines():
            lm = re.match(r"\s*LAYER (\S+) ;", line)
            rm = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if lm:
                layer = lm.group(1)
                out.append(line)
                continue
            if rm and layer in notches:
                rects = [tuple(map(float, rm.groups()))]
                for n in notches[layer]:
                    rects = [p for r in rects for p in subtract(r, n)]
                rects = [r for r in rects if r[2] - r[0] > 1e-6 and r[3] - r[1] > 1e-6]
                result.setdefault(layer, []).extend(rects)
                out += ["     RECT  %.3f %.3f %.3f %.3f ;" % r for r in rects]
                continue
            out.append(line)
        return "\n".join(out)

    text, count = re.subn(r"^  OBS\n.*?^  END$", obs_block, text, flags=re.S | re.M)
    if count != 1:
        sys.exit("abstract_pins: expected one OBS section, found %d" % count)

    # every pin must now stand clear of its layer's blockage (rounded as written)
    covered = []
    for layer, plist in pins.items():
        rects = [tuple(round(v, 3) for v in r) for r in result.get(layer, [])]
        for name, p in plist:
            if any(overlaps(p, r) for r in rects):
                covered.append(name)
    if covered:
        sys.exit("abstract_pins: still covered: " + " ".join(sorted(set(covered))))
    if args.open:
        hole = tuple(round(v, 3) for v in args.open)
        absent = [layer for layer in open_layers if layer not in result]
        if absent:
            sys.exit("abstract_pins: no blockage to open on " + " ".join(absent))
        closed = [layer for layer in open_layers
                  if any(overlaps(hole, tuple(round(v, 3) for v in r)) for r in result[layer])]
        if closed:
            sys.exit("abstract_pins: the opened rectangle is still covered on " + " ".join(closed))

    open(args.dst, "w").write(text)
    print("abstract_pins: %d pin shapes opened (%s)" % (
        sum(len(v) for v in pins.values()),
        ", ".join("%s %d" % (k, len(v)) for k, v in sorted(pins.items()))))
    if args.open:
        print("abstract_pins: %.3f %.3f %.3f %.3f opened on %s" % (*args.open, " ".join(open_layers)))


if __name__ == "__main__":
    main()
