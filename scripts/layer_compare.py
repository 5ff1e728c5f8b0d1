#!/usr/bin/env python3
# ============================================================================
# layer_compare.py : per-layer difference of two GDS files
# ============================================================================

import argparse
import collections
import glob
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# ASAP7 metal and via layers as the kit's layer properties name them. The
# names are read from that file at run time, and these numbers are only
# what it holds today.
#
#   metal  M1 19  M2 20  M3 30  M4 40  M5 50  M6 60  M7 70  M8 80  M9 90
#   via    V0 18  V1 21  V2 25  V3 35  V4 45  V5 55  V6 65  V7 75  V8 85
#
# Datatype 0 is drawing, 2 label and 251 pin. Blockage (4) and net (3) are
# not allowed by "metal", because a routed layout never writes them.
METALS = ["M%d" % index for index in range(1, 10)] + ["V%d" % index for index in range(0, 9)]
METAL_PURPOSES = ("drawing", "label", "pin")
PURPOSES = ("drawing", "label", "pin", "net", "blockage")


class InputError(Exception):
    pass


# ============================================================================
# Layer names
# ============================================================================

def layer_names(path):
    """(layer, datatype) to name, and name to its datatypes, from a KLayout
    layer properties file."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise InputError("layer properties %s: %s" % (path, error))
    names = {}
    groups = collections.defaultdict(dict)
    for entry in root.iter("properties"):
        source = (entry.findtext("source") or "").split("@")[0]
        if "/" not in source:
            continue
        try:
            number = tuple(int(part) for part in source.split("/"))
        except ValueError:
            raise InputError("layer properties %s: unreadable source '%s'" % (path, source))

        # Names read "30 / 0 M3 drawing", the number repeated before the name.
        words = (entry.findtext("name") or "").replace("/", " / ").split()
        if words[:3] == [str(number[0]), "/", str(number[1])]:
            words = words[3:]
        if not words:
            continue
        if len(words) > 1 and words[-1].lower() in PURPOSES:
            layer, purpose = "_".join(words[:-1]), words[-1].lower()
        else:
            layer, purpose = "_".join(words), "drawing"
        names[number] = layer if purpose == "drawing" else "%s.%s" % (layer, purpose)
        groups[layer][purpose] = number
    if not names:
        raise InputError("layer properties %s name no layers" % path)
    return names, groups


def allowed_layers(allow, groups):
    allowed = set()
    for word in [word for word in allow.split(",") if word]:
        if word == "metal":
            words = METALS
        else:
            words = [word]
        for name in words:
            if "/" in name:
                try:
                    allowed.add(tuple(int(part) for part in name.split("/")))
                except ValueError:
                    raise InputError("--allow: unreadable layer '%s'" % name)
            elif name in groups:
                allowed.update(number for purpose, number in groups[name].items() if purpose in METAL_PURPOSES)
            else:
                raise InputError("--allow: %s is not a layer of the kit's layer properties" % name)
    return allowed


def kit_cells(kit):
    """Cell names of the kit's GDS libraries and macros of its LEFs."""
    names = set()
    libraries = sorted(glob.glob(os.path.join(kit, "gds", "*.gds")))
    if not libraries:
        raise InputError("no GDS libraries in %s/gds" % kit)
    for path in libraries:
        layout = db.Layout()
        layout.read(path)
        names.update(cell.name for cell in layout.each_cell())
    for path in sorted(glob.glob(os.path.join(kit, "lef", "*.lef"))):
        with open(path) as handle:
            for line in handle:
                if line.startswith("MACRO "):
                    names.add(line.split()[1])
    return names


# ============================================================================
# Cell contents
# ============================================================================

def layer_indexes(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def used_layers(layout, indexes):
    """Layers of each cell and all cells below it, by cell index."""
    own = {}
    for cell in layout.each_cell():
        own[cell.cell_index()] = {number for number, index in indexes.items() if not cell.shapes(index).is_empty()}
    below = {}
    for cell in layout.each_cell_bottom_up():
        layers = set(own[cell])
        for child in layout.cell(cell).each_child_cell():
            layers |= below[child]
        below[cell] = layers
    return below


def instance_keys(cell, layout):
    """Every instance of a cell, arrays expanded, as (child, transformation)."""
    keys = collections.Counter()
    for instance in cell.each_inst():
        name = layout.cell_name(instance.cell_index)
        for trans in instance.cell_inst.each_cplx_trans():
            keys[(name, trans.angle, trans.is_mirror(), trans.mag, trans.disp.x, trans.disp.y)] += 1
    return keys


def texts(shapes):
    found = collections.Counter()
    for shape in shapes.each(db.Shapes.STexts):
        text = shape.text
        found[(text.string, text.trans.rot, text.trans.disp.x, text.trans.disp.y)] += 1
    return found


def placed_geometry(layout, keys, index):
    """Polygons and labels of the given instances on one layer, flattened."""
    region = db.Region()
    labels = collections.Counter()
    flat = {}
    for (name, angle, mirror, magnification, x, y), count in keys.items():
        if name not in flat:
            child = layout.cell(name)
            flat[name] = (db.Region(child.begin_shapes_rec(index)),
                          [(shape.text, shape_trans) for shape, shape_trans in flat_texts(child, index)])
        shapes, child_texts = flat[name]
        trans = db.ICplxTrans(magnification, angle, mirror, x, y)
        for _ in range(count):
            region.insert(shapes.transformed(trans))
            for text, text_trans in child_texts:
                placed = text.transformed(trans * text_trans)
                labels[(placed.string, placed.trans.rot, placed.trans.disp.x, placed.trans.disp.y)] += 1
    return region, labels


def flat_texts(cell, index):
    iterator = cell.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        yield iterator.shape(), iterator.trans()
        iterator.next()


# ============================================================================
# Comparison
# ============================================================================

def compare(before_path, after_path, allowed, names, kit):
    before = db.Layout()
    after = db.Layout()
    for layout, path in ((before, before_path), (after, after_path)):
        try:
            layout.read(path)
        except RuntimeError as error:
            raise InputError("%s: %s" % (path, str(error).splitlines()[0]))
        if layout.cells() == 0:
            raise InputError("%s holds no cells" % path)
    if abs(before.dbu - after.dbu) > 1e-12:
        raise InputError("database units differ: %g and %g um" % (before.dbu, after.dbu))

    before_layers = layer_indexes(before)
    after_layers = layer_indexes(after)
    numbers = sorted(set(before_layers) | set(after_layers))
    before_below = used_layers(before, before_layers)
    after_below = used_layers(after, after_layers)

    # Router vias are cells of their own, so a via cell moved or added is
    # compared as shapes of its parent. Empty cells stand for macros whose
    # layout is not merged, and their instances must stay as they are.
    def metal_only(layout, below, name):
        layers = below[layout.cell(name).cell_index()]
        return name not in kit and layers and layers <= allowed

    faults = []
    notes = []
    rows = {number: [0, 0, 0, 0.0] for number in numbers}

    # Top cells
    before_tops = sorted(cell.name for cell in before.top_cells())
    after_tops = sorted(cell.name for cell in after.top_cells())
    if before_tops != after_tops:
        faults.append(("top cells differ",
                       "top cells %s and %s" % (" ".join(before_tops), " ".join(after_tops))))

    # Cells of one file only
    before_names = {cell.name for cell in before.each_cell()}
    after_names = {cell.name for cell in after.each_cell()}
    for name, layout, below, side in [(name, before, before_below, "before") for name in before_names - after_names] + \
                                     [(name, after, after_below, "after") for name in after_names - before_names]:
        if name in kit:
            faults.append(("kit cell changed", "kit cell %s only %s" % (name, side)))
        elif metal_only(layout, below, name):
            notes.append("cell %s only %s, on allowed layers only" % (name, side))
        else:
            faults.append(("cell in one file", "cell %s only %s" % (name, side)))

    changed_cells = set()
    for name in sorted(before_names & after_names):
        before_cell = before.cell(name)
        after_cell = after.cell(name)

        # Instances
        before_keys = instance_keys(before_cell, before)
        after_keys = instance_keys(after_cell, after)
        removed = before_keys - after_keys
        added = after_keys - before_keys
        metal_removed = collections.Counter()
        metal_added = collections.Counter()
        for keys, layout, below, metal, word in ((removed, before, before_below, metal_removed, "removed"),
                                                 (added, after, after_below, metal_added, "added")):
            for key, count in keys.items():
                if metal_only(layout, below, key[0]):
                    metal[key] = count
                else:
                    faults.append(("instances differ", "%s: instance of %s at (%.3f, %.3f) %s"
                                   % (name, key[0], key[4] * before.dbu, key[5] * before.dbu, word)))
                    changed_cells.add(name)

        # Shapes and labels per layer
        for number in numbers:
            before_index = before_layers.get(number)
            after_index = after_layers.get(number)
            before_shapes = before_cell.shapes(before_index) if before_index is not None else None
            after_shapes = after_cell.shapes(after_index) if after_index is not None else None
            extra = (metal_removed and before_index is not None) or (metal_added and after_index is not None)
            if not extra and (before_shapes is None or before_shapes.is_empty()) \
                    and (after_shapes is None or after_shapes.is_empty()):
                continue

            before_region = db.Region(before_shapes) if before_shapes is not None else db.Region()
            after_region = db.Region(after_shapes) if after_shapes is not None else db.Region()
            before_texts = texts(before_shapes) if before_shapes is not None else collections.Counter()
            after_texts = texts(after_shapes) if after_shapes is not None else collections.Counter()
            before_count = before_shapes.size() if before_shapes is not None else 0
            after_count = after_shapes.size() if after_shapes is not None else 0
            if metal_removed and before_index is not None:
                region, labels = placed_geometry(before, metal_removed, before_index)
                before_region += region
                before_texts += labels
                before_count += region.count() + sum(labels.values())
            if metal_added and after_index is not None:
                region, labels = placed_geometry(after, metal_added, after_index)
                after_region += region
                after_texts += labels
                after_count += region.count() + sum(labels.values())

            xor_area = (before_region ^ after_region).area() * before.dbu * before.dbu
            if xor_area == 0 and before_count == after_count and before_region.count() == after_region.count() \
                    and before_texts == after_texts:
                continue
            row = rows[number]
            row[0] += 1
            row[1] += before_count
            row[2] += after_count
            row[3] += xor_area
            changed_cells.add(name)
            if number not in allowed:
                faults.append(("layer not allowed",
                               "%s: layer %s differs" % (name, names.get(number, "%d/%d" % number))))

    for name in sorted(changed_cells & kit):
        faults.append(("kit cell changed", "kit cell %s changed" % name))
    return rows, faults, notes, changed_cells


def main(argv):
    parser = argparse.ArgumentParser(prog="layer_compare.py",
                                     description="Per-layer difference of two GDS files, cell by cell.")
    parser.add_argument("before", metavar="BEFORE.gds")
    parser.add_argument("after", metavar="AFTER.gds")
    parser.add_argument("--allow", default="",
                        help="layers that may differ: metal, kit layer names (M3, V2) or N/D, comma separated")
    kit_default = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    parser.add_argument("--kit", default=kit_default, help="kit directory (default %(default)s)")
    parser.add_argument("--layer-properties", metavar="LYP",
                        help="kit layer properties (default KIT/KLayout/asap7.lyp)")
    parser.add_argument("--report", metavar="FILE", help="also write the report to FILE")
    options = parser.parse_args(argv[1:])

    lines = ["layer_compare %s %s" % (options.before, options.after)]
    try:
        names, groups = layer_names(options.layer_properties or os.path.join(options.kit, "KLayout", "asap7.lyp"))
        allowed = allowed_layers(options.allow, groups)
        kit = kit_cells(options.kit)
        rows, faults, notes, changed = compare(options.before, options.after, allowed, names, kit)
    except (InputError, OSError, RuntimeError) as error:
        lines.append("layer compare: FAIL (unreadable input: %s)" % error)
        rows = None

    if rows is not None:
        lines.append("allowed layers: %s" % (" ".join(sorted({names.get(number, "%d/%d" % number)
                                                               for number in allowed})) or "none"))
        lines.append("cells that differ: %d" % len(changed))
        lines.append("")
        lines.append("%-10s %-8s %7s %9s %9s %14s  %s"
                     % ("layer", "number", "cells", "before", "after", "xor area um2", "allowed"))
        for number, (cells, before_count, after_count, area) in sorted(rows.items()):
            if cells:
                lines.append("%-10s %-8s %7d %9d %9d %14.4f  %s"
                             % (names.get(number, "-"), "%d/%d" % number, cells, before_count, after_count,
                                area, "yes" if number in allowed else "no"))
        if not any(row[0] for row in rows.values()):
            lines.append("(no layer differs)")
        lines.append("")
        for note in notes:
            lines.append("note: %s" % note)
        for _, fault in faults[:40]:
            lines.append("fault: %s" % fault)
        if len(faults) > 40:
            lines.append("fault: and %d more" % (len(faults) - 40))
        if faults:
            counts = collections.Counter(kind for kind, _ in faults)
            lines.append("layer compare: FAIL (%s)" % ", ".join("%s: %d" % item for item in sorted(counts.items())))
        else:
            lines.append("layer compare: PASS")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(text)
    return 0 if lines[-1] == "layer compare: PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
