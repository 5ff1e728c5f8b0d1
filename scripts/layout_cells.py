# ============================================================================
# layout_cells.py : placed cells of a DEF with kit cell areas
# ============================================================================

import os
import re

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = re.compile(r"^(sched_slice|fakeram\w*|fakeregfile\w*)$")
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")


class LayoutError(Exception):
    pass


def cell_areas():
    """Area in um2 of every standard cell of the kit, all three flavours."""
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    areas = {}
    for tag in FLAVOURS:
        path = os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % tag)
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    areas[macro] = float(words[1]) * float(words[3])
    if not areas:
        raise LayoutError("no cell sizes in %s" % lef_dir)
    return areas


def components(path):
    """(instance, master) of every component of a DEF."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise LayoutError("%s has no COMPONENTS section" % path)
    found = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise LayoutError("%s: unreadable component '%s'" % (path, statement.strip()[:60]))
        found.append((words[1].replace("\\", ""), words[2]))
    if len(found) != int(section.group(1)):
        raise LayoutError("%s: %d components read, %s declared" % (path, len(found), section.group(1)))
    return found


def logic_cells(path, areas):
    """(instance, master, flavour, area) of every standard cell that is not
    physical only, and the count of each macro master."""
    cells = []
    macros = {}
    for instance, master in components(path):
        if MACROS.match(master):
            macros[master] = macros.get(master, 0) + 1
            continue
        match = CELL_NAME.match(master)
        if not match or master not in areas:
            raise LayoutError("%s: %s is neither a kit cell nor a known macro" % (path, master))
        if PHYSICAL.match(master):
            continue
        cells.append((instance, master, FLAVOURS[match.group(1)], areas[master]))
    if not cells:
        raise LayoutError("%s holds no standard cells" % path)
    return cells, macros
