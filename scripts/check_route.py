#!/usr/bin/env python3
"""Route result check"""

import re
import sys
from pathlib import Path


def pending_keys(path):
    if not path.exists():
        return set()
    keys = set()
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit("usage: check_route.py ROUTE_LOG DRC_REPORT PENDING CONFIGURATION [ECO_LOG]")
    log, drc, pending = (Path(arg) for arg in sys.argv[1:4])
    config = sys.argv[4]
    eco = Path(sys.argv[5]) if len(sys.argv) == 6 else None
    print(f"check_route: reading {log} and {drc} for {config}")
    text = log.read_text()

    # Take the router's last violation count
    counts = re.findall(r"Number of violations = (\d+)", text)
    if not counts:
        sys.exit("check_route: no violation count in the route log")
    violations = int(counts[-1])
    if not drc.exists():
        sys.exit(f"check_route: {drc} is missing")
    markers = sum(1 for line in drc.read_text().splitlines() if line.startswith("violation type"))

    # Take the extracted slacks
    setup = re.findall(r"^slack: worst setup (-?[\d.]+)", text, re.M)
    hold = re.findall(r"^slack: worst hold (-?[\d.]+)", text, re.M)
    if not setup or not hold:
        sys.exit("check_route: no slack lines in the route log")
    setup, hold = float(setup[-1]), float(hold[-1])
    print(f"check_route: router violations {violations}, report markers {markers}, setup {setup} ps, hold {hold} ps")

    # Take the slacks and new router violations that the ECO stage leaves, where it ran
    if eco is not None:
        if not eco.exists():
            sys.exit(f"check_route: {eco} is missing")
        eco_text = eco.read_text()
        after = {}
        for check, corner, worst in re.findall(r"^eco: after, (setup|hold) at (slow|fast): worst ([+-]?[\d.]+) ps", eco_text, re.M):
            after[(check, corner)] = float(worst)
        eco_violations = re.findall(r"^eco: nets with new wires \d+, router violations (\d+)", eco_text, re.M)
        if len(after) != 4 or not eco_violations:
            sys.exit(f"check_route: no slack or router violation lines of the ECO stage in {eco}")
        setup = min(after[("setup", "slow")], after[("setup", "fast")])
        hold = min(after[("hold", "slow")], after[("hold", "fast")])
        violations += int(eco_violations[-1])
        print(f"check_route: after the ECO stage, router violations {violations}, setup {setup} ps, hold {hold} ps")

    listed = pending_keys(pending)
    misses = []
    if (violations or markers) and f"{config}:routing" not in listed:
        misses.append(f"{max(violations, markers)} router violations")
    if setup < 0 and not listed & {f"{config}:slack", f"{config}:slack:setup/*"}:
        misses.append(f"setup slack {setup} ps")
    if hold < 0 and not listed & {f"{config}:slack", f"{config}:slack:hold/*"}:
        misses.append(f"hold slack {hold} ps")
    if misses:
        sys.exit(f"check_route: not listed for {config} in signoff/pending: " + ", ".join(misses))
    print("check_route: pass")


main()
