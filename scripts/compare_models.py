#!/usr/bin/env python3
"""Port slack of a timing model against the block"""

import os
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: compare_models.py MODE CORNER FOLDER")
mode, corner, folder = sys.argv[1:]
block_file = os.path.join(folder, "block.tsv")
model_file = os.path.join(folder, "model.tsv")
bounds_file = os.path.join(folder, "bounds.txt")

# Most that a model may be kinder than the block, in ps
tolerance = 1.0

groups = [
    ("transmit", r"tx_"),
    ("observation", r"rx_"),
    ("cancellation", r"cancel_"),
    ("strobe", r"align_strobe:"),
    ("register in", r"s_axi_.*:input"),
    ("register out", r"s_axi_.*:output"),
    ("resets", r"(rst_n|aresetn):"),
    ("scan in", r"scan_in\["),
    ("scan out", r"scan_out\["),
    ("scan control", r"scan_(en|mode):"),
    ("clocks", r"(clk_pll|aclk|scan_clk):"),
]


def group_of(port, direction):
    for name, pattern in groups:
        if re.match(pattern, "%s:%s" % (port, direction)):
            return name
    return "other"


def read_table(path):
    """Read port, direction and slacks, refusing any line that does not parse"""
    table = {}
    with open(path) as stream:
        header = stream.readline().split()
        if header != ["port", "direction", "setup", "hold", "clock"]:
            sys.exit("models: FAIL %s has no port table" % path)
        for number, line in enumerate(stream, 2):
            fields = line.split("\t")
            if len(fields) != 5:
                sys.exit("models: FAIL %s line %d: %s" % (path, number, line.strip()))
            port, direction, setup, hold, _ = (field.strip() for field in fields)
            try:
                slacks = [None if value == "none" else float(value) for value in (setup, hold)]
            except ValueError:
                sys.exit("models: FAIL %s line %d: %s" % (path, number, line.strip()))
            table[port] = (direction, slacks)
    if not table:
        sys.exit("models: FAIL %s is empty" % path)
    return table


print("models: %s %s, block %s, model %s" % (mode, corner, block_file, model_file), flush=True)
for path in (block_file, model_file, bounds_file):
    if not os.path.isfile(path):
        sys.exit("models: FAIL no file %s" % path)
block = read_table(block_file)
model = read_table(model_file)
bounded = set(open(bounds_file).read().split())
failures = []
for port in sorted(set(model) - set(block)):
    failures.append("%s is a pin of the model only" % port)

# Compare each port's setup and hold slack; a positive difference is a kinder model
rows = {}
for port, (direction, block_slacks) in block.items():
    if port not in model:
        failures.append("%s has no pin in the model" % port)
        continue
    group = group_of(port, direction)
    for index, check in enumerate(("setup", "hold")):
        block_slack = block_slacks[index]
        model_slack = model[port][1][index]
        if block_slack is None and model_slack is None:
            state, difference = "untimed", None
        elif model_slack is None:
            state, difference = "dropped", None
            failures.append("%s %s is timed in the block (%.2f ps) and not through the model"
                            % (port, check, block_slack))
        elif block_slack is None:
            state, difference = "model only", None
        elif port in bounded and check == "setup":
            # The block bounds these paths with its clock latency ignored, while the
            # model's arc holds that latency, so the two are not comparable. The chip
            # bounds only its own part up to the pin.
            state, difference = "latency ignored", model_slack - block_slack
        else:
            difference = model_slack - block_slack
            if difference > tolerance:
                state = "kinder"
                failures.append("%s %s slack %.2f ps through the model against %.2f ps in the block"
                                % (port, check, model_slack, block_slack))
            elif difference < -tolerance:
                state = "tighter"
            else:
                state = "equal"
        rows.setdefault((group, check), []).append((port, state, difference, block_slack, model_slack))

# Report each port group's difference nearest to kinder, and its tightest
print("models: %-13s %-5s %5s  %-20s %9s %9s %9s %9s  %s"
      % ("group", "check", "ports", "nearest port", "block", "model", "nearest", "tightest", "states"))
for name, _ in groups + [("other", "")]:
    for check in ("setup", "hold"):
        entries = rows.get((name, check))
        if not entries:
            continue
        states = {}
        for entry in entries:
            states[entry[1]] = states.get(entry[1], 0) + 1
        summary = ", ".join("%d %s" % (count, state) for state, count in sorted(states.items()))
        compared = [entry for entry in entries if entry[2] is not None and entry[1] != "latency ignored"]
        if compared:
            port, state, difference, block_slack, model_slack = max(compared, key=lambda entry: entry[2])
            tightest = min(entry[2] for entry in compared)
            print("models: %-13s %-5s %5d  %-20s %9.2f %9.2f %+9.2f %+9.2f  %s"
                  % (name, check, len(entries), port, block_slack, model_slack, difference, tightest, summary))
        else:
            print("models: %-13s %-5s %5d  %-20s %9s %9s %9s %9s  %s" % (name, check, len(entries), "", "", "", "", "", summary))
        for port, state, difference, block_slack, model_slack in entries:
            if state == "model only":
                print("models:   %s %s timed through the model only, %.2f ps" % (port, check, model_slack))
            elif state == "latency ignored":
                print("models:   %s %s bound in the block with clock latency ignored, not compared:"
                      " %.2f ps in the block, %.2f ps through the model" % (port, check, block_slack, model_slack))

for failure in failures:
    print("models: FAIL %s" % failure)
if failures:
    print("models: FAIL %s %s, %d port checks kinder through the model than in the block, or dropped"
          % (mode, corner, len(failures)))
    sys.exit(1)
print("models: pass %s %s, no port is kinder through the model by more than %.1f ps" % (mode, corner, tolerance))
