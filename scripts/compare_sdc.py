#!/usr/bin/env python3
"""Timing of the routed block under the sourced and the written constraints"""

import difflib
import os
import sys

if len(sys.argv) != 4:
    sys.exit("usage: compare_sdc.py LABEL SOURCED_FOLDER WRITTEN_FOLDER")
label, sourced, written = sys.argv[1:]
checks = ("setup", "hold")


def fail(text):
    print("sdc: FAIL %s, %s" % (label, text))
    sys.exit(1)


def read_timing(folder):
    """Worst slack, total and endpoint of each check, refusing any line that does not parse"""
    path = os.path.join(folder, "timing.tsv")
    if not os.path.isfile(path):
        fail("no file %s" % path)
    rows = {}
    with open(path) as stream:
        if stream.readline().rstrip("\n").split("\t") != ["check", "slack", "total", "endpoint"]:
            fail("%s has no timing table" % path)
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in checks or fields[0] in rows:
                fail("%s line %d: %s" % (path, number, line.strip()))
            try:
                float(fields[1])
                float(fields[2])
            except ValueError:
                fail("%s line %d: %s" % (path, number, line.strip()))
            rows[fields[0]] = fields[1:]
    if sorted(rows) != sorted(checks):
        fail("%s lacks a check" % path)
    return rows


def read_constraints(folder):
    path = os.path.join(folder, "constraints.sdc")
    if not os.path.isfile(path):
        fail("no file %s" % path)
    lines = open(path).read().splitlines()
    if not any(line.startswith("create_clock ") for line in lines):
        fail("%s defines no clock" % path)
    return lines


print("sdc: %s, sourced %s, written %s" % (label, sourced, written), flush=True)
failures = []

# Worst endpoint and total of each check
timing = {"sourced": read_timing(sourced), "written": read_timing(written)}
for check in checks:
    slack, total, endpoint = timing["sourced"][check]
    other_slack, other_total, other_endpoint = timing["written"][check]
    print("sdc: %s %s sourced %s ps at %s, total %s ps" % (label, check, slack, endpoint, total))
    print("sdc: %s %s written %s ps at %s, total %s ps" % (label, check, other_slack, other_endpoint, other_total))
    if (slack, total, endpoint) != (other_slack, other_total, other_endpoint):
        failures.append("worst %s differs" % check)

# Constraints as the timer holds them
lines = read_constraints(sourced)
other_lines = read_constraints(written)
differences = [line for line in difflib.unified_diff(lines, other_lines, "sourced", "written", n=0, lineterm="")
               if line[:1] in "+-" and line[:3] not in ("+++", "---")]
if differences:
    for line in differences[:6]:
        print("sdc: %s   %s" % (label, line))
    failures.append("%d lines of the constraints that the timer holds differ" % len(differences))
else:
    print("sdc: %s the timer holds the same %d lines of constraints" % (label, len(lines)))

if failures:
    fail("; ".join(failures))
print("sdc: pass %s, the written constraints time the block as the sourced ones" % label)
