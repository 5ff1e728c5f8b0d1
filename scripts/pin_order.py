#!/usr/bin/env python3
# ============================================================================
# pin_order.py : pin order by edge from a placed DEF
# ============================================================================

import re
import sys

# ---------------------------------------------------------------- read
if len(sys.argv) != 3:
    sys.exit("usage: pin_order.py DESIGN.def REPORT.txt")
text = open(sys.argv[1]).read()

die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not (die and pins and units):
    sys.exit("FAIL pin_order: DIEAREA, UNITS or PINS missing from the DEF")
left, bottom, right, top = map(int, die.groups())
scale = float(units.group(1))

# ---------------------------------------------------------------- pins
edges = {"north": [], "south": [], "west": [], "east": []}
for block in re.split(r"^\s*- ", pins.group(1), flags=re.M)[1:]:
    name = block.split()[0]
    if "USE POWER" in block or "USE GROUND" in block:
        continue
    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
    layer = re.search(r"\+ LAYER (\w+)", block)
    if not place:
        sys.exit(f"FAIL pin_order: {name} has no place")
    x, y = map(int, place.groups())
    gaps = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    edge = min(gaps, key=gaps.get)
    along = x if edge in ("north", "south") else y
    edges[edge].append((along, name, layer.group(1) if layer else "-"))

# ---------------------------------------------------------------- report
lines = [f"pin order of {sys.argv[1]}, west to east on north and south, south to north on west and east", ""]
lines.append(f"{'edge':<6} {'order':>5}  {'pin':<24} {'layer':<6} {'position um':>12}")
for edge in ("south", "north", "west", "east"):
    for order, (along, name, layer) in enumerate(sorted(edges[edge]), 1):
        lines.append(f"{edge:<6} {order:>5}  {name:<24} {layer:<6} {along / scale:>12.3f}")
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
print(f"pin order: {sum(map(len, edges.values()))} signal pins, "
      + ", ".join(f"{edge} {len(found)}" for edge, found in edges.items()))
