#!/usr/bin/env python3
# ============================================================================
# ir_sum.py : static drop of slice and top added per rail
# ============================================================================
"""usage: ir_sum.py SLICE_REPORT TOP_REPORT [SLICE_DEF TOP_DEF]"""

import hashlib
import json
import re
import sys

LIMIT_PCT = 3.0
DROP = re.compile(r"^([0-9.]+(?:e[-+]?\d+)?) %")


class ReportError(Exception):
    pass


def drops(path, layout=None):
    """Drop in percent of the supply for each net of one level's sign-off run,
    which must have read the given DEF as it is now."""
    try:
        with open(path) as handle:
            report = json.load(handle)
        digest = hashlib.sha256(open(layout, "rb").read()).hexdigest() if layout else None
    except (OSError, ValueError) as error:
        raise ReportError("%s: %s" % (path, error))
    # A run from the project's root names a copy's layout by its longer path.
    inputs = report.get("inputs", {})
    named = [name for name in inputs if name == layout or (layout and name.endswith("/" + layout))]
    if layout and not any(inputs[name] == digest for name in named):
        raise ReportError("%s was not run on %s as it stands" % (path, layout))
    check = report.get("checks", {}).get("ir")
    if not check:
        raise ReportError("%s has no ir check (verdict %s)" % (path, report.get("verdict")))
    found = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise ReportError("%s: %s reads '%s'" % (path, item["name"], item.get("text")))
        found[item["name"][len("drop/"):]] = float(match.group(1))
    if not found:
        raise ReportError("%s: the ir check (%s) gives no drop figure" % (path, check.get("status")))
    return report.get("name", path), found


def main(argv):
    if len(argv) not in (3, 5):
        print(__doc__)
        return 2
    layouts = argv[3:5] if len(argv) == 5 else [None, None]
    try:
        slice_name, slice_drops = drops(argv[1], layouts[0])
        top_name, top_drops = drops(argv[2], layouts[1])
    except ReportError as error:
        print("FAIL ir_sum: %s" % error)
        return 1

    if slice_drops.keys() != top_drops.keys():
        print("FAIL ir_sum: the slice reports %s and the top %s"
              % (", ".join(sorted(slice_drops)), ", ".join(sorted(top_drops))))
        return 1

    failed = False
    for net in sorted(slice_drops):
        total = slice_drops[net] + top_drops[net]
        verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
        failed |= verdict == "FAIL"
        print("%s ir_sum %-4s %.2f%% (limit %.0f%%), %s %.2f%% + %s %.2f%%"
              % (verdict, net, total, LIMIT_PCT, slice_name, slice_drops[net], top_name, top_drops[net]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
