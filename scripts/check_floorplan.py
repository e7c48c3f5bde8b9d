#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

# TARGETS
UTILIZATION = (55.0, 68.0)
ASPECT = {"top": (2.3, 2.5)}
TOP_LAYER = {"partition": "M5", "top": "M7"}
PIN_LAYERS = {"partition": {"M3", "M5"}, "top": {"M4", "M5", "M6", "M7"}}
CHANNEL_MAX_UM = 10.0

PARTITION_SIDES = [
    ("north", r"^(req_|credit_return$|bank[01]_req_|wr_|rd_|cfg_|in_reset$|fclk$|frst_n$|scan_en$|"
              r"scan_in\[0\]$|scan_out\[0\]$|sch_)"),
    ("south", r"^(dfi_|dclk$|drst_n$|scan_in\[1\]$|scan_out\[1\]$)"),
]
TOP_SIDES = [
    ("north", r"^(mesh[01]_|ahb_|scan_|fclk_rst_n$)"),
    ("west", r"^sch[0-7]_"),
    ("south", r"^(dfi[0-7]_|dclk[0-3](_rst_n)?$)"),
    ("north east", r"^fclk$"),
]
CHAINS = {"partition": {"0": "fclk", "1": "dclk"}}


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 0


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    macro = words[1]
                elif macro and words[0] == "CLASS" and macro not in classes:
                    classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_def(path):
    design = {"components": [], "pins": [], "rows": [], "die": None, "units": 1000.0, "special_layers": set(),
              "nets": {}, "pin_nets": {}}
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["units"] = float(units.group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise ValueError("no DIEAREA")
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        design["rows"].append([row.group(1)] + [int(value) for value in row.groups()[1:]])

    def section(name):
        found = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return found.group(1) if found else ""

    for entry in section("COMPONENTS").split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"name": words[1], "master": words[2], "status": None, "x": 0, "y": 0, "orient": "N"}
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["status"] = word
                component["x"] = int(words[i + 2])
                component["y"] = int(words[i + 3])
                component["orient"] = words[i + 5]
        design["components"].append(component)

    for entry in section("PINS").split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"name": words[1], "layer": None, "rect": None, "x": None, "y": None,
               "supply": "POWER" in words or "GROUND" in words}
        for i, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[i + 1]
                numbers = [int(value) for value in words[i + 2:i + 12] if re.fullmatch(r"-?\d+", value)]
                pin["rect"] = numbers[:4]
            if word in ("PLACED", "FIXED"):
                pin["x"] = int(words[i + 2])
                pin["y"] = int(words[i + 3])
        design["pins"].append(pin)

    for entry in section("NETS").split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        design["nets"][words[1]] = pins
        for component, pin in pins:
            design["pin_nets"][(component, pin)] = words[1]

    for entry in section("SPECIALNETS").split(";"):
        design["special_layers"].update(re.findall(r"\b(M\d+)\b", entry))
    return design


def read_settings(path):
    settings = {}
    with open(path) as setup:
        for line in setup:
            found = re.match(r"\s*set\s+(\w+)\s+(\{.*\}|\S+)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2).strip("{}")
    return settings


DRIVER_PINS = ("Y", "GCLK", "QN", "Q")
REPEATERS = ("BUF", "INV", "CKINV", "HB")


# The input pin behind the buffer, inverter or clock gate that drives a net,
# or its port.
def driver_input(design, net):
    for component, pin in design["nets"].get(net, []):
        if component == "PIN":
            return ("PIN", pin)
    for component, pin in design["nets"].get(net, []):
        if pin in ("Y", "GCLK"):
            return (component, "CLK" if pin == "GCLK" else "A")
    return None


def source_port(design, component, pin):
    for _ in range(64):
        net = design["pin_nets"].get((component, pin))
        if net is None:
            return None
        found = driver_input(design, net)
        if found is None or found[0] == "PIN":
            return found and found[1]
        component, pin = found
    return None


def next_scan_load(design, net, masters, port):
    # The scan input, scan output or block pin that a net reaches, also
    # through the buffers and inverters that repair puts in.
    queue = [net]
    seen = set()
    while queue:
        net = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        for component, pin in design["nets"].get(net, []):
            if component == "PIN" and pin != port and pin.startswith("scan_out"):
                return ("end", pin)
            if pin == "SI" and masters.get(component, "").startswith("SDF"):
                return ("flop", component)
            if pin.startswith("scan_in[") and component != "PIN":
                return ("block", design["pin_nets"].get((component, "scan_out" + pin[len("scan_in"):])))
        for component, pin in design["nets"].get(net, []):
            if pin == "A" and masters.get(component, "").startswith(REPEATERS):
                output = design["pin_nets"].get((component, "Y"))
                if output:
                    queue.append(output)
    return (None, None)


# A synchronizer's first stage: its data comes, through buffers and
# inverters only, from a flop on another clock.
def first_stage(design, masters, flop):
    component, pin = flop, "D"
    for _ in range(8):
        net = design["pin_nets"].get((component, pin))
        drivers = [(c, p) for c, p in design["nets"].get(net, []) if c != "PIN" and p in DRIVER_PINS]
        if not drivers:
            return False
        component = drivers[0][0]
        master = masters.get(component, "")
        if master.startswith(("SDF", "DFF")):
            return source_port(design, component, "CLK") != source_port(design, flop, "CLK")
        if not master.startswith(REPEATERS):
            return False
        pin = "A"
    return False


def trace_chains(design, scan_inputs):
    # Each scan input through SI and QN, and through hardened blocks, to a
    # scan output.
    masters = {c["name"]: c["master"] for c in design["components"]}
    chains = {}
    for port in scan_inputs:
        flops = []
        end = None
        net = design["pin_nets"].get(("PIN", port))
        while net is not None and len(flops) <= len(masters):
            kind, found = next_scan_load(design, net, masters, port)
            if kind == "end":
                end = found
                break
            elif kind == "flop":
                flops.append(found)
                net = design["pin_nets"].get((found, "QN"))
            else:
                net = found
        chains[port] = {"flops": flops, "end": end}
    return chains


def side_of(pin, die):
    x0, y0, x1, y1 = die
    rect = pin["rect"] or [0, 0, 0, 0]
    x = pin["x"] + (rect[0] + rect[2]) / 2.0
    y = pin["y"] + (rect[1] + rect[3]) / 2.0
    # The edge that the shape itself comes nearest: a long pin by a corner
    # has its centre nearer the side edge than the one it stands on.
    distances = {"west": pin["x"] + rect[0] - x0, "east": x1 - pin["x"] - rect[2],
                 "south": pin["y"] + rect[1] - y0, "north": y1 - pin["y"] - rect[3]}
    return min(distances, key=distances.get), x, y


def check(args):
    faults = []
    lefs = sorted(glob.glob(os.path.join(os.environ.get("PLATFORM_DIR", ""), "lef", "*.lef"))) + args.lef
    sizes, classes = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    settings = read_settings(args.setup)
    units = design["units"]
    die = design["die"]

    # OUTLINE AND UTILIZATION
    if not design["rows"]:
        faults.append("no rows")
        return faults
    core = [min(r[1] for r in design["rows"]), min(r[2] for r in design["rows"]), 0, 0]
    row_area = 0.0
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        site_width, site_height = sizes[site]
        row_area += count_x * count_y * site_width * site_height
        core[2] = max(core[2], x + count_x * step_x)
        core[3] = max(core[3], y + int(round(count_y * site_height * units)))
    cell_area = 0.0
    blocks = []
    for component in design["components"]:
        master = component["master"]
        if master not in sizes:
            faults.append("unknown master %s of %s" % (master, component["name"]))
            continue
        width, height = sizes[master]
        if component["status"] is None:
            faults.append("unplaced %s" % component["name"])
            continue
        if classes.get(master) == "BLOCK" and master.startswith("mcdp_subch"):
            blocks.append((component, width, height))
            continue
        if master.startswith(("FILLER", "DECAP")):
            continue
        cell_area += width * height
    block_area = sum(width * height for _, width, height in blocks)
    utilization = 100.0 * cell_area / max(row_area - block_area, 1e-9)
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        faults.append("utilization %.1f%% outside %.0f-%.0f%%" % (utilization, *UTILIZATION))
    if args.level in ASPECT:
        aspect = (die[2] - die[0]) / max(die[3] - die[1], 1)
        if not ASPECT[args.level][0] <= aspect <= ASPECT[args.level][1]:
            faults.append("aspect %.2f:1 outside %.1f-%.1f:1" % (aspect, *ASPECT[args.level]))

    # KEEP-OUTS
    outside = 0
    for component in design["components"]:
        if component["master"] not in sizes or component["status"] is None:
            continue
        width, height = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = component["x"], component["y"]
        x1, y1 = x0 + round(width * units), y0 + round(height * units)
        if classes.get(component["master"]) == "BLOCK":
            inside = die[0] <= x0 and die[1] <= y0 and x1 <= die[2] and y1 <= die[3]
        else:
            inside = core[0] <= x0 and core[1] <= y0 and x1 <= core[2] and y1 <= core[3]
        if not inside:
            outside += 1
            if outside <= 5:
                faults.append("%s lies outside the %s" % (component["name"],
                              "die" if classes.get(component["master"]) == "BLOCK" else "core rows"))
    if args.level == "top" and blocks:
        edges = sorted((c["x"], c["x"] + round(w * units)) for c, w, _ in blocks)
        for (_, east), (west, _) in zip(edges, edges[1:]):
            if (west - east) / units > CHANNEL_MAX_UM:
                faults.append("channel of %.2f um between partitions" % ((west - east) / units))

    # PIN SIDES
    top_layer = TOP_LAYER[args.level]
    sides = PARTITION_SIDES if args.level == "partition" else TOP_SIDES
    for pin in design["pins"]:
        if pin["supply"]:
            continue
        if pin["x"] is None or pin["layer"] is None:
            faults.append("pin %s is not placed" % pin["name"])
            continue
        side, x, y = side_of(pin, die)
        wanted = [edge for edge, pattern in sides if re.search(pattern, pin["name"])]
        if not wanted:
            faults.append("pin %s belongs to no interface" % pin["name"])
        elif wanted[0] == "north east":
            if side not in ("north", "east") or (die[2] - x) + (die[3] - y) > 0.1 * (die[2] - die[0]):
                faults.append("pin %s is not at the north-east corner" % pin["name"])
        elif side != wanted[0]:
            faults.append("pin %s is on the %s edge, not the %s" % (pin["name"], side, wanted[0]))
        if pin["layer"] not in PIN_LAYERS[args.level]:
            faults.append("pin %s is on %s" % (pin["name"], pin["layer"]))

    # MACROS
    for component, _, _ in blocks:
        if component["orient"] != "N":
            faults.append("partition %s placed %s, not R0" % (component["name"], component["orient"]))
    sram_orients = {}
    for component in design["components"]:
        if component["master"].startswith("fakeregfile"):
            sram_orients.setdefault(component["master"], []).append(component["orient"])
    for master, orients in sorted(sram_orients.items()):
        wrong = [orient for orient in orients if orient not in ("N", "FN")]
        if wrong or orients.count("N") != orients.count("FN"):
            faults.append("%s: %d R0, %d MY, %d other; pairs must face as MY and R0"
                          % (master, orients.count("N"), orients.count("FN"), len(wrong)))

    # ROUTING LAYERS
    signal_top = settings.get("signal_layers", "").split("-")[-1]
    if layer_number(signal_top) != layer_number(top_layer):
        faults.append("signal layers end on %s, not %s" % (signal_top or "nothing", top_layer))
    clock_top = settings.get("clock_layers", "").split("-")[-1]
    if layer_number(clock_top) > layer_number(top_layer):
        faults.append("clock layers end on %s, above %s" % (clock_top, top_layer))
    if args.level == "partition":
        above = sorted(layer for layer in design["special_layers"] if layer_number(layer) > layer_number(top_layer))
        if above:
            faults.append("supply wires on %s, above %s" % (" ".join(above), top_layer))

    # SCAN CHAINS
    if args.level in CHAINS:
        flops = {c["name"] for c in design["components"] if c["master"].startswith("SDF")}
        plain = [c["name"] for c in design["components"] if re.match(r"DFF[HL]Q", c["master"])]
        if plain:
            faults.append("%d flops without scan, such as %s" % (len(plain), plain[0]))
        wanted = CHAINS[args.level]
        chains = trace_chains(design, ["scan_in[%s]" % name for name in wanted])
        masters = {c["name"]: c["master"] for c in design["components"]}
        stitched = []
        for name, clock in sorted(wanted.items()):
            chain = chains["scan_in[%s]" % name]
            if chain["end"] != "scan_out[%s]" % name:
                faults.append("chain %s ends at %s, not scan_out[%s]" % (name, chain["end"], name))
            clocks = {source_port(design, flop, "CLK") for flop in chain["flops"]}
            if clocks != {clock}:
                faults.append("chain %s is clocked by %s, not %s alone"
                              % (name, " ".join(sorted(str(c) for c in clocks)) or "nothing", clock))
            if chain["flops"] and first_stage(design, masters, chain["flops"][-1]):
                faults.append("chain %s ends on the synchronizer stage %s" % (name, chain["flops"][-1]))
            stitched += chain["flops"]
            print("chain %s: %d flops, clocked by %s" % (name, len(chain["flops"]), " ".join(sorted(str(c) for c in clocks))))
        if len(stitched) != len(set(stitched)):
            faults.append("a flop stands in two chains")
        missing = flops - set(stitched)
        if missing:
            faults.append("%d scan flops in no chain, such as %s" % (len(missing), sorted(missing)[0]))
        enables = {source_port(design, flop, "SE") for flop in flops}
        if enables - {"scan_en"}:
            faults.append("scan enables driven from %s" % " ".join(sorted(str(e) for e in enables)))

    print("utilization %.1f%%, %d components, %d pins, core %.2f x %.2f um"
          % (utilization, len(design["components"]), len(design["pins"]),
             (core[2] - core[0]) / units, (core[3] - core[1]) / units))
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--setup", required=True, help="the level's flow settings")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block or macro")
    args = parser.parse_args()
    faults = check(args)
    for fault in faults:
        print("FAIL " + fault)
    print("floorplan check: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
