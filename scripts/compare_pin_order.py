#!/usr/bin/env python3
"""Pin edge and order check"""

import re
import sys


def read_pins(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not die or not section:
        sys.exit(f"pin_order: FAIL no die area or pin section in {path}")
    left, bottom, right, top = (int(value) for value in die.groups())
    edges = {"west": [], "east": [], "south": [], "north": []}
    for block in re.split(r"\n\s*- ", section.group(1))[1:]:
        name = block.split()[0]
        if "+ SPECIAL" in block:
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if not placed:
            sys.exit(f"pin_order: FAIL pin {name} in {path} is not placed")
        x, y = int(placed.group(1)), int(placed.group(2))
        gaps = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
        edge = min(gaps, key=gaps.get)
        along = y if edge in ("west", "east") else x
        edges[edge].append((along, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_pin_order.py REFERENCE_DEF DEF")
    reference, layout = (read_pins(path) for path in sys.argv[1:])
    failures = 0
    for edge in reference:
        same = reference[edge] == layout[edge]
        print(f"pin_order: {'pass' if same else 'FAIL'} {edge}: {len(layout[edge])} pins, "
              f"{len(reference[edge])} in the reference", flush=True)
        if not same:
            failures += 1
            moved = [f"{a} for {b}" for a, b in zip(layout[edge], reference[edge]) if a != b]
            extra = sorted(set(layout[edge]) ^ set(reference[edge]))
            print(f"pin_order: first differences {moved[:3]}, on one side only {extra[:3]}")
    if sum(len(pins) for pins in layout.values()) == 0:
        sys.exit("pin_order: FAIL no signal pins")
    if failures:
        sys.exit(f"pin_order: FAIL, {failures} edges differ")
    print("pin_order: pass")


main()
