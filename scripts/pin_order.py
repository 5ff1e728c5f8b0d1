#!/usr/bin/env python3
# ============================================================================
# pin_order.py : signal pins by edge from a placed DEF, in the pin tables' format
# ============================================================================

import re
import sys

EDGES = ("south", "north", "west", "east")
HEADING = f"{'edge':<6} {'order':>5}  {'pin':<24} {'layer':<6} {'position um':>12}"


def rows(text):
    """Signal pins as (edge, order, name, layer, position) in edge order."""
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not (die and pins and units):
        raise ValueError("DIEAREA, UNITS or PINS missing from the DEF")
    left, bottom, right, top = map(int, die.groups())
    scale = float(units.group(1))

    edges = {edge: [] for edge in EDGES}
    for block in re.split(r"^\s*- ", pins.group(1), flags=re.M)[1:]:
        name = block.split()[0]
        if "USE POWER" in block or "USE GROUND" in block:
            continue
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
        layer = re.search(r"\+ LAYER (\w+)", block)
        if not place:
            raise ValueError(f"{name} has no place")
        x, y = map(int, place.groups())
        gaps = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
        edge = min(gaps, key=gaps.get)
        along = x if edge in ("north", "south") else y
        edges[edge].append((along, name, layer.group(1) if layer else "-"))

    found = []
    for edge in EDGES:
        for order, (along, name, layer) in enumerate(sorted(edges[edge]), 1):
            found.append((edge, order, name, layer, f"{along / scale:.3f}"))
    return found


def format_row(row):
    edge, order, name, layer, position = row
    return f"{edge:<6} {order:>5}  {name:<24} {layer:<6} {position:>12}"


def main(argv):
    """Prints a DEF's signal pins in the pin tables' row format. The tables
    themselves are sources and are never written from a layout."""
    if len(argv) != 2:
        sys.exit("usage: pin_order.py DESIGN.def")
    try:
        found = rows(open(argv[1]).read())
    except ValueError as error:
        sys.exit(f"FAIL pin_order: {error}")
    print(HEADING)
    for row in found:
        print(format_row(row))


if __name__ == "__main__":
    main(sys.argv)
