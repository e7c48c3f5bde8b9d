#!/usr/bin/env python3
"""Feed points of the top's supply for the sign-off's IR drop run.

Prints the sources.VDD and sources.VSS lists of signoff/mcdp.toml.

BUMP GRID
One bump every 50 um on each rail, VSS offset by 25 um in both directions.
Each bump is a 16 um pad on the M9 mesh: it feeds every strap of its rail
whose centre lies under the pad, at four points 4 um apart along it. The
strap positions are those of flow/mcdp/pdn.tcl (M9: 2 um wide, 6 um pitch,
first strap centred 2 um from the core's left edge), given on the command
line so that a change there shows here. A bump whose pad reaches over
the die's edge feeds the straps under the part of its pad on the die, so
that the feed points cover the whole die, as the chip's bumps above would.
"""
import argparse

PITCH = 50.0
PAD = 16.0
FEEDS = (-6.0, -2.0, 2.0, 6.0)
# Feed points keep this far inside the die, on the straps.
EDGE = 1.5
# Nominal bump centres of each rail, in um from the die's origin.
BUMPS = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}


def straps(first, pitch, die_width):
    """Centres of one rail's M9 straps."""
    found = []
    x = first
    while x < die_width:
        found.append(x)
        x += pitch
    return found


def points(rail_straps, strap_width, die_width, die_height, x0, y0):
    reach = (PAD - strap_width) / 2
    found = []
    while x0 - PITCH + PAD / 2 > 0:
        x0 -= PITCH
    while y0 - PITCH + PAD / 2 > 0:
        y0 -= PITCH
    x = x0
    while x - PAD / 2 < die_width:
        under = [s for s in rail_straps if abs(s - x) <= reach]
        if not under and PAD / 2 <= x <= die_width - PAD / 2:
            raise SystemExit(f"no strap under the bump at x = {x}")
        y = y0
        while y - PAD / 2 < die_height:
            # A pad over the die's edge feeds the straps under its part on the die.
            feeds = [y + feed for feed in FEEDS if EDGE <= y + feed <= die_height - EDGE]
            found += [("M9", s, f) for s in under for f in feeds]
            y += PITCH
        x += PITCH
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("die_width", type=float)
    parser.add_argument("die_height", type=float)
    parser.add_argument("--vdd-strap", type=float, required=True, help="centre of the first VDD M9 strap (um)")
    parser.add_argument("--vss-strap", type=float, required=True, help="centre of the first VSS M9 strap (um)")
    parser.add_argument("--strap-pitch", type=float, required=True)
    parser.add_argument("--strap-width", type=float, required=True)
    args = parser.parse_args()
    first = {"VDD": args.vdd_strap, "VSS": args.vss_strap}
    for rail, (x0, y0) in BUMPS.items():
        rail_straps = straps(first[rail], args.strap_pitch, args.die_width)
        found = points(rail_straps, args.strap_width, args.die_width, args.die_height, x0, y0)
        print(f"sources.{rail} = [")
        for start in range(0, len(found), 4):
            row = ", ".join(f'["{layer}", {x:.3f}, {y:.1f}]' for layer, x, y in found[start:start + 4])
            print(f"  {row},")
        print("]")


main()
