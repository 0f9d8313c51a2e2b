#!/usr/bin/env python3
"""Add the routed length of each driven net, by layer, to the paths that path_budget.tcl reports."""

import collections
import re
import sys

report, def_file = sys.argv[1], sys.argv[2]

# output pins on the paths, as (instance, pin)
drivers = set()
pin_line = re.compile(r"[\^v] (\S+)/(\w+) \(")
for line in open(report):
    match = pin_line.search(line)
    if match:
        drivers.add((match.group(1), match.group(2)))

segment = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(?:\S+\s+)?\(\s*(\S+)\s+(\S+)\s*(?:\S+)?\s*\)\s*\(\s*(\S+)\s+(\S+)")
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
lengths = {}
units = 1000.0
current = None
in_nets = False
with open(def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        text = line.strip()
        if text.startswith("- "):
            current = collections.Counter()
            pins = [(inst.replace("\\", ""), pin) for inst, pin in connection.findall(text)]
            found = False
            for pin in pins:
                if pin in drivers:
                    lengths[pin] = current
                    found = True
            if not found:
                current = None
            continue
        if current is None:
            continue
        if "ROUTED" not in text and "NEW" not in text and text.startswith("("):
            for inst, pin in connection.findall(text):
                if (inst.replace("\\", ""), pin) in drivers:
                    lengths[(inst.replace("\\", ""), pin)] = current
            continue
        match = segment.search(text)
        if match:
            x1, y1 = float(match.group(2)), float(match.group(3))
            x2 = x1 if match.group(4) == "*" else float(match.group(4))
            y2 = y1 if match.group(5) == "*" else float(match.group(5))
            current[match.group(1)] += (abs(x2 - x1) + abs(y2 - y1)) / units

for line in open(report):
    line = line.rstrip("\n")
    match = pin_line.search(line)
    if match and (match.group(1), match.group(2)) in lengths:
        layers = lengths[(match.group(1), match.group(2))]
        total = sum(layers.values())
        detail = " ".join(f"{layer} {layers[layer]:.0f}" for layer in sorted(layers) if layers[layer] >= 1)
        line += f"   {total:.0f} um ({detail})"
    print(line)
