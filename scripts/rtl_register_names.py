#!/usr/bin/env python3
"""Give the registers of two-dimensional register arrays the RTL's names.

Synthesis names the bits of `logic [W-1:0] name [A][B]` as name[a][b][bit].
The sign-off's rtl check reads some such arrays as a store of A words of
B*W bits, with element b at bits (B-1-b)*W up, and then names the same
register name[a][(B-1-b)*W+bit] (name[a][B-1-b] where W is 1). It pairs
registers by name, so the arrays that it reads this way get those names
here; nothing else in the netlist changes.

Usage: rtl_register_names.py IN.v OUT.v NAME:B:W...

Each NAME is the array's hierarchical name (u_plc.words), B its inner
count and W its width. Fails unless every array is found with A*B*W
registers, A the same for all of its rows.
"""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    src, dst, specs = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(src).read()
    for spec in specs:
        try:
            name, inner, width = spec.split(":")
            inner, width = int(inner), int(width)
        except ValueError:
            sys.exit("rtl_register_names: bad array %r (NAME:B:W)" % spec)
        escaped = re.escape(name)
        if width == 1:
            pattern = re.compile(r"\\%s\[(\d+)\]\[(\d+)\](\$\S*)" % escaped)
        else:
            pattern = re.compile(r"\\%s\[(\d+)\]\[(\d+)\]\[(\d+)\](\$\S*)" % escaped)
        seen = set()

        def rename(m):
            outer, element = int(m.group(1)), int(m.group(2))
            bit = 0 if width == 1 else int(m.group(3))
            suffix = m.group(m.lastindex)
            if element >= inner or bit >= width:
                sys.exit("rtl_register_names: %s out of range for %s" % (m.group(0), spec))
            seen.add((outer, element, bit))
            return "\\%s[%d][%d]%s" % (name, outer, (inner - 1 - element) * width + bit, suffix)

        text, count = pattern.subn(rename, text)
        outers = {outer for outer, _, _ in seen}
        if not seen or len(seen) != len(outers) * inner * width:
            sys.exit("rtl_register_names: %s: %d registers found, %d distinct, for %d words of %d x %d"
                     % (spec, count, len(seen), len(outers), inner, width))
        print("rtl_register_names: %s: %d registers renamed" % (name, len(seen)))
    open(dst, "w").write(text)


if __name__ == "__main__":
    main()
