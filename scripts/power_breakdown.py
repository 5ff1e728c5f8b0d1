#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : workload power by unit, cell class and clock gate
# ============================================================================

import argparse
import collections
import re
import sys

MACRO_CLOCK_PINS = {
    "fakeregfile_32x46": ("rclk", "wclk"),
    "fakeram7_64x28": ("clk",),
    "fakeram_256x64": ("clk",),
    "sched_slice": ("clk",),
}
BLOCK = "sched_slice"
MACRO_ENABLE_PINS = {"rclk": "ren_in", "wclk": "wen_in", "clk": "ce_in"}
BIT_INDEX = re.compile(r"\[\d+\]")

# Hold buffers (HB) and the clock inverter pass a clock like any buffer.
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB[1-4])")
GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(SDFH|SDFL|DFF|ASYNC_DFF|DHL|DLL)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SPARE = re.compile(r"^spare_c[0-9]+_")
HOLD_MASTER = re.compile(r"^HB[1-4]")
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "Q", "QN", "SN", "CON", "GCLK", "H", "L"}

CLASSES = ("sram", "slice", "h-tree", "clock tree", "clock gate", "flop",
           "hold fix", "repeater", "combinational", "spare", "physical")
CLASS_LABELS = {"sram": "sram", "slice": "slice", "h-tree": "h-tree",
                "clock tree": "clk tree", "clock gate": "clk gate", "flop": "flop",
                "hold fix": "hold fix", "repeater": "repeater",
                "combinational": "comb", "spare": "spare", "physical": "physical"}
LAYOUT_UNIT = "(layout)"
SPARE_UNIT = "spare cells"
CLOCK_UNIT = "clock tree"
TOLERANCE_MW = 0.01

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ESCAPE = re.compile(r"\\(.)")


class BreakdownError(Exception):
    pass


def plain(name):
    return ESCAPE.sub(r"\1", name)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise BreakdownError("%s: %s" % (path, error.strerror))


# ============================================================================
# Inputs
# ============================================================================

def read_instances(path):
    lines = read_lines(path)
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        raise BreakdownError("%s: header is not '%s'" % (path, header.replace("\t", " ")))
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise BreakdownError("%s:%d: %d fields, 6 expected" % (path, number, len(fields)))
        try:
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            raise BreakdownError("%s:%d: unreadable power figure" % (path, number))
        internal, switching, leakage, total = watts
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise BreakdownError("%s:%d: parts do not add to the total" % (path, number))
        if fields[0] in rows:
            raise BreakdownError("%s:%d: %s listed twice" % (path, number, fields[0]))
        rows[fields[0]] = (fields[1], internal * 1e3, switching * 1e3, leakage * 1e3)
    if not rows:
        raise BreakdownError("%s lists no instance" % path)
    return rows


def read_activity(path):
    lines = read_lines(path)
    activity = {}
    number = 0
    for number, line in enumerate(lines, 1):
        if line.startswith("foreach "):
            break
        if not line.strip():
            continue
        match = ACTIVITY.match(line)
        if not match:
            raise BreakdownError("%s:%d: unreadable line '%s'" % (path, number, line[:60]))
        try:
            activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise BreakdownError("%s:%d: unreadable figures" % (path, number))
    else:
        raise BreakdownError("%s ends without its loader loop" % path)

    # The loader loop that closes the file is checked for balance only.
    depth = 0
    for line in lines[number - 1:]:
        depth += line.count("{") - line.count("}")
    if depth != 0:
        raise BreakdownError("%s: the loader loop after line %d is cut short" % (path, number))
    if not activity:
        raise BreakdownError("%s holds no activity" % path)
    return activity


def def_statements(lines, section, path):
    """Statements of one DEF section, each as a token list, and the declared count."""
    start = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == [section] and words[-1:] == [";"]:
            start = index
            break
    if start is None:
        raise BreakdownError("%s has no %s section" % (path, section))
    try:
        declared = int(lines[start].split()[1])
    except ValueError:
        raise BreakdownError("%s:%d: unreadable %s count" % (path, start + 1, section))

    statements = []
    current = None
    for index in range(start + 1, len(lines)):
        words = lines[index].split()
        if words[:2] == ["END", section]:
            if current is not None:
                raise BreakdownError("%s:%d: unterminated statement in %s" % (path, index + 1, section))
            break
        if not words:
            continue
        if current is None:
            if words[0] != "-":
                raise BreakdownError("%s:%d: unreadable %s line" % (path, index + 1, section))
            current = []
        current.extend(words)
        if words[-1] == ";":
            statements.append(current)
            current = None
    else:
        raise BreakdownError("%s: END %s missing" % (path, section))
    if len(statements) != declared:
        raise BreakdownError("%s: %d %s read, %d declared" % (path, len(statements), section, declared))
    return statements


def read_def(path):
    lines = read_lines(path)
    masters = {}
    for words in def_statements(lines, "COMPONENTS", path):
        if len(words) < 4 or words[2] in ("+", ";"):
            raise BreakdownError("%s: unreadable component '%s'" % (path, " ".join(words)[:60]))
        masters[plain(words[1])] = words[2]

    pins = collections.defaultdict(dict)
    nets = {}
    ports = {}
    for words in def_statements(lines, "NETS", path):
        name = plain(words[1])
        members = []
        position = 2
        while words[position] == "(":
            if ")" not in words[position:]:
                raise BreakdownError("%s: net %s has an unclosed connection" % (path, name))
            close = words.index(")", position)
            group = words[position + 1:close]
            if len(group) == 4 and group[2:] == ["+", "SYNTHESIZED"]:
                group = group[:2]
            if len(group) != 2:
                raise BreakdownError("%s: net %s has an unreadable connection" % (path, name))
            owner, pin = plain(group[0]), plain(group[1])
            if owner == "PIN":
                ports[pin] = name
            else:
                if owner not in masters:
                    raise BreakdownError("%s: net %s reaches %s, which is no component" % (path, name, owner))
                pins[owner][pin] = name
            members.append((owner, pin))
            position = close + 1
        if words[position] not in ("+", ";"):
            raise BreakdownError("%s: net %s: unexpected '%s'" % (path, name, words[position]))
        nets[name] = members
    return masters, pins, nets, ports


# ============================================================================
# Clock network
# ============================================================================

def trace_clock(port, masters, pins, nets, ports):
    if port not in ports:
        raise BreakdownError("the DEF has no port %s" % port)
    tree = {}
    gates = {}
    registers = {}
    macro_pins = {}
    unexpected = []
    pending = [(ports[port], ("PIN", port), None)]
    seen = set()
    while pending:
        net, driver, gate = pending.pop()
        if net in seen:
            raise BreakdownError("clock net %s is reached twice" % net)
        seen.add(net)
        for owner, pin in nets[net]:
            if (owner, pin) == driver:
                continue
            if owner == "PIN":
                unexpected.append("port %s" % pin)
                continue
            master = masters[owner]
            known = None
            if BUFFER.match(master):
                known, through, drive = ("A", "Y"), "A", "Y"
            elif GATE.match(master):
                known, through, drive = ("CLK", "GCLK", "ENA", "SE"), "CLK", "GCLK"
            if known:
                if pin not in known:
                    raise BreakdownError("clock net %s meets unknown pin %s of %s (%s)" % (net, pin, owner, master))
                if pin == drive:
                    raise BreakdownError("clock net %s has a second driver %s.%s" % (net, owner, pin))
                if pin != through:
                    unexpected.append("%s.%s (%s)" % (owner, pin, master))
                    continue
                if GATE.match(master):
                    gates[owner] = gate
                    below = owner
                else:
                    tree[owner] = gate
                    below = gate
                if drive in pins[owner]:
                    pending.append((pins[owner][drive], (owner, drive), below))
            elif REGISTER.match(master) and pin == "CLK":
                registers[owner] = gate
            elif pin in MACRO_CLOCK_PINS.get(master, ()):
                macro_pins["%s.%s" % (owner, pin)] = gate
            else:
                unexpected.append("%s.%s (%s)" % (owner, pin, master))
    return {"tree": tree, "gates": gates, "registers": registers,
            "macro_pins": macro_pins, "unexpected": unexpected}


# ============================================================================
# Classes and units
# ============================================================================

def hold_rule(masters, clock_cells):
    named = set(name for name in masters if name.startswith("hold") and "." not in name) - clock_cells
    if named:
        return ("instance names starting with hold (%d cells)" % len(named), named)
    by_master = [name for name, master in masters.items()
                 if HOLD_MASTER.match(master) and name not in clock_cells]
    return ("no name starts with hold, so HB1 to HB4 cells off the clock network (%d cells)" % len(by_master),
            set(by_master))


def classify(name, master, clock_cells, hold):
    if master == BLOCK:
        return "slice"
    if master in MACRO_CLOCK_PINS:
        return "sram"
    if not KIT_CELL.match(master):
        raise BreakdownError("%s is of %s, neither a kit cell nor a known macro" % (name, master))
    if SPARE.match(name):
        return "spare"
    if GATE.match(master):
        return "clock gate"
    if REGISTER.match(master):
        return "flop"
    if PHYSICAL.match(master):
        return "physical"
    if name in clock_cells:
        return "h-tree" if name.startswith("htree_") else "clock tree"
    if name in hold:
        return "hold fix"
    if BUFFER.match(master):
        return "repeater"
    return "combinational"


def module_path(name, master):
    parts = name.split(".")
    if master in MACRO_CLOCK_PINS and len(parts) == 1:
        return parts
    return parts[:-1]


class Attribution:
    """Owner of every cell, taken from its name or, for a cell placed outside
    any module, from the majority of the cells that its outputs drive."""

    def __init__(self, pins, nets, key):
        self.pins = pins
        self.nets = nets
        self.key = key
        self.memo = {}

    def owner(self, name):
        found = self.key(name)
        if found is not False:
            return found
        if name in self.memo:
            return self.memo[name]

        # A loop through flat cells leaves its members without a vote.
        self.memo[name] = None
        votes = collections.Counter()
        for pin, net in self.pins[name].items():
            if pin not in OUTPUT_PINS:
                continue
            for load, _ in self.nets[net]:
                if load in ("PIN", name):
                    continue
                vote = self.owner(load)
                if vote:
                    votes[vote] += 1
        best = min(votes.items(), key=lambda item: (-item[1], item[0]))[0] if votes else None
        self.memo[name] = best
        return best


# ============================================================================
# Report
# ============================================================================

def table(heading, rows, widths, aligns):
    lines = []
    cells = [heading] + rows
    for row in cells:
        text = []
        for value, width, align in zip(row, widths, aligns):
            text.append(("%-*s" if align == "<" else "%*s") % (width, value))
        lines.append("  ".join(text).rstrip())
        if row is heading:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def column_widths(heading, rows):
    return [max(len(str(row[index])) for row in [heading] + rows) for index in range(len(heading))]


def render(heading, rows, aligns):
    rows = [[str(value) for value in row] for row in rows]
    return table(heading, rows, column_widths(heading, rows), aligns)


def mw(value):
    return "%.3f" % value


def share(value, total):
    return "%.1f" % (100.0 * value / total) if total else "-"


def sums(items):
    total = [0, 0.0, 0.0, 0.0, 0.0]
    for item in items:
        total[0] += 1
        for index in range(4):
            total[index + 1] += item[index]
    return total


def power_rows(groups, total_mw, order=None):
    rows = []
    keys = order if order is not None else sorted(groups, key=lambda key: -sum(groups[key][1:]))
    for key in keys:
        count, internal, switching, leakage, estimate = groups[key]
        power = internal + switching + leakage + estimate
        rows.append([key, count, mw(internal), mw(switching), mw(leakage), mw(estimate), mw(power),
                     share(power, total_mw)])
    return rows


POWER_HEADING = ["count", "internal", "switching", "leakage", "macro", "total mW", "share %"]
POWER_ALIGN = ["<"] + [">"] * 7


def main(argv):
    parser = argparse.ArgumentParser(prog="power_breakdown.py")
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--macro-mw", action="append", default=[], metavar="NAME=MW")
    parser.add_argument("--expect-mw", type=float)
    parser.add_argument("--clock", action="append", metavar="PORT")
    parser.add_argument("--out")
    options = parser.parse_args(argv[1:])

    # Chains of flat cells are followed by recursion.
    sys.setrecursionlimit(20000)
    try:
        text = breakdown(options)
    except BreakdownError as error:
        print("FAIL power_breakdown: %s" % error, file=sys.stderr)
        return 1
    if options.out:
        try:
            with open(options.out, "w") as handle:
                handle.write(text)
        except OSError as error:
            print("FAIL power_breakdown: %s: %s" % (options.out, error.strerror), file=sys.stderr)
            return 1
    else:
        sys.stdout.write(text)
    return 0


def breakdown(options):
    estimates = {}
    for item in options.macro_mw:
        name, _, value = item.partition("=")
        try:
            estimates[name] = float(value)
        except ValueError:
            raise BreakdownError("--macro-mw %s is not NAME=MW" % item)
    clocks = options.clock or ["clk"]

    rows = read_instances(options.instances)
    activity = read_activity(options.activity)
    masters, pins, nets, ports = read_def(options.layout)

    # Table against layout
    for name, (master, *_) in rows.items():
        if name not in masters:
            if PHYSICAL.match(master):
                continue
            raise BreakdownError("%s of the power table is not in %s" % (name, options.layout))
        if masters[name] != master:
            raise BreakdownError("%s is %s in the power table and %s in the DEF" % (name, master, masters[name]))
    missing = [name for name, master in masters.items() if name not in rows and not PHYSICAL.match(master)]
    if missing:
        raise BreakdownError("%d cells of the DEF have no power row (%s)" % (len(missing), missing[0]))

    # Macro estimates
    present = collections.Counter(rows[name][0] for name in rows if rows[name][0] in MACRO_CLOCK_PINS)
    for master in present:
        if master not in estimates:
            raise BreakdownError("no --macro-mw for the %d instances of %s" % (present[master], master))
    for master in estimates:
        if master not in present:
            raise BreakdownError("--macro-mw names %s, which this level does not contain" % master)

    # Clock networks
    networks = {}
    for clock in clocks:
        networks[clock] = trace_clock(clock, masters, pins, nets, ports)
    clock_cells = set()
    gate_cells = {}
    for clock, network in networks.items():
        for name in list(network["tree"]) + list(network["gates"]):
            if name in clock_cells or name in gate_cells:
                raise BreakdownError("%s is on more than one traced clock" % name)
        clock_cells.update(network["tree"])
        gate_cells.update({name: clock for name in network["gates"]})

    # Classes
    rule, hold = hold_rule(masters, clock_cells)
    cells = {}
    for name, (master, internal, switching, leakage) in rows.items():
        kind = classify(name, master, clock_cells, hold)
        estimate = estimates.get(master, 0.0)
        cells[name] = (master, kind, internal, switching, leakage, estimate)
    renamed_hold = sum(1 for name, master in masters.items()
                       if HOLD_MASTER.match(master) and name not in hold and name not in clock_cells)

    # Units
    def unit_key(name):
        if name in clock_cells and "." not in name:
            return CLOCK_UNIT
        if SPARE.match(name):
            return SPARE_UNIT
        path = module_path(name, masters[name])
        return path[0] if path else False

    units = Attribution(pins, nets, unit_key)
    unit_of = {}
    for name in cells:
        if name not in masters:
            unit_of[name] = LAYOUT_UNIT
        else:
            unit_of[name] = units.owner(name) or LAYOUT_UNIT

    # Totals
    internal = sum(cell[2] for cell in cells.values())
    switching = sum(cell[3] for cell in cells.values())
    leakage = sum(cell[4] for cell in cells.values())
    added = sum(cell[5] for cell in cells.values())
    liberty = internal + switching + leakage
    total_mw = liberty + added
    if options.expect_mw is not None and abs(total_mw - options.expect_mw) > TOLERANCE_MW:
        raise BreakdownError("the instances add to %.4f mW, the report gives %.4f mW (tolerance %.2f mW)"
                             % (total_mw, options.expect_mw, TOLERANCE_MW))

    out = []
    out.append("Power breakdown of %s, written by scripts/power_breakdown.py"
               % options.layout.rsplit("/", 1)[-1].rsplit(".", 1)[0])
    out.append("")
    out.append("Instances  %s" % options.instances)
    out.append("Activity   %s" % options.activity)
    out.append("Layout     %s" % options.layout)
    out.append("")

    # 1 Totals
    out.append("1 Totals")
    out.append("")
    out.append("The power check's total is the Liberty power of every instance plus a fixed estimate per macro.")
    out.append("")
    total_rows = [["internal", mw(internal), share(internal, total_mw)],
                  ["switching", mw(switching), share(switching, total_mw)],
                  ["leakage", mw(leakage), share(leakage, total_mw)],
                  ["Liberty total", mw(liberty), share(liberty, total_mw)]]
    for master in sorted(present):
        count = present[master]
        total_rows.append(["%s %d x %g mW" % (master, count, estimates[master]),
                           mw(count * estimates[master]), share(count * estimates[master], total_mw)])
    total_rows.append(["macro estimates", mw(added), share(added, total_mw)])
    total_rows.append(["power_mw", mw(total_mw), "100.0"])
    out += render(["figure", "mW", "share %"], total_rows, ["<", ">", ">"])
    out.append("")
    if options.expect_mw is not None:
        out.append("The sum matches the report's power_mw of %.3f mW (difference %.4f mW, tolerance %.2f mW)."
                   % (options.expect_mw, total_mw - options.expect_mw, TOLERANCE_MW))
    else:
        out.append("The sum was not checked against a report.")
    out.append("")

    # 2 Classes
    out.append("2 Cell classes")
    out.append("")
    out.append("Each instance is counted in exactly one class, with the macro estimates in the sram and slice rows.")
    out.append("")
    groups = {}
    for kind in CLASSES:
        members = [cell[2:] for cell in cells.values() if cell[1] == kind]
        if members:
            groups[kind] = sums(members)
    class_rows = power_rows(groups, total_mw, [kind for kind in CLASSES if kind in groups])
    class_rows += power_rows({"all": sums(cell[2:] for cell in cells.values())}, total_mw)
    out += render(["class"] + POWER_HEADING, class_rows, POWER_ALIGN)
    out.append("")
    out.append("Hold fix rule: %s." % rule)
    if renamed_hold:
        out.append("HB1 to HB4 cells under other names (%d) are counted as repeaters." % renamed_hold)
    out.append("Clock tree and h-tree cells are the buffers and inverters traced from %s." % ", ".join(clocks))
    out.append("")

    # 3 Units
    out.append("3 Units")
    out.append("")
    out.append("A unit is the first level of the instance name, and a cell placed outside any module "
               "takes the unit that most of its loads belong to.")
    out.append("")
    unit_groups = collections.defaultdict(list)
    for name, cell in cells.items():
        unit_groups[unit_of[name]].append(cell[2:])
    unit_sums = {unit: sums(items) for unit, items in unit_groups.items()}
    unit_order = sorted(unit_sums, key=lambda unit: -sum(unit_sums[unit][1:]))
    out += render(["unit"] + POWER_HEADING, power_rows(unit_sums, total_mw, unit_order), POWER_ALIGN)
    out.append("")
    flat = collections.Counter(unit_of[name] for name in cells if "." not in name
                               and cells[name][1] not in ("physical", "sram", "slice"))
    out.append("Cells outside any module: %d, of which %d found no load in a module and stand as %s."
               % (sum(flat.values()), flat.get(LAYOUT_UNIT, 0), LAYOUT_UNIT))
    out.append("")

    out.append("The matrix gives the total in mW of each class within each unit.")
    out.append("")
    kinds = [kind for kind in CLASSES if kind in groups]
    matrix = collections.defaultdict(float)
    for name, cell in cells.items():
        matrix[(unit_of[name], cell[1])] += sum(cell[2:])
    matrix_rows = []
    for unit in unit_order:
        matrix_rows.append([unit] + [mw(matrix[(unit, kind)]) if (unit, kind) in matrix else "-"
                                     for kind in kinds] + [mw(sum(unit_sums[unit][1:]))])
    out += render(["unit"] + [CLASS_LABELS[kind] for kind in kinds] + ["total"], matrix_rows,
                  ["<"] + [">"] * (len(kinds) + 1))
    out.append("")

    # Second level of the largest unit with modules below it
    nested = [unit for unit in unit_order
              if any(len(module_path(name, masters[name])) > 1
                     for name in cells if name in masters and unit_of[name] == unit)]
    if nested:
        largest = nested[0]
        own = "%s (own cells)" % largest

        def second_key(name):
            if name in clock_cells and "." not in name:
                return None
            path = module_path(name, masters[name])
            if not path:
                return False
            if path[0] != largest:
                return None
            return ".".join(path[:2]) if len(path) > 1 else own

        second = Attribution(pins, nets, second_key)
        split = collections.defaultdict(list)
        for name, cell in cells.items():
            if unit_of[name] == largest:
                split[second.owner(name) or own].append(cell[2:])
        split_sums = {key: sums(items) for key, items in split.items()}
        out.append("The largest unit with modules below it, %s, splits by its second name level as follows."
                   % largest)
        out.append("")
        out += render(["block"] + POWER_HEADING, power_rows(split_sums, total_mw), POWER_ALIGN)
        out.append("")

    # 4 Clock gating
    out.append("4 Clock gating")
    out.append("")
    out.append("Every register and macro clock pin on a traced clock is counted once, behind its innermost gate or as ungated.")
    out.append("")
    gating_rows = []
    all_registers = set()
    for clock in clocks:
        network = networks[clock]
        registers = network["registers"]
        all_registers.update(registers)
        gated = sum(1 for gate in registers.values() if gate)
        macro_gated = sum(1 for gate in network["macro_pins"].values() if gate)
        gating_rows.append([clock, len(registers), gated, len(registers) - gated, share(gated, len(registers)),
                            len(network["macro_pins"]), macro_gated, len(network["macro_pins"]) - macro_gated,
                            len(network["gates"]), len(network["tree"])])
    if len(clocks) > 1:
        gating_rows.append(["all"] + [sum(row[index] for row in gating_rows) for index in (1, 2, 3)]
                           + [share(sum(row[2] for row in gating_rows), sum(row[1] for row in gating_rows))]
                           + [sum(row[index] for row in gating_rows) for index in (5, 6, 7, 8, 9)])
    out += render(["clock", "registers", "gated", "ungated", "gated %", "macro pins", "gated", "ungated",
                   "gates", "tree cells"], gating_rows, ["<"] + [">"] * 9)
    out.append("")
    untraced = [name for name, cell in cells.items() if cell[1] == "flop" and name not in all_registers]
    out.append("Registers on no traced clock: %d%s." % (len(untraced),
               " (%s)" % ", ".join(sorted(untraced)[:5]) if untraced else ""))
    for clock in clocks:
        unexpected = networks[clock]["unexpected"]
        if unexpected:
            out.append("Unexpected sinks on %s: %s." % (clock, ", ".join(sorted(unexpected))))
        else:
            out.append("Unexpected sinks on %s: none." % clock)
    out.append("")

    out.append("The gate table gives each gate's enable duty and output toggle rate from the workload's activity, "
               "what it clocks and the power of the gate and of the tree that it drives.")
    out.append("")
    gate_rows = []
    for clock in clocks:
        network = networks[clock]
        behind = collections.Counter(network["registers"].values())
        macro_behind = collections.Counter(network["macro_pins"].values())
        tree_power = collections.defaultdict(float)
        for name, gate in network["tree"].items():
            tree_power[gate] += sum(cells[name][2:])
        for gate in sorted(network["gates"]):
            enable = activity.get(gate + ".ENA")
            output = activity.get(gate + ".GCLK")
            gate_rows.append([gate, clock, "%.3f" % enable[1] if enable else "n/a",
                              "%.1f" % (output[0] / 1e6) if output else "n/a",
                              behind[gate], macro_behind[gate], mw(sum(cells[gate][2:])), mw(tree_power[gate])])
        gate_rows.append(["(ungated, from %s)" % clock, clock, "-",
                          "%.1f" % (activity[clock][0] / 1e6) if clock in activity else "n/a",
                          behind[None], macro_behind[None], "-", mw(tree_power[None])])
    out += render(["gate", "clock", "ENA duty", "GCLK Mtoggle/s", "registers", "macro pins", "gate mW", "tree mW"],
                  gate_rows, ["<", "<"] + [">"] * 6)
    out.append("")
    nested_gates = [gate for gate, clock in gate_cells.items() if networks[clock]["gates"][gate]]
    if nested_gates:
        out.append("Gates behind another gate: %s." % ", ".join(sorted(nested_gates)))
        out.append("")

    # 5 Macro clock pins
    out.append("5 Macro clock pins")
    out.append("")
    out.append("Each macro clock pin is listed with the gate that drives it, its clock toggle rate, the duty of "
               "the enable that the macro samples on that edge and the macro's Liberty power.")
    out.append("")
    pin_rows = []
    for clock in clocks:
        for key, gate in sorted(networks[clock]["macro_pins"].items()):
            name, pin = key.rsplit(".", 1)
            master = cells[name][0]
            toggles = activity.get("%s.%s" % (name, pin))
            enable_pin = MACRO_ENABLE_PINS.get(pin) if master != BLOCK else None
            enable = activity.get("%s.%s" % (name, enable_pin)) if enable_pin else None
            pin_rows.append([name, pin, gate or "ungated", "%.1f" % (toggles[0] / 1e6) if toggles else "n/a",
                             enable_pin or "-", "%.3f" % enable[1] if enable else "n/a",
                             mw(sum(cells[name][2:5]))])
    out += render(["macro", "pin", "gate", "Mtoggle/s", "enable", "duty", "Liberty mW"], pin_rows,
                  ["<", "<", "<", ">", "<", ">", ">"])
    out.append("")

    # 6 Register groups
    out.append("6 Register groups")
    out.append("")
    out.append("Registers are grouped by name without bit indices. The output rate is the mean number of output "
               "changes per clock cycle, so a group near zero holds its value while it is clocked.")
    out.append("")
    register_groups = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    gate_of = {}
    for clock in clocks:
        gate_of.update(networks[clock]["registers"])
    cycle_rates = {clock: activity[clock][0] / 2 for clock in clocks if clock in activity}
    for name, cell in cells.items():
        if cell[1] != "flop":
            continue
        output = activity.get(name + ".QN") or activity.get(name + ".Q")
        clock = next((clock for clock in clocks if name in networks[clock]["registers"]), None)
        if output is None or clock not in cycle_rates:
            raise BreakdownError("no output or clock activity for register %s" % name)
        group = register_groups[BIT_INDEX.sub("[]", name.split("$")[0])]
        group[0] += 1
        group[1] += 1 if gate_of.get(name) else 0
        group[2] += output[0] / cycle_rates[clock]
        group[3] += sum(cell[2:])
    ranked_groups = sorted(register_groups.items(), key=lambda item: -item[1][3])
    group_rows = [[group, count, gated, "%.3f" % (rate / count), mw(power)]
                  for group, (count, gated, rate, power) in ranked_groups[:20]]
    out += render(["group", "registers", "gated", "output rate", "mW"], group_rows, ["<", ">", ">", ">", ">"])
    out.append("")
    quiet = [item for item in register_groups.values() if item[2] / item[0] < 0.02]
    out.append("Groups whose output changes in fewer than 2%% of cycles: %d registers, %d of them gated, "
               "drawing %.3f mW of the registers' %.3f mW."
               % (sum(item[0] for item in quiet), sum(item[1] for item in quiet),
                  sum(item[3] for item in quiet), sum(item[3] for item in register_groups.values())))
    out.append("")

    # 7 Largest instances
    out.append("7 Largest instances")
    out.append("")
    out.append("The twenty instances that draw the most, macro estimates included, are listed below.")
    out.append("")
    largest_rows = []
    ranked = sorted(cells, key=lambda name: (-sum(cells[name][2:]), name))[:20]
    for name in ranked:
        master, kind, *powers = cells[name]
        largest_rows.append([name, master, kind, unit_of[name], mw(sum(powers[:3])), mw(powers[3]),
                             mw(sum(powers)), share(sum(powers), total_mw)])
    out += render(["instance", "cell", "class", "unit", "Liberty", "macro", "total mW", "share %"],
                  largest_rows, ["<"] * 4 + [">"] * 4)
    out.append("")
    return "\n".join(out)


if __name__ == "__main__":
    sys.exit(main(sys.argv))
