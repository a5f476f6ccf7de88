#!/usr/bin/env python3
# Route-guide demand over the slices and across the long leg's channels
# usage: guide_channels.py GUIDES DEF SLICE_LEF
import re
import sys
from collections import Counter

guides, def_path, lef_path = sys.argv[1:4]

# Slice size and places
size = re.search(r"MACRO pdi_slice.*?SIZE ([\d.]+) BY ([\d.]+)", open(lef_path).read(), re.S)
width, height = float(size.group(1)), float(size.group(2))
def_text = open(def_path).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
slices = {}
for name, x, y in re.findall(r"- (u_slice\d) pdi_slice \+ \w+ \( (\d+) (\d+) \)", def_text):
    slices[name] = (int(x) / dbu, int(y) / dbu, int(x) / dbu + width, int(y) / dbu + height)
if len(slices) != 4:
    sys.exit(f"expected four slices in {def_path}, found {len(slices)}")

# Channels below slices 1 to 3, across the leg
leg = sorted((slices[f"u_slice{i}"] for i in (1, 2, 3)), key=lambda box: box[1])
bend_top = leg[0][1] - (leg[1][1] - leg[0][3])
channels = {"under u_slice1": (0, bend_top, leg[0][2] + 1.2, leg[0][1])}
for index in (1, 2):
    channels[f"under u_slice{index + 1}"] = (0, leg[index - 1][3], leg[index][2] + 1.2, leg[index][1])

inside = Counter()
across = Counter()
for line in open(guides):
    fields = line.split()
    if len(fields) != 5 or not fields[4].startswith("M"):
        continue
    x1, y1, x2, y2 = (int(value) / 1000 for value in fields[:4])
    layer = fields[4]
    for name, (a, b, c, d) in slices.items():
        if x1 >= a + 1.2 and x2 <= c - 1.2 and y1 >= b + 1.2 and y2 <= d - 1.2:
            inside[(name, layer)] += 1
    for name, (a, b, c, d) in channels.items():
        if x1 >= a and x2 <= c and y1 >= b and y2 <= d and x2 - x1 > y2 - y1:
            across[(name, layer)] += x2 - x1

print("guide segments more than 1.2 um inside a slice (below M7 there must be none):", sum(inside.values()))
for key, count in sorted(inside.items()):
    print(f"  {key[0]} {key[1]} {count}")
print("horizontal guide length in the channels (um):")
for name in channels:
    row = "  ".join(f"{layer} {round(across[(name, layer)])}" for layer in ("M2", "M4", "M6"))
    print(f"  {name:15s} {row}")
