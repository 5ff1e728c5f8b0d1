#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : SLVT share of cells per level and block
# ============================================================================
"""usage: slvt_share.py SLICE_DEF TOP_DEF [STAGE]"""

import sys

from layout_cells import LayoutError, cell_areas, logic_cells

LIMIT_PCT = 25.0


def main(argv):
    if len(argv) not in (3, 4):
        print(__doc__)
        return 2
    stage = argv[3] if len(argv) == 4 else "final"
    try:
        areas = cell_areas()
        slice_cells, _ = logic_cells(argv[1], areas)
        top_cells, top_macros = logic_cells(argv[2], areas)
    except (LayoutError, OSError) as error:
        print("FAIL slvt_share: %s" % error)
        return 1

    # The top DEF tells how many slice copies the block holds.
    copies = top_macros.get("sched_slice", 0)
    if copies != 4:
        print("FAIL slvt_share: the top holds %d slice copies, 4 are planned" % copies)
        return 1

    def count(cells):
        return sum(1 for cell in cells if cell[2] == "SLVT"), len(cells)

    slice_slvt, slice_all = count(slice_cells)
    top_slvt, top_all = count(top_cells)
    rows = [("sched_slice", slice_slvt, slice_all),
            ("egress_sched", top_slvt, top_all),
            ("block", copies * slice_slvt + top_slvt, copies * slice_all + top_all)]

    failed = False
    for name, slvt, total in rows:
        share = 100.0 * slvt / total
        verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
        failed |= verdict == "FAIL"
        print("%s slvt_share %-12s %5.1f%% of cells (limit %.0f%%), %d of %d, %s"
              % (verdict, name, share, LIMIT_PCT, slvt, total, stage))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
