#!/usr/bin/env python3
# ============================================================================
# ungate.py : clock gates to flop enables for the proof
# ============================================================================

"""Rewrite every clock_gate instance of the given files in place.

The property checker steps one global clock, so a flop on a gated clock is
turned into a flop on the gate's own clock with the gate's enable. The
instance is removed and each block on its gated clock reads

    always_ff @(posedge CLK) if ((ENABLE) || (TEST_ENABLE)) ...

which samples the enable at the same edge as the latch of the cell would.
"""

import re
import sys

INSTANCE = re.compile(r"\bclock_gate\s+(\w+)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\s*\(")


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced parentheses")


def connections(body):
    pins = {}
    position = 0
    while True:
        match = CONNECTION.search(body, position)
        if not match:
            return pins
        end = closing(body, match.end() - 1)
        pins[match.group(1)] = " ".join(body[match.end():end].split())
        position = end + 1


def ungate(text):
    count = 0
    while True:
        match = INSTANCE.search(text)
        if not match:
            return text, count
        end = closing(text, match.end() - 1)
        stop = text.index(";", end) + 1
        pins = connections(text[match.end():end])
        text = text[:match.start()] + text[stop:]

        gated = pins["gated_clk"]
        enable = f"({pins['enable']}) || ({pins['test_enable']})"
        edge = re.compile(r"@\(\s*posedge\s+" + re.escape(gated) + r"\s*\)")
        if not edge.search(text):
            raise ValueError(f"no block on {gated}")
        text = edge.sub(lambda _: f"@(posedge {pins['clk']}) if ({enable})", text)
        count += 1


def main():
    for path in sys.argv[1:]:
        with open(path) as source:
            text = source.read()
        text, count = ungate(text)
        if count:
            with open(path, "w") as target:
                target.write(text)
            print(f"{path}: {count} clock gates")


if __name__ == "__main__":
    main()
