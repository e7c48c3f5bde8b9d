#!/usr/bin/env python3
import argparse
import re
import sys

# Makes the inverter nearest to an output port, through buffers only, a
# buffer of the same threshold, for the equivalence proof's bad case.

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--port", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.netlist).read()


def driver(net):
    found = re.search(r"\.Y\(" + re.escape(net) + r"\)", text)
    if not found:
        return None
    start = text.rfind(";", 0, found.start()) + 1
    cell = re.match(r"\s*(\S+) (\S+) +\(\.A\((\S+?)\),\s*$", text[start:found.start()])
    return cell and (cell.group(1), cell.group(2), cell.group(3), start)


net = args.port
while True:
    gate = driver(net)
    if gate is None:
        sys.exit(f"swap_inverter: no inverter drives {args.port} through buffers")
    cell, name, net, start = gate
    if cell.startswith("INV"):
        break
    if not cell.startswith("BUF"):
        sys.exit(f"swap_inverter: {args.port} is driven by {name} ({cell}), not through buffers from an inverter")

buffer = re.sub(r"^INVx\w+?_", "BUFx2_", cell)
at = text.index(cell, start)
with open(args.out, "w") as out:
    out.write(text[:at] + buffer + text[at + len(cell):])
print(f"swap_inverter: {name} ({cell}) is now {buffer}, on the path to {args.port}")
