#!/usr/bin/env python3
# ============================================================================
# spare_cells.py : spare cell clusters of a placed or routed DEF
# ============================================================================

import argparse
import re
import sys

KINDS = "inv0,inv1,buf,nand2,nand3,nand4,nor2,nor3,and2,or2,ao21,ao22,xor2,dff,tie"
SPARE = re.compile(r"^spare_c(\d{2,})_(\w+)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
SCAN_PINS = ("SI", "SE")
BIN_UM = 5.0

# Signal inputs that a kind must have, so that a spare named nand3 on a
# two-input master is caught. Kinds outside this table are not checked.
INPUT_COUNT = {"inv0": 1, "inv1": 1, "buf": 1, "nand2": 2, "nand3": 3, "nand4": 4,
               "nor2": 2, "nor3": 3, "and2": 2, "or2": 2, "ao21": 3, "ao22": 4,
               "xor2": 2, "dff": 2, "tie": 0}


class InputError(Exception):
    pass


# ============================================================================
# LEF
# ============================================================================

LEF_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "UNITS", "PROPERTYDEFINITIONS",
              "NONDEFAULTRULE", "SPACING", "ARRAY", "NOISETABLE", "CORRECTIONTABLE"}
LEF_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "CLEARANCEMEASURE", "USEMINSPACING",
                  "MANUFACTURINGGRID", "NAMESCASESENSITIVE", "FIXEDMASK", "MAXVIASTACK"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "EEQ", "LEQ", "SIZE", "SYMMETRY", "SITE",
                    "SOURCE", "PROPERTY", "FIXEDMASK"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR",
                  "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"}
GEOMETRY_STATEMENTS = {"LAYER", "RECT", "POLYGON", "PATH", "VIA", "WIDTH", "CLASS",
                       "EXCEPTPGNET", "SPACING", "DESIGNRULEWIDTH"}
DIRECTIONS = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU"}
PIN_USES = {"SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK", "SCAN", "TIEOFF"}


class Macro:
    def __init__(self, name):
        self.name = name
        self.cell_class = None
        self.width = None
        self.height = None
        self.pins = {}

    def signal_pins(self, direction):
        return sorted(pin for pin, (pin_direction, use) in self.pins.items()
                      if pin_direction in direction and use not in ("POWER", "GROUND"))


class Library:
    def __init__(self):
        self.macros = {}
        self.layers = set()
        self.vias = set()


def lef_lines(path):
    """(line number, words) of every statement, with comments removed and
    statements that run over several lines joined."""
    pending = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if not pending:
                start = number
            pending.extend(words)
            if pending[-1].endswith(";") or pending[0] in ("END", "MACRO", "PIN", "PORT", "OBS") \
                    or pending[0] in LEF_BLOCKS:
                yield start, pending
                pending = []
    if pending:
        raise InputError("%s:%d: statement without ';'" % (path, start))


def read_lef(path, library):
    lines = lef_lines(path)
    for number, words in lines:
        keyword = words[0]
        where = "%s:%d" % (path, number)

        if keyword == "END" and words[1:] == ["LIBRARY"]:
            return
        if keyword in LEF_STATEMENTS:
            continue
        if keyword == "MACRO" and len(words) == 2:
            read_macro(lines, words[1], path, library)
            continue
        if keyword in LEF_BLOCKS:
            skip_block(lines, words, where, library)
            continue
        raise InputError("%s: unreadable '%s'" % (where, " ".join(words)[:80]))


def skip_block(lines, words, where, library):
    """Passes over a technology block, keeping layer and via names."""
    keyword = words[0]
    name = words[1] if len(words) > 1 and keyword not in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") else keyword
    if keyword == "VIA":
        library.vias.add(name)
    for _, inner in lines:
        if keyword == "LAYER" and inner[0] == "TYPE" and len(inner) >= 2:
            if inner[1].rstrip(";") in ("ROUTING", "CUT", "MASTERSLICE"):
                library.layers.add(name)
        if inner == ["END", name]:
            return
    raise InputError("%s: %s %s has no END" % (where, keyword, name))


def read_macro(lines, name, path, library):
    macro = Macro(name)
    pin = None
    depth = []
    for number, words in lines:
        where = "%s:%d" % (path, number)
        keyword = words[0]
        statement = [word.rstrip(";") for word in words if word != ";"]

        if keyword == "END":
            closing = words[1] if len(words) > 1 else None
            if not depth:
                if closing != name:
                    raise InputError("%s: END %s inside MACRO %s" % (where, closing, name))
                break
            opened = depth.pop()
            if opened in ("PORT", "OBS") and closing is None:
                continue
            if opened == "PIN" and closing == pin:
                pin = None
                continue
            raise InputError("%s: END %s does not close %s" % (where, closing, opened))

        inside = depth[-1] if depth else "MACRO"
        if inside == "MACRO":
            if keyword == "PIN" and len(words) == 2:
                pin = words[1]
                macro.pins[pin] = [None, "SIGNAL"]
                depth.append("PIN")
            elif keyword == "OBS" and len(words) == 1:
                depth.append("OBS")
            elif keyword == "SIZE":
                if len(statement) != 4 or statement[2] != "BY":
                    raise InputError("%s: unreadable SIZE" % where)
                try:
                    macro.width, macro.height = float(statement[1]), float(statement[3])
                except ValueError:
                    raise InputError("%s: unreadable SIZE" % where)
            elif keyword == "CLASS" and len(statement) >= 2:
                macro.cell_class = statement[1]
            elif keyword in MACRO_STATEMENTS:
                pass
            else:
                raise InputError("%s: unreadable '%s' in MACRO %s" % (where, " ".join(words)[:60], name))
        elif inside == "PIN":
            if keyword == "PORT" and len(words) == 1:
                depth.append("PORT")
            elif keyword == "DIRECTION":
                if len(statement) < 2 or statement[1] not in DIRECTIONS:
                    raise InputError("%s: unreadable DIRECTION of %s/%s" % (where, name, pin))
                macro.pins[pin][0] = statement[1]
            elif keyword == "USE":
                if len(statement) != 2 or statement[1] not in PIN_USES:
                    raise InputError("%s: unreadable USE of %s/%s" % (where, name, pin))
                macro.pins[pin][1] = statement[1]
            elif keyword in PIN_STATEMENTS or keyword.startswith("ANTENNA"):
                pass
            else:
                raise InputError("%s: unreadable '%s' in PIN %s/%s" % (where, " ".join(words)[:60], name, pin))
        elif keyword not in GEOMETRY_STATEMENTS:
            raise InputError("%s: unreadable '%s' in %s of %s" % (where, " ".join(words)[:60], inside, name))
    else:
        raise InputError("%s: MACRO %s has no END" % (path, name))

    if macro.width is None:
        raise InputError("%s: MACRO %s has no SIZE" % (path, name))
    for pin_name, (direction, use) in macro.pins.items():
        if direction is None and use not in ("POWER", "GROUND"):
            raise InputError("%s: pin %s/%s has no DIRECTION" % (path, name, pin_name))
    macro.pins = {pin_name: tuple(value) for pin_name, value in macro.pins.items()}
    library.macros[name] = macro


# ============================================================================
# DEF
# ============================================================================

DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW",
                  "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}
DEF_SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS", "PINS",
                "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
                "SCANCHAINS", "GROUPS", "STYLES", "PROPERTYDEFINITIONS", "BEGINEXT"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
COMPONENT_KEYWORDS = {"SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "HALO", "ROUTEHALO",
                      "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT", "PROPERTY"}
PIN_KEYWORDS = {"NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                "USE", "PORT", "LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER", "PROPERTY"}
NET_KEYWORDS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PROPERTY", "SHIELDNET", "XTALK",
                "PATTERN", "ESTCAP", "FIXEDBUMP", "FREQUENCY", "ORIGINAL"}
WIRE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_USES = {"SIGNAL", "POWER", "GROUND", "CLOCK", "TIEOFF", "ANALOG", "SCAN", "RESET"}
INTEGER = re.compile(r"^-?\d+$")


class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.place = None
        self.orientation = "N"


class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.clock_nets = set()
        self.vias = set()


def statements(text, start, path, section):
    """Words of every statement in a section, with the line it starts on."""
    offset = 0
    for chunk in text.split(";"):
        words = chunk.split()
        if words:
            skipped = len(chunk) - len(chunk.lstrip())
            yield words, lambda at=offset + skipped: "%s:%d (%s)" % (
                path, start + text.count("\n", 0, at), section)
        offset += len(chunk) + 1


def point(words, index, where):
    if words[index:index + 1] != ["("] or words[index + 3:index + 4] != [")"] \
            or not INTEGER.match(words[index + 1]) or not INTEGER.match(words[index + 2]):
        raise InputError("%s: unreadable point in '%s'" % (where(), " ".join(words)[:80]))
    return int(words[index + 1]), int(words[index + 2])


def read_components(text, start, path, design):
    for words, where in statements(text, start, path, "COMPONENTS"):
        if words[0] != "-" or len(words) < 3:
            raise InputError("%s: unreadable '%s'" % (where(), " ".join(words)[:80]))
        component = Component(words[1], words[2])
        index = 3
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words) or words[index + 1] not in COMPONENT_KEYWORDS:
                raise InputError("%s: unreadable '%s' in %s" % (where(), " ".join(words[index:index + 3]), words[1]))
            keyword = words[index + 1]
            index += 2
            if keyword in ("PLACED", "FIXED", "COVER"):
                component.place = point(words, index, where)
                if index + 4 >= len(words) or words[index + 4] not in ORIENTATIONS:
                    raise InputError("%s: %s has no orientation" % (where(), words[1]))
                component.orientation = words[index + 4]
                index += 5
                if index < len(words) and words[index] != "+":
                    raise InputError("%s: unreadable '%s' after the place of %s" % (where(), words[index], words[1]))
            while index < len(words) and words[index] != "+":
                index += 1
        if component.name in design.components:
            raise InputError("%s: component %s given twice" % (where(), component.name))
        design.components[component.name] = component


def read_pins(text, start, path, design):
    for words, where in statements(text, start, path, "PINS"):
        if words[0] != "-" or len(words) < 2:
            raise InputError("%s: unreadable '%s'" % (where(), " ".join(words)[:80]))
        place = None
        direction = None
        index = 2
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words) or words[index + 1] not in PIN_KEYWORDS:
                raise InputError("%s: unreadable '%s' in pin %s" % (where(), " ".join(words[index:index + 3]), words[1]))
            keyword = words[index + 1]
            index += 2
            if keyword in ("PLACED", "FIXED", "COVER") and place is None:
                place = point(words, index, where)
            if keyword == "DIRECTION":
                if words[index:index + 1] == [] or words[index] not in DIRECTIONS:
                    raise InputError("%s: unreadable DIRECTION of pin %s" % (where(), words[1]))
                direction = words[index]
            while index < len(words) and words[index] != "+":
                index += 1
        design.pins[words[1]] = (place, direction)


def read_wire(words, index, where, layers, vias):
    """Checks one wire of a net from its layer name on and returns the
    index after it."""
    expect_layer = True
    while index < len(words) and words[index] != "+":
        word = words[index]
        if expect_layer:
            if word not in layers:
                raise InputError("%s: unknown layer '%s'" % (where(), word))
            expect_layer = False
            index += 1
        elif word == "NEW":
            expect_layer = True
            index += 1
        elif word == "(":
            end = index + 1
            while end < len(words) and words[end] != ")":
                end += 1
            values = words[index + 1:end]
            if end == len(words) or len(values) not in (2, 3) \
                    or not all(INTEGER.match(value) or value == "*" for value in values):
                raise InputError("%s: unreadable point '%s'" % (where(), " ".join(words[index:end + 1])))
            index = end + 1
        elif word == "RECT":
            if words[index + 1:index + 2] != ["("] or words[index + 6:index + 7] != [")"] \
                    or not all(INTEGER.match(value) for value in words[index + 2:index + 6]):
                raise InputError("%s: unreadable RECT" % where())
            index += 7
        elif word == "VIRTUAL":
            point(words, index + 1, where)
            index += 5
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        elif word in vias:
            index += 2 if index + 1 < len(words) and words[index + 1] in ORIENTATIONS else 1
        else:
            raise InputError("%s: unknown via or word '%s'" % (where(), word))
    if expect_layer:
        raise InputError("%s: wire without a layer" % where())
    return index


def read_nets(text, start, path, design, layers, vias):
    for words, where in statements(text, start, path, "NETS"):
        if words[0] != "-" or len(words) < 2:
            raise InputError("%s: unreadable '%s'" % (where(), " ".join(words)[:80]))
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            try:
                end = words.index(")", index)
            except ValueError:
                end = len(words)
            inner = words[index + 1:end]
            if end == len(words) or not (len(inner) == 2 or inner[2:] == ["+", "SYNTHESIZED"]):
                raise InputError("%s: unreadable connection '%s' of %s" % (where(), " ".join(words[index:end + 1]), name))
            connections.append((inner[0], inner[1]))
            index = end + 1

        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words):
                raise InputError("%s: unreadable '%s' in net %s" % (where(), " ".join(words[index:index + 3]), name))
            keyword = words[index + 1]
            index += 2
            if keyword in WIRE_KEYWORDS:
                index = read_wire(words, index, where, layers, vias)
            elif keyword in NET_KEYWORDS:
                if keyword == "USE":
                    if words[index:index + 1] == [] or words[index] not in NET_USES:
                        raise InputError("%s: unreadable USE of net %s" % (where(), name))
                    if words[index] == "CLOCK":
                        design.clock_nets.add(name)
                while index < len(words) and words[index] != "+":
                    index += 1
            else:
                raise InputError("%s: unknown keyword %s in net %s" % (where(), keyword, name))
        if name in design.nets:
            raise InputError("%s: net %s given twice" % (where(), name))
        design.nets[name] = connections


def read_vias(text, start, path, design):
    for words, where in statements(text, start, path, "VIAS"):
        if words[0] != "-" or len(words) < 2:
            raise InputError("%s: unreadable '%s'" % (where(), " ".join(words)[:80]))
        design.vias.add(words[1])


def read_def(path, library):
    with open(path) as handle:
        text = handle.read()
    design = Design()
    sections = {}
    position = 0
    line = 1
    while position < len(text):
        end = text.find("\n", position)
        end = len(text) if end < 0 else end
        words = text[position:end].split("#", 1)[0].split()
        where = "%s:%d" % (path, line)
        if not words:
            pass
        elif words[:2] == ["END", "DESIGN"]:
            break
        elif words[0] in DEF_SECTIONS:
            closing = "\nEND %s" % ("EXTENSION" if words[0] == "BEGINEXT" else words[0])
            finish = text.find(closing, end)
            if finish < 0:
                raise InputError("%s: %s has no END" % (where, words[0]))
            sections[words[0]] = (text[end + 1:finish + 1], line + 1, words)
            line += text.count("\n", position, finish + 1)
            end = text.find("\n", finish + 1)
            end = len(text) if end < 0 else end
        elif words[0] in DEF_STATEMENTS:
            if words[-1] != ";":
                raise InputError("%s: statement without ';'" % where)
            if words[0] == "DESIGN":
                design.name = words[1]
            if words[0] == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or not INTEGER.match(words[3]):
                    raise InputError("%s: unreadable UNITS" % where)
                design.units = int(words[3])
        else:
            raise InputError("%s: unreadable '%s'" % (where, " ".join(words)[:80]))
        position = end + 1
        line += 1

    if design.units is None:
        raise InputError("%s has no UNITS" % path)
    for needed in ("COMPONENTS", "NETS"):
        if needed not in sections:
            raise InputError("%s has no %s section" % (path, needed))

    if "VIAS" in sections:
        body, start, _ = sections["VIAS"]
        read_vias(body, start, path, design)
    counted = {}
    for section, reader in (("COMPONENTS", read_components), ("PINS", read_pins)):
        if section in sections:
            body, start, header = sections[section]
            reader(body, start, path, design)
            counted[section] = (header, len(design.components if section == "COMPONENTS" else design.pins))
    body, start, header = sections["NETS"]
    read_nets(body, start, path, design, library.layers, library.vias | design.vias)
    counted["NETS"] = (header, len(design.nets))

    for section, (header, found) in counted.items():
        if len(header) != 3 or not INTEGER.match(header[1]) or int(header[1]) != found:
            raise InputError("%s: %s declares '%s', %d read" % (path, section, " ".join(header[1:]), found))
    return design


# ============================================================================
# Geometry
# ============================================================================

def centre(component, library, units):
    macro = library.macros[component.master]
    width, height = macro.width, macro.height
    if component.orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component.place
    return x / units + width / 2, y / units + height / 2


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.lines = []
        self.failures = []

    def line(self, text=""):
        self.lines.append(text)

    def check(self, name, problems, summary):
        verdict = "FAIL" if problems else "PASS"
        self.line("%s %-22s %s" % (verdict, name, summary))
        for problem in problems[:20]:
            self.line("     %s" % problem)
        if len(problems) > 20:
            self.line("     and %d more" % (len(problems) - 20))
        if problems:
            self.failures.append(name)


def spare_report(design, library, kinds, used, max_distance, report):
    units = design.units
    missing = sorted({component.master for component in design.components.values()
                      if component.master not in library.macros})
    if missing:
        raise InputError("masters not in the LEFs: %s" % ", ".join(missing[:10]))

    # Pin to net map
    net_of = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                if pin not in design.pins:
                    raise InputError("net %s reaches pin %s, which PINS does not hold" % (net, pin))
            elif instance not in design.components:
                raise InputError("net %s reaches %s, which COMPONENTS does not hold" % (net, instance))
            elif pin not in library.macros[design.components[instance].master].pins:
                raise InputError("net %s reaches %s/%s, which %s does not have"
                                 % (net, instance, pin, design.components[instance].master))
            net_of.setdefault((instance, pin), []).append(net)

    # Spares by cluster
    clusters = {}
    naming = []
    for name, component in design.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match or match.group(2) not in kinds:
            naming.append("%s is not spare_cNN_KIND with a known kind" % name)
            continue
        clusters.setdefault(match.group(1), {})[match.group(2)] = component
    spares = {component.name: (cluster, kind)
              for cluster, members in clusters.items() for kind, component in members.items()}

    # Summary
    placed = [component for component in design.components.values()
              if component.place and library.macros[component.master].cell_class != "BLOCK"
              and not PHYSICAL.match(component.master)]
    with_spares = len(placed)
    without_spares = sum(1 for component in placed if not component.name.startswith("spare_"))
    report.line("design                  %s" % design.name)
    report.line("clusters                %d" % len(clusters))
    report.line("standard cells placed   %d with spares, %d without (fill, tap and macros not counted)"
                % (with_spares, without_spares))
    if without_spares:
        report.line("spare share             %.2f%% (%d spares over %d cells)"
                    % (100.0 * len(spares) / without_spares, len(spares), without_spares))
    report.line()
    report.line("%-8s %6s  %s" % ("kind", "cells", "masters"))
    for kind in kinds:
        members = [clusters[cluster][kind] for cluster in clusters if kind in clusters[cluster]]
        masters = sorted({component.master for component in members})
        report.line("%-8s %6d  %s" % (kind, len(members), " ".join(masters) or "-"))
    report.line()

    # Naming and completeness
    unknown = sorted(name for name in used if name not in spares)
    report.check("names", naming + ["%s is not a spare of this design" % name for name in unknown],
                 "%d spares in %d clusters" % (len(spares), len(clusters)))
    problems = []
    for cluster in sorted(clusters):
        absent = [kind for kind in kinds if kind not in clusters[cluster]]
        if absent:
            problems.append("spare_c%s lacks %s" % (cluster, " ".join(absent)))
    if not clusters:
        problems.append("no spare clusters")
    report.check("complete clusters", problems, "every cluster holds each of %d kinds once" % len(kinds))

    # Masters against kinds
    problems = []
    for name, (cluster, kind) in sorted(spares.items()):
        component = design.components[name]
        macro = library.macros[component.master]
        inputs = macro.signal_pins(("INPUT",))
        outputs = macro.signal_pins(("OUTPUT", "INOUT"))
        if kind in INPUT_COUNT and len(inputs) != INPUT_COUNT[kind]:
            problems.append("%s is %s with %d inputs" % (name, component.master, len(inputs)))
        if len(outputs) != 1:
            problems.append("%s is %s with %d outputs" % (name, component.master, len(outputs)))
        if not component.place:
            problems.append("%s is not placed" % name)
    report.check("masters", problems, "pin counts from the LEF fit each kind, all spares placed")

    # Tie nets
    problems = []
    for cluster in sorted(clusters):
        tie_net = "spare_c%s_low" % cluster
        tie = clusters[cluster].get("tie")
        if tie_net not in design.nets:
            problems.append("%s does not exist" % tie_net)
            continue
        for instance, pin in design.nets[tie_net]:
            if tie and instance == tie.name and pin in library.macros[tie.master].signal_pins(("OUTPUT",)):
                continue
            # A taken spare may keep inputs tied low, as an AO21 with B low
            # serves as an AND2.
            owner = spares.get(instance)
            if owner and owner[0] == cluster \
                    and pin in library.macros[design.components[instance].master].signal_pins(("INPUT",)):
                continue
            problems.append("%s reaches %s/%s" % (tie_net, instance if instance != "PIN" else "pin", pin))
        if tie and not any(instance == tie.name for instance, _ in design.nets[tie_net]):
            problems.append("%s is not driven by %s" % (tie_net, tie.name))
    report.check("tie nets", problems, "each spare_cNN_low holds its tie and its own spares' inputs")

    # Unused spares
    problems = []
    clocks = 0
    for name, (cluster, kind) in sorted(spares.items()):
        if name in used or kind == "tie":
            continue
        component = design.components[name]
        macro = library.macros[component.master]
        tie_net = "spare_c%s_low" % cluster
        for pin in macro.signal_pins(("INPUT",)):
            nets = net_of.get((name, pin), [])
            if nets != [tie_net]:
                problems.append("%s/%s on %s" % (name, pin, " ".join(nets) or "no net"))
            elif macro.pins[pin][1] == "CLOCK":
                clocks += 1
        for pin in macro.signal_pins(("OUTPUT", "INOUT")):
            if (name, pin) in net_of:
                problems.append("%s/%s drives %s" % (name, pin, " ".join(net_of[(name, pin)])))
    report.check("unused spares", problems,
                 "inputs on the tie net, outputs open, %d flop clocks tied" % clocks)

    # Scan chains and clock nets
    clock_nets = set(design.clock_nets)
    scan_nets = set()
    for net, connections in design.nets.items():
        for instance, pin in connections:
            component = design.components.get(instance)
            if component is None or instance in spares:
                continue
            macro = library.macros[component.master]
            if pin in SCAN_PINS and SCAN_FLOP.match(component.master):
                scan_nets.add(net)
            if (pin == "CLK" and REGISTER.match(component.master)) or macro.pins.get(pin, (None, None))[1] == "CLOCK":
                clock_nets.add(net)
    scan_problems = []
    clock_problems = []
    for name in sorted(spares):
        macro = library.macros[design.components[name].master]
        for pin in sorted(macro.pins):
            for net in net_of.get((name, pin), []):
                # A taken spare may read a flop whose output also feeds the
                # next flop's scan input, but must not drive into a chain.
                reads = name in used and macro.pins[pin][0] == "INPUT"
                if net in scan_nets and not reads:
                    scan_problems.append("%s/%s on %s, which reaches a scan input" % (name, pin, net))
                # A taken flop needs its clock, so only its own clock pin may sit on a clock net.
                if net in clock_nets and not (name in used and macro.pins[pin][1] == "CLOCK"):
                    clock_problems.append("%s/%s on clock net %s" % (name, pin, net))
    report.check("scan chains", scan_problems, "no spare net reaches an SI or SE pin of a scan flop")
    report.check("clock nets", clock_problems,
                 "no spare on a clock net or a net to a register clock (%d nets)" % len(clock_nets))

    # Used spares
    problems = []
    details = []
    for name in sorted(used):
        if name not in spares:
            continue
        cluster, kind = spares[name]
        component = design.components[name]
        macro = library.macros[component.master]
        if kind == "tie":
            problems.append("%s is a tie cell and holds its cluster" % name)
            continue
        tie_net = "spare_c%s_low" % cluster
        inputs = macro.signal_pins(("INPUT",))
        held = [pin for pin in inputs if tie_net in net_of.get((name, pin), [])]
        for pin in inputs:
            if not net_of.get((name, pin)):
                problems.append("%s/%s on no net" % (name, pin))
        if len(held) == len(inputs):
            problems.append("%s has every input on %s" % (name, tie_net))
        elif held:
            details.append("%s/%s held low on %s" % (name, ",".join(held), tie_net))
        origin = centre(component, library, design.units)
        for pin in macro.signal_pins(("OUTPUT", "INOUT")):
            nets = net_of.get((name, pin), [])
            if not nets:
                problems.append("%s/%s is open" % (name, pin))
            for net in nets:
                loads = [(instance, load_pin) for instance, load_pin in design.nets[net]
                         if (instance, load_pin) != (name, pin)]
                details.append("%s/%s drives %s, fanout %d" % (name, pin, net, len(loads)))
                for instance, load_pin in loads:
                    if instance == "PIN":
                        place, direction = design.pins[load_pin]
                        where = (place[0] / units, place[1] / units) if place else None
                        driver = direction == "INPUT"
                    else:
                        load = design.components[instance]
                        where = centre(load, library, units) if load.place else None
                        driver = library.macros[load.master].pins[load_pin][0] == "OUTPUT"
                    if driver:
                        problems.append("%s has a second driver, %s/%s" % (net, instance, load_pin))
                    distance = "%.1f um" % manhattan(origin, where) if where else "no place"
                    details.append("  %-40s %s" % ("%s/%s" % (instance, load_pin), distance))
    report.check("used spares", problems, "%d taken: inputs joined, outputs connected" % len(used))
    for detail in details:
        report.line("     %s" % detail)

    # Register distance
    centroids = {}
    for cluster, members in clusters.items():
        points = [centre(component, library, units) for component in members.values() if component.place]
        if points:
            centroids[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    registers = [component for name, component in design.components.items()
                 if REGISTER.match(component.master) and name not in spares]
    problems = []
    far = []
    distances = []
    for register in registers:
        if not register.place:
            problems.append("%s is not placed" % register.name)
            continue
        where = centre(register, library, units)
        if not centroids:
            continue
        cluster = min(centroids, key=lambda key: manhattan(where, centroids[key]))
        distance = manhattan(where, centroids[cluster])
        distances.append((distance, register.name, cluster))
        if distance > max_distance:
            far.append((distance, register.name, cluster))
    if not registers:
        problems.append("no registers found")
    if not centroids:
        problems.append("no placed cluster")
    problems += ["%s is %.1f um from spare_c%s" % (name, distance, cluster)
                 for distance, name, cluster in sorted(far, reverse=True)]
    report.check("register distance", problems,
                 "%d registers within %.1f um of a cluster centroid" % (len(registers), max_distance))
    if distances:
        distance, name, cluster = max(distances)
        report.line("     worst %s, %.1f um from spare_c%s" % (name, distance, cluster))
    if distances:
        report.line()
        report.line("%-14s %9s" % ("distance um", "registers"))
        counts = {}
        for distance, _, _ in distances:
            counts[int(distance // BIN_UM)] = counts.get(int(distance // BIN_UM), 0) + 1
        for index in range(max(counts) + 1):
            count = counts.get(index, 0)
            report.line("%5.0f to %-5.0f %9d" % (index * BIN_UM, (index + 1) * BIN_UM, count))


def main(argv):
    parser = argparse.ArgumentParser(prog="spare_cells.py",
                                     description="Spare cell clusters of a placed or routed DEF.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("lef_files", metavar="LEF", nargs="+", help="technology and cell LEFs")
    parser.add_argument("--max-distance", type=float, required=True, metavar="UM",
                        help="largest Manhattan distance from a register to a cluster centroid")
    parser.add_argument("--kinds", default=KINDS, help="spare kinds of a cluster (default %(default)s)")
    taken = parser.add_mutually_exclusive_group()
    taken.add_argument("--used", default="", metavar="NAME,...", help="spares taken by a functional change")
    taken.add_argument("--base", action="store_true", help="no spare may be taken")
    parser.add_argument("--report", metavar="FILE", help="also write the report to FILE")
    options = parser.parse_args(argv[1:])

    kinds = [kind for kind in options.kinds.split(",") if kind]
    used = set(name for name in options.used.split(",") if name)
    report = Report()
    report.line("spare_cells %s" % options.def_file)
    try:
        library = Library()
        for path in options.lef_files:
            read_lef(path, library)
        design = read_def(options.def_file, library)
        spare_report(design, library, kinds, used, options.max_distance, report)
        report.line()
        if report.failures:
            report.line("spare_cells: FAIL (%s)" % ", ".join(report.failures))
        else:
            report.line("spare_cells: PASS")
    except (InputError, OSError, UnicodeDecodeError) as error:
        report.failures.append("input")
        report.line("spare_cells: FAIL (unreadable input: %s)" % error)

    text = "\n".join(report.lines) + "\n"
    sys.stdout.write(text)
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(text)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
