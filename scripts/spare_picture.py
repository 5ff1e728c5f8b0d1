#!/usr/bin/env python3
# ============================================================================
# spare_picture.py : placement picture with the spare cells marked
# ============================================================================

import argparse
import array
import os
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

SPARE = re.compile(r"^spare_c(\d+)_(\w+)$")
NOT_DRAWN = re.compile(r"^(FILLER|TAPCELL)")
HARD_MACROS = {"fakeregfile_32x46", "fakeram7_64x28", "fakeram_256x64", "sched_slice"}
PNG_LIMIT = 300 * 1024

# Layers in drawing order, the last on top
#   name          fill      frame     hollow  line width
LAYERS = [
    ("outline",    0x808080, 0x808080, True,  1),
    ("core",       0x5a5a5a, 0x5a5a5a, True,  1),
    ("cell",       0x3c3c3c, 0x3c3c3c, False, 1),
    ("macro",      0x1a2a3e, 0x6f9fd8, False, 2),
    ("spare",      0xffd800, 0xffd800, False, 1),
    ("cluster",    0xffd800, 0xffd800, True,  2),
    ("flight",     0xff3030, 0xff3030, False, 1),
    ("used",       0xff3030, 0xff3030, False, 1),
    ("spare_text", 0xfff0a0, 0xfff0a0, False, 1),
    ("used_text",  0xff9090, 0xff9090, False, 1),
    ("title",      0xffffff, 0xffffff, False, 1),
]

# Sizes on the picture, in pixels
MARGIN_PX = 12
HEADER_PX = 40
CLUSTER_PX = 12
LABEL_PX = 30
FLIGHT_PX = 1.0


class InputError(Exception):
    pass


# ============================================================================
# LEF
# ============================================================================

class Macro:
    def __init__(self, name):
        self.name = name
        self.cell_class = None
        self.size = None
        self.outputs = set()


def read_lef(path, macros, sites):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError("cannot read LEF %s: %s" % (path, error))

    found = 0
    macro = None
    site = None
    pin = None
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        where = "%s:%d" % (path, number)

        if keyword == "MACRO" and macro is None and len(words) == 2:
            macro = Macro(words[1])
        elif keyword == "SITE" and macro is None and site is None and len(words) == 2:
            site = words[1]
        elif keyword == "SIZE" and (macro or site) and pin is None:
            if len(words) != 4 or words[2] != "BY":
                raise InputError("%s: unreadable SIZE" % where)
            try:
                size = (float(words[1]), float(words[3]))
            except ValueError:
                raise InputError("%s: unreadable SIZE" % where)
            if macro:
                macro.size = size
            else:
                sites[site] = size
        elif keyword == "CLASS" and macro and pin is None and len(words) >= 2:
            macro.cell_class = words[1]
        elif keyword == "PIN" and macro and pin is None and len(words) == 2:
            pin = words[1]
        elif keyword == "DIRECTION" and pin and len(words) >= 2 and words[1] == "OUTPUT":
            macro.outputs.add(pin)
        elif keyword == "END" and len(words) == 2:
            if pin and words[1] == pin:
                pin = None
            elif macro and words[1] == macro.name:
                if macro.size is None:
                    raise InputError("%s: MACRO %s has no SIZE" % (where, macro.name))
                macros[macro.name] = macro
                found += 1
                macro = None
            elif site and words[1] == site:
                if site not in sites:
                    raise InputError("%s: SITE %s has no SIZE" % (where, site))
                found += 1
                site = None
        elif keyword == "LAYER" and macro is None and site is None:
            found += 1

    if macro or site:
        raise InputError("%s: %s has no END" % (path, macro.name if macro else site))
    if not found:
        raise InputError("%s holds no layer, site or macro" % path)


# ============================================================================
# DEF
# ============================================================================

class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = None


def statements(body):
    for chunk in body.split(";"):
        words = chunk.split()
        if words:
            yield words


def point(words, index, where):
    try:
        if words[index] != "(" or words[index + 3] != ")":
            raise ValueError
        return int(words[index + 1]), int(words[index + 2])
    except (IndexError, ValueError):
        raise InputError("%s: unreadable point in '%s'" % (where, " ".join(words)[:80]))


def read_components(body, path, design):
    for words in statements(body):
        where = "%s COMPONENTS" % path
        if words[0] != "-" or len(words) < 3:
            raise InputError("%s: unreadable '%s'" % (where, " ".join(words)[:80]))
        place = None
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in words:
                index = words.index(keyword)
                if index + 5 >= len(words):
                    raise InputError("%s: %s has no orientation" % (where, words[1]))
                place = point(words, index + 1, where) + (words[index + 5],)
        design.components[words[1]] = (words[2], place)


def read_pins(body, path, design):
    for words in statements(body):
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in words:
                index = words.index(keyword)
                design.pins[words[1]] = point(words, index + 1, "%s PINS" % path)


def read_nets(body, path, design):
    design.nets = {}
    for chunk in body.split(";"):
        # Only the connections are needed, so the routing after the first
        # '+' is not split into words.
        head = re.split(r"\s\+\s", chunk, maxsplit=1)[0]
        words = head.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise InputError("%s NETS: unreadable '%s'" % (path, " ".join(words)[:80]))
        connections = []
        index = 2
        while index + 2 < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design.nets[words[1]] = connections


def read_def(path, with_nets):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError("cannot read DEF %s: %s" % (path, error))

    design = Design()
    sections = {}
    position = 0
    line = 0
    while position < len(text):
        line += 1
        end = text.find("\n", position)
        end = len(text) if end < 0 else end
        words = text[position:end].split("#", 1)[0].split()
        where = "%s:%d" % (path, line)

        if not words:
            pass
        elif words[:2] == ["END", "DESIGN"]:
            break
        elif words[0] == "DESIGN" and len(words) >= 2:
            design.name = words[1]
        elif words[0] == "UNITS":
            try:
                design.units = int(words[3])
            except (IndexError, ValueError):
                raise InputError("%s: unreadable UNITS" % where)
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.match(r"^-?\d+$", word)]
            if len(numbers) < 4 or len(numbers) % 2:
                raise InputError("%s: unreadable DIEAREA" % where)
            xs, ys = numbers[0::2], numbers[1::2]
            design.die = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "ROW":
            try:
                site, x, y, orientation = words[2], int(words[3]), int(words[4]), words[5]
                columns, rows = int(words[7]), int(words[9])
                step_x, step_y = int(words[11]), int(words[12])
            except (IndexError, ValueError):
                raise InputError("%s: unreadable ROW" % where)
            design.rows.append((site, x, y, orientation, columns, rows, step_x, step_y))
        elif re.match(r"^[A-Z]+$", words[0]) and len(words) >= 2 and words[-1] == ";" \
                and re.match(r"^\d+$", words[1]):
            # Counted sections, read below
            closing = text.find("\nEND %s" % words[0], end)
            if closing < 0:
                raise InputError("%s: %s has no END" % (where, words[0]))
            sections[words[0]] = (int(words[1]), text[end + 1:closing + 1])
            line += text.count("\n", end, closing + 1)
            end = text.find("\n", closing + 1)
            end = len(text) if end < 0 else end
        position = end + 1

    if design.units is None or design.die is None:
        raise InputError("%s has no UNITS or no DIEAREA" % path)
    if "COMPONENTS" not in sections:
        raise InputError("%s has no COMPONENTS" % path)

    declared, body = sections["COMPONENTS"]
    read_components(body, path, design)
    if len(design.components) != declared:
        raise InputError("%s: COMPONENTS declares %d, %d read" % (path, declared, len(design.components)))
    if with_nets and "NETS" in sections:
        if "PINS" in sections:
            read_pins(sections["PINS"][1], path, design)
        declared, body = sections["NETS"]
        read_nets(body, path, design)
        if len(design.nets) != declared:
            raise InputError("%s: NETS declares %d, %d read" % (path, declared, len(design.nets)))
    return design


# ============================================================================
# Geometry
# ============================================================================

def placed_box(design, macros, name):
    master, place = design.components[name]
    width, height = macros[master].size
    x, y, orientation = place
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * design.units), y + round(height * design.units))


def core_box(design, sites):
    core = db.Box()
    for site, x, y, orientation, columns, rows, step_x, step_y in design.rows:
        if site not in sites:
            raise InputError("ROW site %s is in no LEF" % site)
        width, height = (round(value * design.units) for value in sites[site])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        core += db.Box(x, y, x + (columns - 1) * step_x + width, y + (rows - 1) * step_y + height)
    return core


def label(string, x, y):
    text = db.Text(string, db.Trans(db.Point(x, y)))
    text.valign = db.Text.VAlignCenter
    return text


def square(centre, half):
    return db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)


# ============================================================================
# Picture
# ============================================================================

def build_layout(design, macros, sites, used, width_px, title):
    layout = db.Layout()
    layout.dbu = 1.0 / design.units
    top = layout.create_cell(design.name or "top")
    layers = {}
    for number, (name, *_rest) in enumerate(LAYERS, 1):
        layers[name] = top.shapes(layout.layer(number, 0))

    die = db.Box(*design.die)
    margin = round(die.width() * MARGIN_PX / (width_px - 2 * MARGIN_PX))
    scale = (die.width() + 2 * margin) / width_px
    view_box = db.Box(die.left - margin, die.bottom - margin,
                      die.right + margin, die.top + margin + round(HEADER_PX * scale))

    # Outline and core
    layers["outline"].insert(die)
    core = core_box(design, sites)
    if not core.empty():
        layers["core"].insert(core)

    # Cells by class
    counts = {"cell": 0, "macro": 0, "spare": 0, "used": 0, "unplaced": 0}
    clusters = {}
    for name, (master, place) in design.components.items():
        if NOT_DRAWN.match(master):
            continue
        if place is None:
            counts["unplaced"] += 1
            if SPARE.match(name) or name in used:
                raise InputError("spare %s is not placed" % name)
            continue
        box = placed_box(design, macros, name)
        spare = SPARE.match(name)
        if name in used:
            layers["used"].insert(box)
            counts["used"] += 1
        elif spare:
            layers["spare"].insert(box)
        elif master in HARD_MACROS or macros[master].cell_class == "BLOCK":
            layers["macro"].insert(box)
            counts["macro"] += 1
        else:
            layers["cell"].insert(box)
            counts["cell"] += 1
        if spare:
            clusters.setdefault(spare.group(1), []).append(box)
            counts["spare"] += 1

    # Cluster marks
    half = round(CLUSTER_PX * scale / 2)
    for number, boxes in sorted(clusters.items()):
        bounds = db.Box()
        for box in boxes:
            bounds += box
        centre = db.Point(sum(box.center().x for box in boxes) // len(boxes),
                          sum(box.center().y for box in boxes) // len(boxes))
        mark = square(centre, half)
        mark += bounds.enlarged(round(2 * scale), round(2 * scale))
        layers["cluster"].insert(mark)
        if mark.right + LABEL_PX * scale < view_box.right:
            text = label("c%s" % number, mark.right + round(2 * scale), mark.top)
        else:
            text = label("c%s" % number, mark.left - round(2 * scale), mark.top)
            text.halign = db.Text.HAlignRight
        layers["spare_text"].insert(text)

    # Flight lines
    lines = 0
    unlocated = 0
    unloaded = []
    if used and design.nets is not None:
        centres = {name: placed_box(design, macros, name).center() for name in used}
        for connections in design.nets.values():
            drivers = [instance for instance, pin in connections
                       if instance in used and pin in macros[design.components[instance][0]].outputs]
            for driver in drivers:
                for instance, pin in connections:
                    if instance == driver:
                        continue
                    if instance == "PIN":
                        target = design.pins.get(pin)
                        if target is None:
                            unlocated += 1
                            continue
                        target = db.Point(*target)
                    elif design.components.get(instance, (None, None))[1] is not None:
                        target = placed_box(design, macros, instance).center()
                    else:
                        unlocated += 1
                        continue
                    layers["flight"].insert(db.Path([centres[driver], target], round(FLIGHT_PX * scale)))
                    lines += 1
                centres.pop(driver, None)
        unloaded = sorted(centres)

    # Title and legend
    title_y = die.top + margin + round(HEADER_PX * scale * 0.7)
    legend_y = die.top + margin + round(HEADER_PX * scale * 0.3)
    if title:
        layers["title"].insert(label(title, die.left, title_y))
    legend = "spare %d in %d clusters" % (counts["spare"], len(clusters))
    layers["spare_text"].insert(label(legend, die.left, legend_y))
    if used:
        if design.nets is None:
            legend = "used %d, no NETS" % counts["used"]
        else:
            legend = "used %d, %d flight lines" % (counts["used"], lines)
        text = label(legend, die.right, legend_y)
        text.halign = db.Text.HAlignRight
        layers["used_text"].insert(text)

    counts["unlocated"] = unlocated
    return layout, view_box, counts, len(clusters), lines, unloaded


def render(layout, view_box, width_px):
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("drawing-workers", "1")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, (name, fill, frame, hollow, line_width) in enumerate(LAYERS, 1):
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@1" % number
        properties.name = name
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if hollow else 0
        properties.width = line_width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    height_px = round(width_px * view_box.height() / view_box.width())
    target = db.DBox(view_box.left, view_box.bottom, view_box.right, view_box.top) * layout.dbu
    view.zoom_box(target)
    return view.get_pixels_with_options(width_px, height_px, 0, 1, 0.0, target)


def colours_seen(pixels):
    values = array.array("I")
    values.frombytes(pixels.to_bytes())
    return set(value & 0xffffff for value in set(values))


# ============================================================================
# Main
# ============================================================================

def used_names(options):
    names = [name for name in options.used.split(",") if name] if options.used else []
    if options.used_file:
        try:
            with open(options.used_file) as handle:
                for line in handle:
                    name = line.split("#", 1)[0].strip()
                    if name:
                        names.append(name)
        except (OSError, UnicodeDecodeError) as error:
            raise InputError("cannot read %s: %s" % (options.used_file, error))
        if not names:
            raise InputError("%s names no instance" % options.used_file)
    return set(names)


def main(argv):
    parser = argparse.ArgumentParser(prog="spare_picture.py",
                                     description="Placement picture with the spare cells marked.")
    parser.add_argument("--def", dest="def_file", required=True, metavar="DEF")
    parser.add_argument("--lef", action="append", required=True, metavar="LEF",
                        help="technology, cell and macro LEF, repeated")
    parser.add_argument("--out", required=True, metavar="PNG")
    parser.add_argument("--width", type=int, default=1000, metavar="PX")
    parser.add_argument("--title", default="")
    parser.add_argument("--used", default="", metavar="NAME,...", help="spares taken by a metal change")
    parser.add_argument("--used-file", metavar="FILE", help="spares taken, one per line")
    options = parser.parse_args(argv[1:])
    started = time.time()

    try:
        if options.width < 400:
            raise InputError("--width %d is below 400 px" % options.width)
        used = used_names(options)
        macros = {}
        sites = {}
        for path in options.lef:
            read_lef(path, macros, sites)
        design = read_def(options.def_file, with_nets=bool(used))

        unknown = sorted(set(master for master, _ in design.components.values()) - set(macros))
        if unknown:
            raise InputError("%d masters are in no LEF, first %s" % (len(unknown), ", ".join(unknown[:3])))
        not_spares = sorted(name for name in used if name not in design.components or not SPARE.match(name))
        if not_spares:
            raise InputError("not a spare of %s: %s" % (options.def_file, ", ".join(not_spares[:5])))

        layout, view_box, counts, clusters, lines, unloaded = build_layout(
            design, macros, sites, used, options.width, options.title)
        if counts["spare"] == 0:
            raise InputError("%s holds no spare cell (spare_cNN_KIND)" % options.def_file)
        if counts["cell"] + counts["macro"] == 0:
            raise InputError("%s holds no placed cell to draw" % options.def_file)

        # Picture checks
        # Write the picture only when the spare and used colours are seen in
        # its pixels, because a spare outside the die or a bad zoom would
        # otherwise give a clean but wrong picture. Texts have colours of
        # their own so that they cannot pass this check.
        pixels = render(layout, view_box, options.width)
        seen = colours_seen(pixels)
        missing = [name for name, fill, *_ in LAYERS
                   if (name == "spare" or (name == "used" and used)) and fill not in seen]
        if missing:
            raise InputError("no %s pixel in the picture" % " or ".join(missing))
        data = pixels.to_png_data()
        if len(data) > PNG_LIMIT:
            raise InputError("picture is %d kB, over %d kB, give a smaller --width"
                             % (len(data) // 1024, PNG_LIMIT // 1024))

        temporary = options.out + ".part"
        with open(temporary, "wb") as handle:
            handle.write(data)
        os.replace(temporary, options.out)
    except (InputError, OSError) as error:
        sys.stderr.write("spare_picture: %s\n" % error)
        return 1

    for name in unloaded:
        sys.stderr.write("spare_picture: note: used spare %s drives no net\n" % name)
    if counts["unlocated"]:
        sys.stderr.write("spare_picture: note: %d loads of used spares have no place and no line\n"
                         % counts["unlocated"])
    print("spare_picture: %s %dx%d px %d kB, %d cells, %d macros, %d spares in %d clusters, "
          "%d used, %d flight lines, %d unplaced, %.1f s"
          % (options.out, pixels.width(), pixels.height(), len(data) // 1024, counts["cell"],
             counts["macro"], counts["spare"], clusters, counts["used"], lines, counts["unplaced"],
             time.time() - started))
    if used and design.nets is None:
        print("spare_picture: %s has no NETS, so no flight lines are drawn" % options.def_file)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
