import argparse
import re
import sys

# Cells that only fill rows or tie wells; they count in neither figure.
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
    return sizes


def read_def(path):
    units = 1000.0
    rows = []
    cells = []
    section = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "ROW":
                # ROW name site x y orient DO columns BY rows STEP sx sy
                columns = int(words[7])
                rows.append((words[2], columns * int(words[9])))
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                section = None
            elif section == "components" and words[0] == "-":
                cells.append(words[2])
    return units, rows, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--site-area", type=float, required=True, help="um2 of one row site")
    parser.add_argument("--max-utilization", type=float, required=True, help="percent")
    parser.add_argument("--min-utilization", type=float, default=0.0, help="percent")
    parser.add_argument("--max-slvt", type=float, required=True, help="percent of cells")
    parser.add_argument("--macro", action="append", default=[],
                        help="macro that counts as used core area, the rows being cut around it")
    parser.add_argument("--pending", help="list of open items; a miss whose item it names is reported, not failed")
    parser.add_argument("--item", default="", help="the pending item of this layout's utilization")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    units, rows, cells = read_def(args.layout)
    core = sum(sites for _, sites in rows) * args.site_area
    if not cells or core == 0.0:
        sys.exit("layout_figures: no cells or no rows in " + args.layout)

    # UTILIZATION
    # Cells and taps over the core rows, fill left out.
    # Other macros, such as hardened partitions, stand outside the core rows
    # and count in neither figure.
    missing = sorted({cell for cell in cells if cell not in sizes})
    if missing:
        sys.exit("layout_figures: no LEF size for " + ", ".join(missing[:5]))
    macro_area = sum(sizes[cell] for cell in cells if cell in args.macro)
    core += macro_area
    used = macro_area + sum(sizes[cell] for cell in cells
                            if THRESHOLD.search(cell) and (not PHYSICAL.match(cell) or cell.startswith("TAPCELL")))
    utilization = 100.0 * used / core

    # THRESHOLD SHARE
    count = {"R": 0, "L": 0, "SL": 0}
    for cell in cells:
        match = THRESHOLD.search(cell)
        if match and not PHYSICAL.match(cell):
            count[match.group(1)] += 1
    total = sum(count.values())
    slvt = 100.0 * count["SL"] / total

    print(f"{'figure':<16} {'value':>9} {'limit':>9}")
    print(f"{'utilization_pct':<16} {utilization:9.1f} {args.max_utilization:9.1f}")
    if args.min_utilization:
        print(f"{'utilization_min':<16} {'':9} {args.min_utilization:9.1f}")
    print(f"{'slvt_pct':<16} {slvt:9.1f} {args.max_slvt:9.1f}")
    print(f"{'cells':<16} {total:9d}")
    print(f"{'core_um2':<16} {core:9.1f}")

    failures = []
    misses = []
    if utilization > args.max_utilization:
        misses.append(f"utilization {utilization:.1f}% over {args.max_utilization}%")
    if utilization < args.min_utilization:
        misses.append(f"utilization {utilization:.1f}% under {args.min_utilization}%")
    listed = False
    if args.pending and args.item:
        with open(args.pending) as pending:
            listed = any(line.split(maxsplit=1)[:1] == [args.item] for line in pending)
    for miss in misses:
        if listed:
            print(f"pending: {miss} ({args.item} in {args.pending})")
        else:
            failures.append(miss)
    if slvt > args.max_slvt:
        failures.append(f"SLVT share {slvt:.1f}% over {args.max_slvt}%")
    if failures:
        sys.exit("layout_figures: " + "; ".join(failures))


main()
