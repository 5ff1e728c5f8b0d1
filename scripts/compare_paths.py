#!/usr/bin/env python3
# ============================================================================
# compare_paths.py : stage by stage difference of two path reports
# ============================================================================

import re
import sys

PIN = re.compile(r"^\s*(?P<numbers>[-\d.\s]*?)\s*(?P<edge>[\^v]) (?P<pin>\S+) \((?P<cell>[^)]*)\)\s*$")
NET = re.compile(r"^\s+(?P<net>\S+) \(net\)\s*$")
ADJUST = re.compile(r"^\s+(?P<delay>-?[\d.]+)\s+(?P<time>-?[\d.]+)\s+(?P<label>[a-z][a-z ]+)$")


def stages(path, marker):
    """Pins of the first report after marker, as launch and capture lists."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = next(index for index, line in enumerate(lines) if line.startswith(marker))
    part = "launch"
    found = {"launch": [], "capture": []}
    extras = {}
    net = ""
    for line in lines[start + 1:]:
        if "data arrival time" in line:
            part = "capture"
            continue
        if "slack (" in line:
            extras["slack"] = float(line.split()[0])
            break
        match = NET.match(line)
        if match:
            net = match.group("net")
            continue
        match = PIN.match(line)
        if match:
            numbers = [float(value) for value in match.group("numbers").split()]
            cap = numbers[0] if len(numbers) == 4 else None
            slew, delay, time = numbers[-3:] if len(numbers) >= 3 else (None, *numbers[-2:])
            found[part].append({"pin": match.group("pin"), "cell": match.group("cell"), "edge": match.group("edge"),
                                "cap": cap, "slew": slew, "delay": delay, "time": time, "net": net})
            continue
        match = ADJUST.match(line)
        if match and part == "capture":
            extras[match.group("label").strip()] = float(match.group("delay"))
    return found, extras


def cell_text(stage):
    if stage is None:
        return "-"
    cap = "" if stage["cap"] is None else f"{stage['cap']:6.2f}"
    return f"{cap:>6} {stage['slew']:6.2f} {stage['delay']:6.2f}"


def main():
    old_path, new_path = sys.argv[1:3]
    marker = sys.argv[3] if len(sys.argv) > 3 else "==== traced path, launch"
    threshold = 0.01
    old, old_extras = stages(old_path, marker)
    new, new_extras = stages(new_path, marker)
    print(f"old {old_path}\nnew {new_path}")
    print(f"{'part':<8} {'pin':<72} {'cap   slew  delay (old)':>22}   {'cap   slew  delay (new)':>22}  {'d delay':>7}")
    for part in ("launch", "capture"):
        before = {stage["pin"]: stage for stage in old[part]}
        after = {stage["pin"]: stage for stage in new[part]}
        order = [stage["pin"] for stage in old[part]]
        order += [stage["pin"] for stage in new[part] if stage["pin"] not in before]
        total = 0.0
        for pin in order:
            first, second = before.get(pin), after.get(pin)
            if first and second:
                change = second["delay"] - first["delay"]
                moved = any(first[key] is not None and abs(second[key] - first[key]) >= threshold
                            for key in ("cap", "slew", "delay"))
                if not moved:
                    continue
            else:
                change = (second["delay"] if second else 0.0) - (first["delay"] if first else 0.0)
            total += change
            print(f"{part:<8} {pin[-72:]:<72} {cell_text(first):>22}   {cell_text(second):>22}  {change:+7.2f}")
        last_old = old[part][-1]["time"] if old[part] else 0.0
        last_new = new[part][-1]["time"] if new[part] else 0.0
        print(f"{part:<8} {'arrival at the last pin':<72} {last_old:>22.2f}   {last_new:>22.2f}  {last_new - last_old:+7.2f}")
    for label in sorted(set(old_extras) | set(new_extras)):
        first, second = old_extras.get(label), new_extras.get(label)
        print(f"{'':<8} {label:<72} {first if first is not None else '-':>22}   "
              f"{second if second is not None else '-':>22}  "
              f"{(second - first) if first is not None and second is not None else 0:+7.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
