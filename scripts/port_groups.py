#!/usr/bin/env python3
"""Lag and worst slack of each port group, from the constraints that the timer holds

Reads the constraints that scripts/sdc_timing.tcl wrote back from the timer
(constraints.sdc) and its port slack table (ports.tsv) in one folder. Each
port group of the specification (section Port timing) is given its clock and
budget. The lag of an input group is its maximum delay less the budget, and
that of an output group minus its minimum delay; every port of a group must
share it. In the func mode the sample, strobe and register groups must have
a lag, and the scan ports none, since the chains carry no functional data. In
the shift mode every port is timed against scan_clk with no lag. A delay line
that does not parse, a port with a delay in no group, or a group without
ports fails.
"""

import os
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: port_groups.py MODE CORNER FOLDER")
mode, corner, folder = sys.argv[1:]
label = "%s %s" % (mode, corner)

SCAN_IN = ["scan_in[%d]" % index for index in range(7)]
SCAN_OUT = ["scan_out[%d]" % index for index in range(7)]
AXI = ["s_axi_*"]

# Name, direction, port patterns, and per mode the clock, budget in ps and
# whether the group takes a neighbors' lag
GROUPS = [
    ("transmit", "input", ["tx_valid", "tx_band[*]", "tx_i[*]", "tx_q[*]"],
     {"func": ("clk_s", 1220, True), "shift": ("scan_clk", 3000, False)}),
    ("observation", "input", ["rx_valid", "rx_i[*]", "rx_q[*]"],
     {"func": ("clk_s", 1085, True), "shift": ("scan_clk", 3000, False)}),
    ("cancellation", "output", ["cancel_valid", "cancel_i[*]", "cancel_q[*]"],
     {"func": ("clk_s", 1355, True), "shift": ("scan_clk", 3000, False)}),
    ("alignment strobe", "input", ["align_strobe"],
     {"func": ("clk_pll", 237, True), "shift": ("scan_clk", 3000, False)}),
    ("AXI4-Lite in", "input", AXI,
     {"func": ("aclk", 746, True), "shift": ("scan_clk", 3000, False)}),
    ("AXI4-Lite out", "output", AXI,
     {"func": ("aclk", 746, True), "shift": ("scan_clk", 3000, False)}),
    ("scan in 0 to 6", "input", SCAN_IN,
     {"func": ("clk_pll", 339.084, False), "shift": ("scan_clk", 3000, False)}),
    ("scan out 0 to 6", "output", SCAN_OUT,
     {"func": ("clk_pll", 339.084, False), "shift": ("scan_clk", 3000, False)}),
    ("scan in 7", "input", ["scan_in[7]"],
     {"func": ("aclk", 339.084, False), "shift": ("scan_clk", 3000, False)}),
    ("scan out 7", "output", ["scan_out[7]"],
     {"func": ("aclk", 339.084, False), "shift": ("scan_clk", 3000, False)}),
    ("resets", "input", ["rst_n", "aresetn"],
     {"shift": ("scan_clk", 3000, False)}),
]
# Two delays, or a delay and a budget, within this many ps are equal
TOLERANCE = 0.01

failures = []


def matches(port, patterns):
    """Whether a port name matches a pattern, where only * is a wildcard"""
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), port) for pattern in patterns)


def fail(text):
    print("ports: FAIL %s, %s" % (label, text))
    sys.exit(1)


if mode not in ("func", "shift"):
    fail("unknown mode %s" % mode)

# Port directions and worst slack, from the port slack table
table = os.path.join(folder, "ports.tsv")
if not os.path.isfile(table):
    fail("no file %s" % table)
ports = {}
with open(table) as stream:
    if stream.readline().rstrip("\n").split("\t") != ["port", "direction", "setup", "hold", "clock"]:
        fail("%s has no port table" % table)
    for number, line in enumerate(stream, 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5 or fields[1] not in ("input", "output"):
            fail("%s line %d: %s" % (table, number, line.strip()))
        slacks = []
        for text in fields[2:4]:
            try:
                slacks.append(None if text == "none" else float(text))
            except ValueError:
                fail("%s line %d: %s" % (table, number, line.strip()))
        ports[fields[0]] = (fields[1], slacks[0], slacks[1])
if not ports:
    fail("%s lists no port" % table)

# Port delays, from the constraints that the timer holds
constraints = os.path.join(folder, "constraints.sdc")
if not os.path.isfile(constraints):
    fail("no file %s" % constraints)
DELAY = re.compile(r"^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{([^}]+)\}\] -(min|max)"
                   r"( -add_delay)?( -reference_pin \[get_pins \{[^}]+\}\])? \[get_ports \{([^}]+)\}\]$")
delays = {}
with open(constraints) as stream:
    for number, line in enumerate(stream, 1):
        line = line.strip()
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = DELAY.match(line)
        if not match:
            fail("%s line %d does not parse: %s" % (constraints, number, line))
        kind, value, clock, bound, _, _, names = match.groups()
        for name in names.split():
            delays.setdefault(name, {}).setdefault(clock, {})[(kind, bound)] = float(value)
if not delays:
    fail("%s holds no port delay" % constraints)

# Each group's ports, clock, lag and worst slack
grouped = set()
print("ports: %s, lag and worst slack per port group, from %s" % (label, folder))
for name, direction, patterns, modes in GROUPS:
    members = sorted(port for port in ports if ports[port][0] == direction
                     and matches(port, patterns))
    if mode not in modes:
        grouped.update(members)
        continue
    clock, budget, lagged = modes[mode]
    if not members:
        failures.append("group %s has no port" % name)
        continue
    grouped.update(members)
    bound, sign = ("max", 1) if direction == "input" else ("min", -1)
    other_bound = "min" if bound == "max" else "max"
    kind = direction
    lags = []
    for port in members:
        held = delays.get(port, {}).get(clock, {})
        if (kind, bound) not in held or (kind, other_bound) not in held:
            failures.append("%s port %s has no -min and -max delay on %s" % (name, port, clock))
            continue
        if direction == "input":
            lag = held[(kind, "max")] - budget
            fixed = held[(kind, "min")]
        else:
            lag = -held[(kind, "min")]
            fixed = held[(kind, "max")] - budget
        if abs(fixed) > TOLERANCE:
            failures.append("%s port %s has its %s delay %.4f ps off the budget" % (name, port, other_bound, fixed))
        lags.append((lag, port))
    if not lags:
        continue
    least, most = min(lags), max(lags)
    if most[0] - least[0] > TOLERANCE:
        failures.append("%s ports differ in lag, %.2f ps at %s and %.2f ps at %s"
                        % (name, least[0], least[1], most[0], most[1]))
    lag = least[0]
    if lagged and lag <= TOLERANCE:
        failures.append("%s has no neighbors' lag" % name)
    if not lagged and abs(lag) > TOLERANCE:
        failures.append("%s has a lag of %.2f ps where it takes none" % (name, lag))
    worst = []
    for column, check in ((1, "setup"), (2, "hold")):
        timed = [(ports[port][column], port) for port in members if ports[port][column] is not None]
        worst.append("worst %s %s" % (check, "%.2f ps (%s)" % min(timed) if timed else "untimed"))
    print("ports: %s %s: %d %ss on %s, budget %g ps, lag %s, %s"
          % (label, name, len(members), direction, clock, budget,
             "%.2f ps" % lag if lagged else "none", ", ".join(worst)))

# A delayed port outside every group
for port in sorted(delays):
    if port not in grouped:
        failures.append("port %s has a delay but is in no group" % port)

for failure in failures[:20]:
    print("ports: FAIL %s, %s" % (label, failure))
if failures:
    if len(failures) > 20:
        print("ports: FAIL %s, %d faults in all" % (label, len(failures)))
    sys.exit(1)
print("ports: pass %s, every group has its clock and budget, and the scan ports no lag" % label)
