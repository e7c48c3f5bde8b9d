#!/usr/bin/env python3
import argparse
import re
import sys

# Ties the scan input of the first flop of one chain to 0, for the scan
# shift check's bad case.

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--chain", type=int, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

first = None
current = None
with open(args.chains) as chains:
    for line in chains:
        words = line.split()
        if words and words[0] == "chain":
            current = int(words[1])
        elif words and current == args.chain:
            first = words[0].replace("\\", "")
            break
if first is None:
    sys.exit(f"cut_chain: chain {args.chain} not found in {args.chains}")

text = open(args.netlist).read()
header = re.search(r"^ \S+ \\" + re.escape(first) + r" +\(", text, re.MULTILINE)
if not header:
    sys.exit(f"cut_chain: instance {first} not found in {args.netlist}")
pin = re.compile(r"\.SI\([^)]*\)")
cut = pin.search(text, header.end())
if not cut or text.find(";", header.end()) < cut.start():
    sys.exit(f"cut_chain: instance {first} has no SI pin")
with open(args.out, "w") as out:
    out.write(text[:cut.start()] + ".SI(1'b0)" + text[cut.end():])
print(f"cut_chain: chain {args.chain} cut at {first}")
