#!/usr/bin/env python3
"""Lists the wiring layers that reach each matching pin of a routed DEF."""
import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("pattern", help="regular expression on pin names")
parser.add_argument("--reach", type=float, default=2.0, help="um around the pin")
args = parser.parse_args()
pattern = re.compile(args.pattern)

# PINS
text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
pins = {}
section = text[text.index("\nPINS"):text.index("END PINS")]
for entry in section.split("\n    - ")[1:]:
    name = entry.split()[0].replace("\\", "")
    where = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
    if pattern.fullmatch(name) and where:
        pins[name] = (int(where.group(1)), int(where.group(2)))
if not pins:
    sys.exit(f"no pin matches {args.pattern}")

# WIRES
# Each routed point or segment of the pin's net that comes within the reach
# of the pin adds its layer, and a via adds the layer above.
section = text[text.index("\nNETS"):text.index("END NETS")]
point = r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)"
segment = re.compile(rf"(?:ROUTED|NEW) (M\d+)(?: [A-Z]+)? {point}(?: {point})?(?: (\S+))?")
reach = args.reach * units
layers = {}
for entry in section.split("\n    - ")[1:]:
    name = entry.split()[0].replace("\\", "")
    if name not in pins:
        continue
    x, y = pins[name]
    found = set()
    for match in segment.finditer(entry):
        layer, x1, y1, x2, y2, via = match.groups()
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 in (None, "*") else int(x2)
        y2 = y1 if y2 in (None, "*") else int(y2)
        if min(x1, x2) - reach <= x <= max(x1, x2) + reach and min(y1, y2) - reach <= y <= max(y1, y2) + reach:
            found.add(layer)
            cut = re.fullmatch(r"VIA(\d)(\d)\w*", via or "")
            if cut:
                found.add(f"M{cut.group(2)}")
    layers[name] = sorted(found, key=lambda value: int(value[1:]))

missing = sorted(set(pins) - set(layers))
if missing:
    sys.exit(f"no wiring found for {len(missing)} pins: {' '.join(missing[:5])}")

# REPORT
ordered = sorted(pins, key=lambda name: pins[name])
print(f"{'pin':24s} {'x_um':>10s} {'gap_um':>7s}  layers within {args.reach} um")
for index, name in enumerate(ordered):
    x, y = pins[name]
    gaps = [abs(x - pins[other][0]) for other in ordered[max(0, index - 1):index + 2]
            if other != name and pins[other][1] == y]
    gap = min(gaps) / units if gaps else float("nan")
    print(f"{name:24s} {x / units:10.3f} {gap:7.3f}  {' '.join(layers[name])}")
counts = Counter(" ".join(value) for value in layers.values())
for value, count in counts.most_common():
    print(f"SUMMARY {count} pins reached on {value}")
