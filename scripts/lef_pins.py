#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict

# Clock, reset and scan enable pins are listed one by one, the others
# counted by interface (the port name's prefix), edge and layer.
SINGLE = re.compile(r"^(fclk|dclk\d|fclk_rst_n|dclk\d_rst_n|scan_en)$")
INTERFACE = re.compile(r"^(mesh\d|ahb|sch\d|dfi\d|scan_in|scan_out)")


def read_macro(path):
    size = None
    pins = {}
    name = use = layer = None
    in_obs = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name, use, in_obs = words[1], "SIGNAL", False
                pins[name] = {"use": use, "shapes": []}
            elif words[0] == "OBS":
                in_obs, name = True, None
            elif words[0] == "USE" and name:
                pins[name]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and name and not in_obs:
                box = tuple(float(value) for value in words[1:5])
                pins[name]["shapes"].append((layer, box))
    if size is None:
        raise SystemExit(f"lef_pins: no SIZE in {path}")
    return size, pins


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    if y1 >= height - 1e-3:
        return "north"
    if y0 <= 1e-3:
        return "south"
    if x0 <= 1e-3:
        return "west"
    if x1 >= width - 1e-3:
        return "east"
    return "inside"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    args = parser.parse_args()
    (width, height), pins = read_macro(args.lef)
    print(f"outline {width:.3f} x {height:.3f} um, {len(pins)} pins")

    # SUPPLY PINS
    print("\nsupply  layer  straps  width_um  pitch_um  first_um")
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for layer, box in pin["shapes"]:
            by_layer[layer].append(box)
        for layer, boxes in sorted(by_layer.items()):
            lefts = sorted(box[0] for box in boxes)
            straps = [box for box in boxes if box[3] - box[1] > box[2] - box[0]]
            strap_width = min(box[2] - box[0] for box in straps) if straps else 0.0
            pitch = min(b - a for a, b in zip(lefts, lefts[1:])) if len(lefts) > 1 else 0.0
            print(f"{name:7s} {layer:6s} {len(boxes):6d} {strap_width:9.3f} {pitch:9.3f} {lefts[0] + strap_width / 2:9.3f}")

    # SIGNAL PINS
    groups = defaultdict(list)
    singles = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        layer, box = pin["shapes"][0]
        edge = edge_of(box, width, height)
        along = (box[0] + box[2]) / 2 if edge in ("north", "south", "inside") else (box[1] + box[3]) / 2
        if SINGLE.match(name):
            singles.append((name, edge, layer, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        match = INTERFACE.match(name)
        group = match.group(1) if match else re.sub(r"\[\d+\]$", "", name)
        groups[(group, edge, layer)].append(along)

    print("\ninterface     edge   layer   pins  from_um    to_um")
    for (group, edge, layer), places in sorted(groups.items(), key=lambda item: (item[0][1], min(item[1]))):
        print(f"{group:13s} {edge:6s} {layer:5s} {len(places):6d} {min(places):8.3f} {max(places):8.3f}")

    print("\npin           edge   layer     x_um     y_um")
    for name, edge, layer, x, y in sorted(singles):
        print(f"{name:13s} {edge:6s} {layer:5s} {x:8.3f} {y:8.3f}")


if __name__ == "__main__":
    main()
