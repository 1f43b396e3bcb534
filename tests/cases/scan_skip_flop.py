#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import scan_chains  # noqa: E402


def instance_pattern(text, path):
    name = "\\" + path + " " if "\\" + path + " " in text else path
    return re.compile(r"(\n\s*\w+\s+" + re.escape(name) + r"\s*\((?:.|\n)*?\);)")


parser = argparse.ArgumentParser(
    description="Copy a slice netlist with one flop of one chain bypassed: the next flop takes the SI of the skipped one.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", default="map_slice")
parser.add_argument("--chain", type=int, default=2)
arguments = parser.parse_args()

with open(arguments.netlist) as handle:
    text = handle.read()
modules = scan_chains.Parser(scan_chains.tokenize(text)).modules()
design = scan_chains.Design(modules, arguments.top)
chains, faults, *_ = scan_chains.trace(design)
if faults:
    sys.exit(f"the netlist must be clean before the edit: {faults[0]}")
chain = next(chain for chain in chains if chain["index"] == arguments.chain)

# FLOPS AROUND THE MIDDLE OF THE CHAIN
middle = len(chain["flops"]) // 2
skipped, receiver = chain["flops"][middle - 1], chain["flops"][middle]
pins = {path: pins for cell, path, pins in design.cells}
bypass_net = pins[skipped]["SI"]

# EDIT
match = instance_pattern(text, receiver).search(text)
if not match:
    sys.exit(f"instance {receiver} not found in the netlist text")
block = match.group(1)
net_text = bypass_net + " " if bypass_net.startswith("\\") else bypass_net
edited, count = re.subn(r"\.SI\([^)]*\)", f".SI({net_text})", block)
if count != 1:
    sys.exit(f"instance {receiver} has {count} SI connections")
with open(arguments.output, "w") as handle:
    handle.write(text[:match.start(1)] + edited + text[match.end(1):])

print(f"chain {arguments.chain}: {receiver}.SI now takes {bypass_net}, so {skipped} "
      f"(flop {middle} of {len(chain['flops'])}) is left off the chain")
