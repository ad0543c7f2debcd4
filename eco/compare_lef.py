#!/usr/bin/env python3
"""Compare two block abstracts: outline, pins and pin shapes, and obstructions."""

import sys
from collections import Counter


# Read the size, each pin's shapes and the obstructions by layer
def read_abstract(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    in_obs = False
    layer = None
    for number, raw in enumerate(open(path), 1):
        words = raw.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "SIZE":
            size = (words[1], words[3])
        elif key == "PIN":
            pin = words[1]
            pins[pin] = {"shapes": Counter(), "attributes": []}
        elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            pin = None
        elif key == "OBS":
            in_obs = True
        elif key == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            rect = (layer, *words[1:5])
            if len(words) != 5:
                sys.exit(f"compare_lef: FAIL, {path}:{number}: unread RECT line")
            if pin is not None:
                pins[pin]["shapes"][rect] += 1
            elif in_obs:
                obstructions.setdefault(layer, Counter())[rect[1:]] += 1
            else:
                sys.exit(f"compare_lef: FAIL, {path}:{number}: RECT outside a pin or the obstructions")
        elif pin is not None and key in ("DIRECTION", "USE", "SHAPE"):
            pins[pin]["attributes"].append(" ".join(words))
    if size is None or not pins:
        sys.exit(f"compare_lef: FAIL, {path} has no SIZE or no PIN")
    return size, pins, obstructions


before_path, after_path = sys.argv[1:3]
before = read_abstract(before_path)
after = read_abstract(after_path)
faults = []
print(f"compare_lef: {before_path} against {after_path}")

# Compare the outline
if before[0] != after[0]:
    faults.append(f"size {' by '.join(before[0])} became {' by '.join(after[0])}")
print(f"compare_lef: size {' by '.join(after[0])} um")

# Compare every pin's attributes and shapes
for name in sorted(set(before[1]) | set(after[1])):
    if name not in after[1]:
        faults.append(f"pin {name} is missing")
    elif name not in before[1]:
        faults.append(f"pin {name} is new")
    elif before[1][name] != after[1][name]:
        faults.append(f"pin {name} differs in its attributes or shapes")
shapes = sum(sum(pin["shapes"].values()) for pin in after[1].values())
print(f"compare_lef: {len(after[1])} pins with {shapes} shapes")

# List the obstruction changes by layer
for layer in sorted(set(before[2]) | set(after[2])):
    old = before[2].get(layer, Counter())
    new = after[2].get(layer, Counter())
    removed = sum((old - new).values())
    added = sum((new - old).values())
    if removed or added:
        print(f"compare_lef: obstructions on {layer}: {removed} shapes removed, {added} added, of {sum(old.values())}")
        for rect in sorted(new - old)[:5]:
            print(f"compare_lef:   added {layer} {' '.join(rect)}")
        for rect in sorted(old - new)[:5]:
            print(f"compare_lef:   removed {layer} {' '.join(rect)}")

for fault in faults:
    print(f"compare_lef: FAIL, {fault}")
if faults:
    sys.exit(1)
print("compare_lef: pass, the outline, pins and pin shapes are equal")
