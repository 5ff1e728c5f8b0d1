#!/usr/bin/env python3
# ============================================================================
# net_compare.py : signal nets routed differently in two DEF files
# ============================================================================

import argparse
import collections
import re
import sys

def read_nets(path):
    """Each signal net's routing statements, in file order, by net name."""
    nets = {}
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"net compare: {path} has no NETS section")
    for statement in text[start:end].split(";")[1:]:
        statement = " ".join(statement.split())
        match = re.match(r"- (\S+)", statement)
        if not match:
            continue
        routed = statement.find("+ ROUTED")
        nets[match.group(1)] = statement[routed:] if routed >= 0 else ""
    return nets


def segments(routing):
    """Segments and vias of one net's routing, keyed by layer."""
    by_layer = collections.defaultdict(list)
    for segment in routing.replace("+ ROUTED", "NEW").split("NEW")[1:]:
        words = segment.split()
        if not words:
            continue
        by_layer[words[0]].append(segment.strip())
        for via in re.findall(r"\bVIA(\d)\d\b", segment):
            by_layer["V%s" % via].append(segment.strip())
    return {layer: sorted(shapes) for layer, shapes in by_layer.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()

    before = read_nets(arguments.before)
    after = read_nets(arguments.after)
    changed = sorted(name for name in before.keys() & after.keys() if before[name] != after[name])
    added = sorted(after.keys() - before.keys())
    removed = sorted(before.keys() - after.keys())
    by_layer = collections.Counter()
    for name in changed:
        old, new = segments(before[name]), segments(after[name])
        for layer in old.keys() | new.keys():
            if old.get(layer) != new.get(layer):
                by_layer[layer] += 1

    print(f"nets: {len(before)} before, {len(after)} after")
    print(f"nets routed differently: {len(changed)}, added {len(added)}, removed {len(removed)}")
    print("rerouted nets by changed layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items())))
    for name in changed[:40]:
        print(f"  {name}")
    if len(changed) > 40:
        print(f"  and {len(changed) - 40} more")
    return 0


if __name__ == "__main__":
    sys.exit(main())
