#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : egress_sched floorplan targets on a DEF
# ==============================================================================
"""usage: check_floorplan.py [--pin-order ORDER] DEF SLICE_LEF [FLOW_DIR]
       check_floorplan.py --pin-order ORDER DEF"""

import glob
import os
import re
import sys

# The pin order is read by the script that writes it, without leaving a
# bytecode cache in the checkout.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import pin_order

# ------------------------------------------------------------------ targets
MAX_CHANNEL_UM = 12.0
# The die height is fixed by the die plan, and the slice width follows the
# synthesized area to within about 10%, so the aspect may move by as much.
ASPECT_MIN = 4.5
ASPECT_MAX = 5.5
# The top region is sized at 50% with the profile tables' halos counted as
# used. Repair buffers add to it and the placer moves some cells out to the
# channels and bands, so 10 points either way are allowed.
REGION_UTIL_MIN = 40.0
REGION_UTIL_MAX = 60.0
HALO_UM = 2.0
TOP_LAYER = 7

SIDES = [
    (r"^(qm_evt_|grant_)", "S"),
    (r"^(port_credit|pfc_|clk$|rst_n$)", "N"),
    (r"^(ahb_|hclk$|hresetn$)", "W"),
    (r"^scan_", "E"),
]
SLICE_BUSES = {"qm_evt_valid": 1, "qm_evt_ready": 1, "qm_evt_data": 20,
               "grant_valid": 1, "grant_data": 20, "port_credit": 8}


# ==============================================================================
# Readers
# ==============================================================================

def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["CLASS"]:
                    classes[macro] = words[1]
    return sizes, classes


def read_obstructions(path, macro_name):
    boxes, layer, inside, in_obs = {}, None, False, False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", macro_name]:
                inside = True
            elif inside and words[:2] == ["END", macro_name]:
                break
            elif inside and words[:1] == ["OBS"]:
                in_obs = True
            elif in_obs and words[:1] == ["END"]:
                in_obs = False
            elif in_obs and words[:1] == ["LAYER"]:
                layer = words[1]
            elif in_obs and words[:1] == ["RECT"]:
                boxes.setdefault(layer, []).append([float(v) for v in words[1:5]])
    return boxes


def covered_share(boxes, width, height, step=0.5):
    points = covered = 0
    y = step / 2
    while y < height:
        x = step / 2
        while x < width:
            points += 1
            if any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes):
                covered += 1
            x += step
        y += step
    return covered / points


def def_section(text, name, required=True):
    found = re.search(r"^%s\b.*?;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not found:
        if not required:
            return []
        raise ValueError("DEF has no %s section" % name)
    return [item.strip() for item in found.group(1).split(";") if item.strip()]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    for item in def_section(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        components[words[1]] = {
            "master": words[2],
            "xy": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for item in def_section(text, "PINS"):
        name = item.split()[1]
        use = re.search(r"\+ USE (\S+)", item)
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", item)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "xy": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
        }

    signal_layers = set()
    for item in def_section(text, "NETS"):
        signal_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", item))
    supply_layers = {}
    for item in def_section(text, "SPECIALNETS", required=False):
        use = re.search(r"\+ USE (\S+)", item)
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", item):
            supply_layers.setdefault(layer, set()).add(use.group(1) if use else "SIGNAL")
    return die, components, pins, signal_layers, supply_layers


def read_pin_order(path):
    """Rows of a pin table; any other line that is not a comment, blank or
    the heading stops the check."""
    rows = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#") or line.rstrip() == pin_order.HEADING.rstrip():
            continue
        if len(words) == 5 and words[0] in pin_order.EDGES and words[1].isdigit():
            rows.append((words[0], int(words[1]), words[2], words[3], words[4]))
        else:
            raise ValueError("%s line %d is not a row: %s" % (path, number, line.strip()))
    return rows


# ==============================================================================
# Checks
# ==============================================================================

def check_pin_order(def_path, order_path, check):
    try:
        committed = {row[2]: row for row in read_pin_order(order_path)}
    except ValueError as error:
        check("pins as in %s" % os.path.basename(order_path), False, str(error))
        return
    placed = {row[2]: row for row in pin_order.rows(open(def_path).read())}
    missing = sorted(set(committed) - set(placed))
    extra = sorted(set(placed) - set(committed))
    moved, reordered = [], []
    for name in sorted(set(committed) & set(placed)):
        edge, order, _, layer, position = placed[name]
        was_edge, was_order, _, was_layer, was_position = committed[name]
        if (edge, layer, position) != (was_edge, was_layer, was_position):
            moved.append("%s at %s %s %s um, committed %s %s %s um" % (
                name, edge, layer, position, was_edge, was_layer, was_position))
        elif order != was_order:
            reordered.append(name)
    first = ["first moved " + moved[0]] if moved else []
    first += ["first missing " + missing[0]] if missing else []
    first += ["first extra " + extra[0]] if extra else []
    check("pins as in %s" % os.path.basename(order_path),
          bool(committed) and not (missing or extra or moved or reordered),
          "%d pins: %d moved, %d out of order, %d missing, %d extra%s" % (
              len(committed), len(moved), len(reordered), len(missing), len(extra),
              "".join(", " + item for item in first)))


def main(argv):
    argv = list(argv)
    order_path = None
    if "--pin-order" in argv:
        at = argv.index("--pin-order")
        if at + 1 >= len(argv):
            print(__doc__)
            return 1
        order_path = argv[at + 1]
        del argv[at:at + 2]
    results = []

    def check(name, passed, value):
        results.append((name, passed, value))

    if order_path and len(argv) == 2:
        check_pin_order(argv[1], order_path, check)
        return report(results)
    if len(argv) < 3:
        print(__doc__)
        return 1
    def_path, slice_lef = argv[1], argv[2]
    flow_dir = argv[3] if len(argv) > 3 else os.path.dirname(os.path.abspath(__file__))
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [os.path.join(platform, "fakeram_256x64.lef"), slice_lef]
    sizes, classes = read_lef_sizes(lefs)
    die, components, pins, signal_layers, supply_layers = read_def(def_path)

    # ---------------------------------------------------------------- outline
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    aspect = die_width / die_height
    check("die aspect %.1f to %.1f" % (ASPECT_MIN, ASPECT_MAX),
          ASPECT_MIN <= aspect <= ASPECT_MAX,
          "%.2f (%.3f x %.3f um)" % (aspect, die_width, die_height))

    # ---------------------------------------------------------------- slices
    slices = sorted((c for c in components.values() if c["master"] == "sched_slice"),
                    key=lambda c: c["xy"][0] if c["xy"] else 0.0)
    check("four slices placed", len(slices) == 4 and all(s["xy"] for s in slices),
          "%d" % len(slices))
    if len(slices) != 4 or not all(s["xy"] for s in slices):
        return report(results)
    check("slice orientation R0", all(s["orient"] == "N" for s in slices),
          " ".join(s["orient"] for s in slices))
    slice_width, slice_height = sizes["sched_slice"]
    spans = [(s["xy"][0], s["xy"][0] + slice_width) for s in slices]
    for west, east in ((0, 1), (2, 3)):
        gap = spans[east][0] - spans[west][1]
        check("channel slice %d to %d at most %.0f um" % (west, east, MAX_CHANNEL_UM),
              0.0 < gap <= MAX_CHANNEL_UM + 1e-6, "%.3f um" % gap)

    # ---------------------------------------------------------------- top region
    region = (spans[1][1], slices[1]["xy"][1], spans[2][0], slices[1]["xy"][1] + slice_height)
    region_area = (region[2] - region[0]) * (region[3] - region[1])
    used = 0.0
    rams = [c for c in components.values() if c["master"] == "fakeram_256x64"]
    for ram in rams:
        width, height = sizes[ram["master"]]
        used += (width + 2 * HALO_UM) * (height + 2 * HALO_UM)
    for component in components.values():
        master = component["master"]
        if classes.get(master) != "CORE":
            continue
        width, height = sizes[master]
        if component["xy"] is None:
            used += width * height
            continue
        centre_x = component["xy"][0] + width / 2
        centre_y = component["xy"][1] + height / 2
        if region[0] <= centre_x <= region[2] and region[1] <= centre_y <= region[3]:
            used += width * height
    util = 100.0 * used / region_area
    check("top region utilization %.0f to %.0f%%" % (REGION_UTIL_MIN, REGION_UTIL_MAX),
          REGION_UTIL_MIN <= util <= REGION_UTIL_MAX,
          "%.1f%% of %.3f x %.3f um" % (util, region[2] - region[0], region[3] - region[1]))

    # ---------------------------------------------------------------- profile tables
    middle = (region[0] + region[2]) / 2
    facing = sorted((ram["orient"], ram["xy"][0] < middle) for ram in rams if ram["xy"])
    check("profile tables face their slices", facing == [("FN", False), ("N", True)],
          " ".join("%s %s" % (o, "west" if w else "east") for o, w in facing))

    # ---------------------------------------------------------------- keep-outs
    intruders = []
    for name, component in components.items():
        master = component["master"]
        if classes.get(master) != "CORE" or component["xy"] is None:
            continue
        width, height = sizes[master]
        x, y = component["xy"]
        for block in slices + rams:
            block_width, block_height = sizes[block["master"]]
            bx, by = block["xy"]
            if (x < bx + block_width + HALO_UM - 1e-6 and x + width > bx - HALO_UM + 1e-6 and
                    y < by + block_height + HALO_UM - 1e-6 and y + height > by - HALO_UM + 1e-6):
                intruders.append(name)
    check("no cell within %.0f um of a macro" % HALO_UM, not intruders,
          "%d cells%s" % (len(intruders), (", first " + intruders[0]) if intruders else ""))

    # ---------------------------------------------------------------- pins
    misplaced = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["xy"] is None:
            misplaced.append(name + " unplaced")
            continue
        x, y = pin["xy"]
        side = {abs(y - die[1]): "S", abs(die[3] - y): "N",
                abs(x - die[0]): "W", abs(die[2] - x): "E"}[min(abs(y - die[1]), abs(die[3] - y),
                                                             abs(x - die[0]), abs(die[2] - x))]
        wanted = next((s for pattern, s in SIDES if re.search(pattern, name)), None)
        if wanted is None:
            misplaced.append(name + " has no planned side")
        elif side != wanted:
            misplaced.append("%s on %s, planned %s" % (name, side, wanted))
        bus = re.match(r"^(\w+)\[(\d+)\]$", name)
        if bus and bus.group(1) in SLICE_BUSES:
            owner = int(bus.group(2)) // SLICE_BUSES[bus.group(1)]
            if not spans[owner][0] <= x <= spans[owner][1]:
                misplaced.append("%s at x %.3f, outside slice %d" % (name, x, owner))
        elif name in ("qm_evt_valid", "qm_evt_ready", "grant_valid"):
            misplaced.append(name + " is not a bus of four")
        if name.startswith("pfc_") and not region[0] <= x <= region[2]:
            misplaced.append("%s at x %.3f, outside the top region" % (name, x))
        if name == "clk" and abs(x - die_width / 2) > 1.0:
            misplaced.append("clk at x %.3f, middle %.3f" % (x, die_width / 2))
    check("pins on their planned sides and slices", not misplaced,
          "%d misplaced%s" % (len(misplaced), (", first " + misplaced[0]) if misplaced else ""))

    # ---------------------------------------------------------------- M8 and M9
    high_signal = sorted(l for l in signal_layers if int(l[1:]) > TOP_LAYER)
    high_pins = sorted(n for n, p in pins.items()
                       if p["use"] not in ("POWER", "GROUND") and p["layer"]
                       and int(p["layer"][1:]) > TOP_LAYER)
    high_special = sorted(l for l, uses in supply_layers.items()
                          if int(l[1:]) > TOP_LAYER and uses - {"POWER", "GROUND"})
    check("no signal on M8 or M9", not (high_signal or high_pins or high_special),
          "wires %s, pins %d, special %s" % (high_signal or "none", len(high_pins),
                                              high_special or "none"))
    supply_top = sorted(l for l in supply_layers if int(l[1:]) > TOP_LAYER)
    check("supply mesh on M8 and M9", supply_top == ["M8", "M9"], " ".join(supply_top) or "none")

    # Slices keep M1 to M5 for themselves through their abstract's obstructions.
    # The outer 1 um may stay open for pin access.
    obstructions = read_obstructions(slice_lef, "sched_slice")
    inner = {layer: covered_share([[b[0] - 1.0, b[1] - 1.0, b[2] - 1.0, b[3] - 1.0] for b in boxes],
                                  slice_width - 2.0, slice_height - 2.0)
             for layer, boxes in obstructions.items()}
    shares = [inner.get("M%d" % level, 0.0) for level in range(1, 6)]
    check("slice abstract blocks M1 to M5", min(shares) >= 0.99,
          " ".join("M%d %.0f%%" % (level + 1, 100 * share) for level, share in enumerate(shares)))

    settings = []
    for path in glob.glob(os.path.join(flow_dir, "*.tcl")):
        for line in open(path):
            found = re.match(r"\s*set_routing_layers\b.*-signal\s+M(\d+)-M(\d+)", line)
            if found:
                settings.append((os.path.basename(path), int(found.group(2))))
    check("routing layers end at M%d" % TOP_LAYER,
          bool(settings) and all(top <= TOP_LAYER for _, top in settings),
          ", ".join("%s M%d" % s for s in settings) or "no set_routing_layers")

    if order_path:
        check_pin_order(def_path, order_path, check)
    return report(results)


def report(results):
    width = max(len(name) for name, _, _ in results)
    for name, passed, value in results:
        print("%-4s  %-*s  %s" % ("pass" if passed else "FAIL", width, name, value))
    failed = sum(1 for _, passed, _ in results if not passed)
    print("floorplan check: %s (%d of %d failed)" % ("FAIL" if failed else "PASS",
                                                     failed, len(results)))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except Exception as error:
        print("floorplan check: FAIL (%s: %s)" % (type(error).__name__, error))
        sys.exit(1)
