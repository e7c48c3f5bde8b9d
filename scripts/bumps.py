#!/usr/bin/env python3
import argparse

# BUMP GRID
# One bump every 50 um on each rail, VSS offset by 25 um in both directions.
# Each bump feeds its M9 strap at three points 6 um apart under its pad.
PITCH = 50.0
FEEDS = (-6.0, 0.0, 6.0)
RAILS = {"VDD": (25.632, 25.0), "VSS": (52.432, 50.0)}


def points(die_width, die_height, x0, y0):
    found = []
    x = x0
    while x < die_width - 10.0:
        y = y0
        while y + FEEDS[-1] < die_height - 1.0:
            found += [("M9", x, y + feed) for feed in FEEDS]
            y += PITCH
        x += PITCH
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("die_width", type=float)
    parser.add_argument("die_height", type=float)
    args = parser.parse_args()
    for rail, (x0, y0) in RAILS.items():
        found = points(args.die_width, args.die_height, x0, y0)
        print(f"sources.{rail} = [")
        for start in range(0, len(found), 4):
            row = ", ".join(f'["{layer}", {x:.3f}, {y:.1f}]' for layer, x, y in found[start:start + 4])
            print(f"  {row},")
        print("]")


main()
