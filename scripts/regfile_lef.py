#!/usr/bin/env python3
"""Write a run-time copy of a register file's abstract with its M4 supply
stripes ended 0.096 um inside both side edges.

The kit's fakeregfile_128x64 runs its M4 supply stripes to 0.048 um of the
pin edge, while its pins are 0.024 um squares at that edge and its M4
obstruction starts at 0.1 um. A wire that reaches such a pin then breaks M4
end-of-line and corner spacing to the stripes beside it. The kit's
fakeregfile_64x64 ends its stripes at 0.096 um, inside the same obstruction.
"""

import argparse
import re
import sys

INSET = 0.096


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    lines = open(args.source).read().split("\n")
    width = None
    pin = None
    layer = None
    changed = 0
    out = []
    for line in lines:
        words = line.split()
        if words[:1] == ["SIZE"]:
            width = float(words[1])
        elif words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        if pin in ("VDD", "VSS") and layer == "M4" and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            if width is None or x0 > INSET or x1 < width - INSET:
                sys.exit(f"regfile_lef: unexpected {pin} stripe in {args.source}: {line.strip()}")
            indent = line[: len(line) - len(line.lstrip())]
            line = f"{indent}RECT {INSET:.3f} {y0:.3f} {width - INSET:.3f} {y1:.3f} ;"
            changed += 1
        out.append(line)
    if not changed:
        sys.exit(f"regfile_lef: no M4 supply stripe found in {args.source}")
    with open(args.target, "w") as target:
        target.write("\n".join(out))
    print(f"regfile_lef: {changed} stripes ended {INSET} um inside the edges in {args.target}")


if __name__ == "__main__":
    main()
