#!/usr/bin/env python3
# ============================================================================
# respread_pins.py : pin tables respread for a new outline
# ============================================================================
"""Writes the pin tables of a part with other outlines from the tables of
the 16-queue part: the same pins on the same edges in the same order. Each
run of pins on neighbouring tracks moves as one piece. Its middle follows a
piecewise linear map of the edge (slices, channels, bands and the top
region each stretch on their own), and the piece is then shifted onto the
layer's tracks. Die pins that face a slice pin keep facing it."""

import argparse
import math
import sys
import textwrap

# Pin pitch along each layer's edge: M5 pins stand on vertical tracks (x)
# and M4 pins on horizontal tracks (y).
TRACKS = {"M5": (0.012, 0.048), "M4": (0.012, 0.048)}
GROUP_GAP = 0.2
GRID = 0.048
SITE = 0.054
ROW = 0.27
END_BAND = 6.0
CHANNEL = 12.0
EDGE_BAND = 5.0


def read_table(path):
    header, rows = [], []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if line.startswith("#") or not fields or fields[0] == "edge":
                if not rows:
                    header.append(line.rstrip("\n"))
                continue
            if len(fields) != 5:
                sys.exit(f"{path}: unparsed row: {line.rstrip()}")
            edge, order, pin, layer, position = fields
            rows.append({"edge": edge, "order": int(order), "pin": pin, "layer": layer,
                         "position": float(position)})
    return header, rows


def snap(value, step=GRID):
    return round(value / step) * step


def die_layout(slice_width, slice_height, region_width):
    """Slice origins, region edges and die size, as the top floorplan lays them."""
    region = math.floor(region_width / GRID + 1e-6) * GRID
    origins = []
    x = snap(END_BAND)
    for gap in (snap(CHANNEL), region, snap(CHANNEL), snap(END_BAND)):
        origins.append(x)
        x = math.floor((x + slice_width + gap) / GRID + 1e-6) * GRID
    slice_y = snap(EDGE_BAND)
    width = math.ceil(x / SITE - 1e-6) * SITE
    height = math.ceil((slice_y + slice_height + EDGE_BAND) / ROW - 1e-6) * ROW
    return {"origins": origins, "slice_y": slice_y, "width": width, "height": height,
            "slice_width": slice_width, "slice_height": slice_height}


def breakpoints(layout, horizontal):
    """Points of an edge that the map carries across: outline corners and slice edges."""
    if horizontal:
        points = [0.0]
        for origin in layout["origins"]:
            points += [origin, origin + layout["slice_width"]]
        return points + [layout["width"]]
    return [0.0, layout["slice_y"], layout["slice_y"] + layout["slice_height"], layout["height"]]


def linear_map(old_points, new_points):
    def carry(value):
        for index in range(len(old_points) - 1):
            low, high = old_points[index], old_points[index + 1]
            if low <= value <= high:
                share = (value - low) / (high - low) if high > low else 0.0
                return new_points[index] + share * (new_points[index + 1] - new_points[index])
        sys.exit(f"position {value} lies off the edge")
    return carry


def on_track(value, layer):
    offset, pitch = TRACKS[layer]
    return offset + round((value - offset) / pitch) * pitch


def groups_of(rows):
    pieces = []
    for row in sorted(rows, key=lambda row: row["order"]):
        if pieces and row["position"] - pieces[-1][-1]["position"] < GROUP_GAP:
            pieces[-1].append(row)
        else:
            pieces.append([row])
    return pieces


def respread(rows, carry, length, fixed=None):
    """New positions by pin: runs of pins move as a piece, fixed pins stay put."""
    fixed = fixed or {}
    placed = {}
    last = -math.inf
    for piece in groups_of(rows):
        layer = piece[0]["layer"]
        pitch = TRACKS[layer][1]
        held = [row for row in piece if row["pin"] in fixed]
        if held:
            shift = fixed[held[0]["pin"]] - held[0]["position"]
        else:
            middle = (piece[0]["position"] + piece[-1]["position"]) / 2
            shift = on_track(carry(middle), layer) - middle
        for row in piece:
            position = round(row["position"] + shift, 3)
            if row["pin"] in fixed and abs(position - fixed[row["pin"]]) > 1e-6:
                sys.exit(f"{row['pin']}: its run cannot follow both its slice pins")
            if position < last + pitch - 1e-6:
                sys.exit(f"{row['pin']}: no room on the {row['edge']} edge after the previous pin")
            if not 0.0 < position < length:
                sys.exit(f"{row['pin']}: {position} um lies off the {row['edge']} edge")
            placed[row["pin"]] = position
            last = position
    return placed


def header_of(level, part, note, old_header):
    """The new first lines, then the old table's key to its columns."""
    start = next(index for index, line in enumerate(old_header) if line.startswith("# position:"))
    return [f"# Pin table of {level} in {part}."] + note + ["#"] + old_header[start:]


def write_table(path, header, rows, placed):
    with open(path, "w") as handle:
        for line in header:
            handle.write(line + "\n")
        for row in rows:
            handle.write(f"{row['edge']:<6}{row['order']:>6}  {row['pin']:<24} {row['layer']:<5}"
                         f"{placed[row['pin']]:>14.3f}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slice-table", required=True)
    parser.add_argument("--top-table", required=True)
    parser.add_argument("--slice", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), required=True,
                        help="the tables' slice outline in um")
    parser.add_argument("--region", type=float, required=True, help="the tables' top region width in um")
    parser.add_argument("--new-slice", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), required=True)
    parser.add_argument("--new-region", type=float, required=True)
    parser.add_argument("--part", default="the eight-queue part", help="the part that the tables serve")
    parser.add_argument("--header", required=True, help="text of the new tables' first lines")
    parser.add_argument("--slice-out", required=True)
    parser.add_argument("--top-out", required=True)
    args = parser.parse_args()

    slice_header, slice_rows = read_table(args.slice_table)
    top_header, top_rows = read_table(args.top_table)
    old = die_layout(*args.slice, args.region)
    new = die_layout(*args.new_slice, args.new_region)
    note = [f"# {line}" for line in textwrap.wrap(" ".join(args.header.split()), 74)]

    # slice edges
    slice_placed = {}
    for edge in ("south", "north", "west", "east"):
        horizontal = edge in ("south", "north")
        index = 0 if horizontal else 1
        carry = linear_map([0.0, args.slice[index]], [0.0, args.new_slice[index]])
        rows = [row for row in slice_rows if row["edge"] == edge]
        slice_placed.update(respread(rows, carry, args.new_slice[index]))
    write_table(args.slice_out, header_of("sched_slice", args.part, note, slice_header), slice_rows, slice_placed)

    # die edges: pins facing a slice pin follow it
    top_placed = {}
    for edge in ("south", "north", "west", "east"):
        horizontal = edge in ("south", "north")
        carry = linear_map(breakpoints(old, horizontal), breakpoints(new, horizontal))
        rows = [row for row in top_rows if row["edge"] == edge]
        fixed = {}
        if horizontal:
            facing = [row for row in slice_rows if row["edge"] == edge]
            for row in rows:
                for index, origin in enumerate(old["origins"]):
                    for pin in facing:
                        if pin["layer"] == row["layer"] and abs(origin + pin["position"] - row["position"]) < 1e-6:
                            fixed[row["pin"]] = round(new["origins"][index] + slice_placed[pin["pin"]], 3)
        length = new["width"] if horizontal else new["height"]
        top_placed.update(respread(rows, carry, length, fixed))
    write_table(args.top_out, header_of("egress_sched", args.part, note, top_header), top_rows, top_placed)
    print(f"slice {args.new_slice[0]:.3f} x {args.new_slice[1]:.3f} um, die {new['width']:.3f} x "
          f"{new['height']:.3f} um, slices at {', '.join(f'{x:.3f}' for x in new['origins'])} um")


if __name__ == "__main__":
    main()
