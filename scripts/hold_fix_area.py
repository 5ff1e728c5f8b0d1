#!/usr/bin/env python3
# ============================================================================
# hold_fix_area.py : hold repair cells as a share of cell area
# ============================================================================
"""usage: hold_fix_area.py LEVEL DEF [STAGE]"""

import re
import sys

from layout_cells import LayoutError, cell_areas, logic_cells

LIMIT_PCT = 10.0

# The router's hold repair names every cell that it adds hold<N>.
HOLD_CELL = re.compile(r"^hold\d+$")


def main(argv):
    if len(argv) not in (3, 4):
        print(__doc__)
        return 2
    level, path = argv[1], argv[2]
    stage = argv[3] if len(argv) == 4 else "final"
    try:
        cells, _ = logic_cells(path, cell_areas())
    except (LayoutError, OSError) as error:
        print("FAIL hold_fix %s: %s" % (level, error))
        return 1

    total = sum(area for _, _, _, area in cells)
    hold = [(master, area) for instance, master, _, area in cells if HOLD_CELL.match(instance)]
    hold_area = sum(area for _, area in hold)
    share = 100.0 * hold_area / total

    masters = {}
    for master, _ in hold:
        masters[master] = masters.get(master, 0) + 1
    for master in sorted(masters, key=masters.get, reverse=True):
        print("  %-24s %6d" % (master, masters[master]))

    if stage.endswith("place"):
        print("note: a placed database, before the clock tree and hold repair")
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print("%s hold_fix %s: %.2f%% of standard-cell area (limit %.0f%%), %d cells, %.1f of %.1f um2, %s %s"
          % (verdict, level, share, LIMIT_PCT, len(hold), hold_area, total, stage, path))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
