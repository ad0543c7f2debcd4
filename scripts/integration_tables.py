#!/usr/bin/env python3
"""Generated tables of the integration notes"""

import argparse
import json
import os
import re
import sys
from collections import OrderedDict

parser = argparse.ArgumentParser()
parser.add_argument("--doc", required=True, help="integration notes to update in place")
parser.add_argument("--lef", required=True, help="abstract of the block")
parser.add_argument("--clocks", nargs=2, metavar=("SS_LOG", "FF_LOG"), help="clock check logs, for the clocks table")
parser.add_argument("--chains", help="scan chain trace log, for the chains table")
parser.add_argument("--run", required=True, help="the run that made the logs, as the tables name it")
parser.add_argument("--section", default="", help="word that a derivative's markers carry, such as h16")
parser.add_argument("--lags", nargs=2, metavar=("SS_LOG", "FF_LOG"), help="func constraint timing logs with the lags")
parser.add_argument("--sdc", help="self-contained func SDC whose neighbor_lag calls give the constraints' least means")
parser.add_argument("--power", nargs=2, metavar=("REPORT", "NAME"),
                    help="sign-off report of a whole run, with power and drop, and the configuration that it must name")
parser.add_argument("--released-lef", metavar="LEF", help="abstract of the release whose ports are compared")
parser.add_argument("--same-places", action="store_true",
                    help="also compare each pin's edge, layer and position with the released abstract's")
parser.add_argument("--groups", metavar="MEASURED",
                    help="measured power of the macro port groups (scripts/power_groups.py --measured)")
parser.add_argument("--port-groups", nargs=4, metavar=("RELEASED_SS", "RELEASED_FF", "CORRECTED_SS", "CORRECTED_FF"),
                    help="port group listings (scripts/port_groups.py) under the released and the corrected func"
                    " constraints, for the erratum's table of lags")
parser.add_argument("--tables", help="comma-separated tables to write; default: pins, supplies, clocks, chains and"
                    " those that the options above give")
arguments = parser.parse_args()

command = "make %sintegration-tables" % (arguments.section + "-" if arguments.section else "")

inputs = [arguments.doc, arguments.lef] + (arguments.clocks or []) + (arguments.lags or []) + (arguments.port_groups or [])
inputs += [path for path in (arguments.chains, arguments.groups) if path]
inputs += [arguments.sdc] if arguments.sdc else []
if arguments.lags and not (arguments.sdc and arguments.clocks):
    sys.exit("tables: FAIL --lags needs --sdc and --clocks")
inputs += [path for path in (arguments.power and arguments.power[0], arguments.released_lef) if path]
for path in inputs:
    if not os.path.isfile(path):
        sys.exit("tables: FAIL no file %s" % path)


def fail(text):
    sys.exit("tables: FAIL %s" % text)


def table(header, rows):
    """An RST list table"""
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines.extend("     - %s" % cell for cell in row[1:])
    return lines


def bus(names):
    """Compress bit names of one bus into NAME[high:low], or list them"""
    bits = sorted(int(re.search(r"\[(\d+)\]$", name).group(1)) for name in names)
    base = re.sub(r"\[\d+\]$", "", names[0])
    if bits == list(range(bits[0], bits[-1] + 1)):
        return "%s[%d:%d]" % (base, bits[-1], bits[0]) if len(bits) > 1 else "%s[%d]" % (base, bits[0])
    return ", ".join("%s[%d]" % (base, bit) for bit in reversed(bits))


def read_abstract(path):
    """Outline, signal pins with their side and place, and supply straps of an abstract"""
    print("tables: reading %s" % path, flush=True)
    lef = open(path).read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", lef, re.M)
    if not size:
        fail("%s has no SIZE" % path)
    width, height = float(size.group(1)), float(size.group(2))
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", lef, re.S | re.M)
    if not pins:
        fail("%s has no PIN" % path)

    signals = []
    supplies = OrderedDict()
    for name, body in pins:
        direction = re.search(r"DIRECTION (\w+) ;", body).group(1).lower()
        use = re.search(r"USE (\w+) ;", body)
        use = use.group(1) if use else "SIGNAL"
        shapes = []
        for layer, rects in re.findall(r"LAYER (\w+) ;\n((?:\s+RECT[^;]*;\n)+)", body):
            for rect in re.findall(r"RECT\s+([-\d.\s]+);", rects):
                shapes.append((layer, [float(value) for value in rect.split()]))
        if not shapes:
            fail("pin %s has no shape" % name)
        if use in ("POWER", "GROUND"):
            supplies[name] = (use.lower(), shapes)
            continue
        layer, (x1, y1, x2, y2) = shapes[0]
        if x1 <= 0.001:
            side, place = "west", (y1 + y2) / 2
        elif x2 >= width - 0.001:
            side, place = "east", (y1 + y2) / 2
        elif y1 <= 0.001:
            side, place = "south", (x1 + x2) / 2
        elif y2 >= height - 0.001:
            side, place = "north", (x1 + x2) / 2
        else:
            fail("pin %s is not on an edge" % name)
        signals.append((name, direction, side, layer, place))
    print("tables: %d signal pins, %d supply pins, outline %.3f by %.3f um"
          % (len(signals), len(supplies), width, height))
    return width, height, signals, supplies


# Read the abstract's outline and pins
width, height, signals, supplies = read_abstract(arguments.lef)

# Signal pins by side, a row for each bus or single pin
pin_rows = []
for side in ("west", "north", "east", "south"):
    groups = OrderedDict()
    for name, direction, pin_side, layer, place in sorted(signals, key=lambda pin: pin[4]):
        if pin_side != side:
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        groups.setdefault(base, []).append((name, direction, layer, place))
    for base, members in sorted(groups.items(), key=lambda item: min(member[3] for member in item[1])):
        names = [member[0] for member in members]
        label = bus(names) if names[0] != base else base
        directions = sorted(set(member[1] for member in members))
        layers = sorted(set(member[2] for member in members), key=lambda layer: int(layer[1:]))
        places = [member[3] for member in members]
        span = "%.2f" % places[0] if len(places) == 1 else "%.2f to %.2f" % (min(places), max(places))
        pin_rows.append([side, "``%s``" % label, " and ".join(directions), ", ".join(layers), span])

pin_block = [
    ".. Generated by scripts/integration_tables.py from %s. Do not edit; run %s." % (arguments.lef, command),
    "",
    "The outline is %.3f um by %.3f um. Positions are the pin centres in um, along"
    " the edge from the south-west corner." % (width, height),
    "",
] + table(["Side", "Pins", "Direction", "Layer", "Position (um)"], pin_rows)

# Supply straps
supply_rows = []
for name, (use, shapes) in supplies.items():
    layers = sorted(set(shape[0] for shape in shapes))
    horizontal = [rect for layer, rect in shapes if rect[2] - rect[0] > rect[3] - rect[1]]
    if len(horizontal) != len(shapes):
        fail("supply %s has straps that are not horizontal" % name)
    centres = sorted((rect[1] + rect[3]) / 2 for rect in horizontal)
    widths = sorted(set(round(rect[3] - rect[1], 3) for rect in horizontal))
    pitches = sorted(set(round(upper - lower, 3) for lower, upper in zip(centres, centres[1:])))
    extent = (min(rect[0] for rect in horizontal), max(rect[2] for rect in horizontal))
    supply_rows.append([
        "``%s``" % name, use, ", ".join(layers), str(len(horizontal)),
        ", ".join("%g" % value for value in widths),
        ", ".join("%g" % value for value in pitches) if pitches else "",
        "%.2f to %.2f" % extent,
        "%.2f to %.2f" % (centres[0], centres[-1]),
    ])
supply_block = [
    ".. Generated by scripts/integration_tables.py from %s. Do not edit; run %s." % (arguments.lef, command),
    "",
] + table(["Pin", "Use", "Layer", "Straps", "Width (um)", "Pitch (um)", "From x to x (um)", "First to last y (um)"],
          supply_rows)

# Clock insertion at each corner
clocks = ("clk_pll", "clk_half", "clk_s", "aclk")
measured = {}
least_means = {}
for corner, log in zip(("SS", "FF"), arguments.clocks or []):
    print("tables: reading %s" % log, flush=True)
    text = open(log).read()
    if not re.search(r"^clocks: %s pass$" % corner, text, re.M):
        fail("%s does not end in a pass at %s" % (log, corner))
    for clock in clocks:
        insertion = re.search(r"^clocks: %s (?:pass )?insertion %s: ([\d.]+) ps at most, ([\d.]+) ps least" % (corner, clock),
                              text, re.M)
        mean = re.search(r"^clocks: %s (?:pass )?mean %s: ([\d.]+) ps over (\d+) registers(?:, least (\d+) ps)?"
                         % (corner, clock), text, re.M)
        if not insertion or not mean:
            fail("%s has no insertion or mean of %s" % (log, clock))
        measured[(corner, clock)] = (float(insertion.group(2)), float(mean.group(1)), float(insertion.group(1)),
                                     int(mean.group(2)))
        if mean.group(3):
            least_means[clock] = int(mean.group(3))
clock_rows = []
for clock in clocks if arguments.clocks else ():
    row = ["``%s``" % clock]
    for corner in ("SS", "FF"):
        least, mean, most, registers = measured[(corner, clock)]
        row.append("%.1f / %.1f / %.1f" % (least, mean, most))
    row.append("{:,}".format(measured[("SS", clock)][3]))
    clock_rows.append(row)
clock_block = [
    ".. Generated by scripts/integration_tables.py from the clock check of the %s. Do not edit; run %s."
    % (arguments.run, command),
    "",
    "Measured on the %s:" % arguments.run,
    "",
] + table(["Clock", "SS least / mean / most (ps)", "FF least / mean / most (ps)", "Registers"], clock_rows)

# Scan chains
blocks = [("pins", pin_block), ("supplies", supply_block)] + ([("clocks", clock_block)] if arguments.clocks else [])
if arguments.chains:
    print("tables: reading %s" % arguments.chains, flush=True)
    text = open(arguments.chains).read()
    chains = re.findall(r"^chains: chain (\d+) has (\d+) flops, (inverting|not inverting)$", text, re.M)
    if len(chains) != 8 or not re.search(r"^chains: \d+ flops on 8 chains", text, re.M):
        fail("%s does not trace eight chains" % arguments.chains)
    places = {name: place for name, direction, side, layer, place in signals}
    chain_rows = []
    for index, flops, inversion in chains:
        index = int(index)
        if index < 7:
            region = "clk_pll family, strip %d of 7 from the west" % (index + 1)
        else:
            region = "aclk registers"
        chain_rows.append([
            str(index), region, "{:,}".format(int(flops)), "yes" if inversion == "inverting" else "no",
            "%.2f" % places["scan_in[%d]" % index], "%.2f" % places["scan_out[%d]" % index],
        ])
    blocks.append(("chains", [
        ".. Generated by scripts/integration_tables.py from the scan chain trace of the %s. Do not edit; run %s."
        % (arguments.run, command),
        "",
    ] + table(["Chain", "Registers", "Length", "Inverting", "scan_in x (um)", "scan_out x (um)"], chain_rows)))


# Least mean arrivals and lags to the neighbors' edges, as the func constraints read them
if arguments.lags:
    # The constraints' least means: the last neighbor_lag call of each clock, which overrides the released one
    print("tables: reading %s" % arguments.sdc, flush=True)
    constraint_least = {}
    for clock, limit, least in re.findall(r"^set \w+ \[neighbor_lag (\w+) (\d+) (\d+)\]$", open(arguments.sdc).read(), re.M):
        constraint_least[clock] = (int(limit), int(least))
    lags = {}
    edges = {}
    for corner, log in zip(("SS", "FF"), arguments.lags):
        print("tables: reading %s" % log, flush=True)
        text = open(log).read()
        if not re.search(r"^sdc: wrote ", text, re.M) or re.search(r"^sdc: FAIL", text, re.M):
            fail("%s is not a finished timing session" % log)
        for clock, lag in re.findall(r"^sdc: %s lag (\w+) ([-\d.]+) ps$" % corner, text, re.M):
            lags[(corner, clock)] = float(lag)
        for clock, edge, mean, limit in re.findall(
                r"^sdc: pass %s neighbors' (\w+) edge ([\d.]+) ps, mean ([\d.]+) ps plus lag [\d.]+ ps, limit (\d+) ps$"
                % corner, text, re.M):
            edges[clock] = (float(edge), float(mean), int(limit))
    lag_rows = []
    for ports, clock in (("alignment strobe", "clk_pll"), ("transmit, observation, cancellation", "clk_s"),
                         ("AXI4-Lite", "aclk")):
        if clock not in least_means:
            fail("the clock check at SS gives no least mean of %s" % clock)
        if clock not in constraint_least:
            fail("%s calls no neighbor_lag for %s" % (arguments.sdc, clock))
        if ("SS", clock) not in lags or ("FF", clock) not in lags:
            fail("the timing sessions give no lag of %s at SS and FF" % clock)
        if clock not in edges:
            fail("the SS timing session gives no passed neighbors' edge of %s" % clock)
        edge, mean, limit = edges[clock]
        if constraint_least[clock][0] != limit:
            fail("%s takes a limit of %d ps for %s, the timing session %d ps" % (arguments.sdc, constraint_least[clock][0],
                                                                             clock, limit))
        lag_rows.append([ports, clock, str(least_means[clock]), str(constraint_least[clock][1]), "%.1f" % mean,
                         "%.1f (limit %d)" % (edge, limit), "%.1f" % lags[("SS", clock)], "%.1f" % lags[("FF", clock)]])
    blocks.append(("lags", [
        ".. Generated by scripts/integration_tables.py from the clock check, the func SDC and the func constraint timing"
        " of the %s. Do not edit; run %s." % (arguments.run, command),
        "",
        "Read on the %s:" % arguments.run,
        "",
    ] + table(["Ports", "Clock", "Least mean, clock check (ps)", "Least mean, constraints (ps)",
               "Mean at SS, constraints (ps)", "Neighbors' edge at SS (ps)", "Lag at SS (ps)", "Lag at FF (ps)"],
              lag_rows)))

# Each port group's lag and delay under the released and the corrected func
# constraints, from listings that passed
if arguments.port_groups:
    group_line = re.compile(r"^ports: func (SS|FF) ([^:]+): (\d+) (input|output)s on (\w+), budget ([\d.]+) ps, "
                            r"lag (none|[-\d.]+ ps), worst setup (untimed|[-\d.]+ ps \([^)]*\)), "
                            r"worst hold (untimed|[-\d.]+ ps \([^)]*\))$")
    listings = {}
    for kind, corner, path in zip(("released", "released", "corrected", "corrected"), ("SS", "FF", "SS", "FF"),
                                  arguments.port_groups):
        print("tables: reading %s" % path, flush=True)
        lines = open(path).read().splitlines()
        if not any(line.startswith("ports: pass func %s," % corner) for line in lines):
            fail("%s has no pass line for func %s" % (path, corner))
        groups = OrderedDict()
        for line in lines:
            if not line.startswith("ports: func %s " % corner):
                continue
            match = group_line.match(line)
            if not match:
                fail("%s: line does not parse: %s" % (path, line))
            _, name, _, direction, clock, budget, lag, _, _ = match.groups()
            groups[name] = (direction, clock, float(budget), 0.0 if lag == "none" else float(lag.split()[0]))
        if not groups:
            fail("%s lists no port group" % path)
        listings[(kind, corner)] = groups
    names = list(listings[("corrected", "SS")])
    for key, groups in listings.items():
        if list(groups) != names:
            fail("the %s %s listing has other groups than the corrected SS one" % key)
        for name in names:
            if groups[name][:3] != listings[("corrected", "SS")][name][:3]:
                fail("group %s changes direction, clock or budget in the %s %s listing" % ((name,) + key))

    def number(value):
        return ("%.1f" % value).replace("-0.0", "0.0")

    group_rows = []
    for name in names:
        direction, clock, budget, _ = listings[("corrected", "SS")][name]
        row = [name, "``%s``" % clock, "%g" % budget]
        pairs = [(listings[("released", corner)][name][3], listings[("corrected", corner)][name][3])
                 for corner in ("SS", "FF")]
        row.extend("none" if old == new == 0 else "%s / %s" % (number(old), number(new)) for old, new in pairs)
        # The delay that the lag moves: an input's maximum, an output's minimum
        for old, new in pairs:
            if direction == "input":
                row.append("max %s / %s" % (number(budget + old), number(budget + new)))
            else:
                row.append("min %s / %s" % (number(-old), number(-new)))
        group_rows.append(row)
    blocks.append(("port lags", [
        ".. Generated by scripts/integration_tables.py from the port groups of the %s under the released and the"
        " 1.1.1 func constraints. Do not edit; run %s." % (arguments.run, command),
        "",
        "Timed on the %s, release 1.1 first and release 1.1.1 second in each cell. A delay is an input's maximum"
        " or an output's minimum, the one that the lag moves:" % arguments.run,
        "",
    ] + table(["Port group", "Clock", "Budget (ps)", "Lag at SS (ps)", "Lag at FF (ps)", "Delay at SS (ps)",
               "Delay at FF (ps)"], group_rows)))

# Power and static drop of the sign-off workload, which rest on the macros' typical views
if arguments.power:
    report_file, configuration = arguments.power
    print("tables: reading %s" % report_file, flush=True)
    try:
        report = json.load(open(report_file))
        figures = report["figures"]
        checks = report["checks"]
    except (ValueError, KeyError, TypeError) as error:
        fail("%s is not a sign-off report: %s" % (report_file, error))
    if report.get("name") != configuration:
        fail("%s is a report of %s, not of %s" % (report_file, report.get("name"), configuration))
    for check in ("power", "ir"):
        status = checks.get(check, {}).get("status")
        if status != "pass":
            fail("%s has the %s check %s" % (report_file, check, status or "not run"))
    for figure in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(figure), (int, float)):
            fail("%s has no figure %s" % (report_file, figure))
    drop_rows = []
    for item in checks["ir"].get("items", []):
        net = re.match(r"drop/(\S+)$", item.get("name", ""))
        if not net:
            continue
        drop = re.match(r"([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV", item.get("text", ""))
        if not drop:
            fail("%s has an unparsed drop item: %s" % (report_file, item.get("text")))
        drop_rows.append(["Static drop on %s" % net.group(1),
                          "%.2f%%, %.1f mV (estimate)" % (float(drop.group(1)), float(drop.group(2)))])
    if not drop_rows:
        fail("%s has no drop item" % report_file)
    blocks.append(("power", [
        ".. Generated by scripts/integration_tables.py from the sign-off report of the %s (%s, %s)."
        " Do not edit; run %s." % (arguments.run, configuration, report.get("verdict", "no verdict"), command),
        "",
    ] + table(["Figure", "Value"], [
        ["Power on the sign-off workload", "%.1f mW (estimate)" % figures["power_mw"]],
        ["Of which in the macros", "%.1f mW (estimate)" % figures["macro_power_mw"]],
    ] + drop_rows)))

# Ports against a release's abstract
if arguments.released_lef:
    released_width, released_height, released_signals, released_supplies = read_abstract(arguments.released_lef)
    ours = {pin[0]: pin[1] for pin in signals}
    theirs = {pin[0]: pin[1] for pin in released_signals}
    notes = []
    for label, names in (("only in %s" % arguments.released_lef, sorted(set(theirs) - set(ours))),
                         ("only in %s" % arguments.lef, sorted(set(ours) - set(theirs))),
                         ("of another direction", sorted(name for name in set(ours) & set(theirs)
                                                         if ours[name] != theirs[name]))):
        if names:
            notes.append("Pins %s: %s." % (label, ", ".join("``%s``" % name for name in names)))
    if not notes:
        notes.append("Both abstracts have the same %d signal pins, each with the same direction." % len(ours))
    if arguments.same_places:
        # Edge, layer and centre of each pin that both have, to the abstract's 1 nm grid
        our_places = {pin[0]: (pin[2], pin[3], round(pin[4], 3)) for pin in signals}
        their_places = {pin[0]: (pin[2], pin[3], round(pin[4], 3)) for pin in released_signals}
        moved = sorted(name for name in set(our_places) & set(their_places) if our_places[name] != their_places[name])
        if moved:
            notes.append("Pins on another edge or layer or at another position: %s."
                         % ", ".join("``%s``" % name for name in moved))
        elif (width, height) != (released_width, released_height):
            notes.append("Every pin keeps its edge, layer and position, but the outline differs.")
        else:
            notes.append("Every pin keeps its edge, layer and position, and the outline is the same:"
                         " nothing differs at the ports.")

    def side_text(pins, side):
        places = [pin[4] for pin in pins if pin[2] == side]
        return "%d pins, %.2f to %.2f" % (len(places), min(places), max(places)) if places else "none"

    port_rows = [["Outline (um)", "%.3f by %.3f" % (released_width, released_height), "%.3f by %.3f" % (width, height)]]
    for side in ("west", "north", "east", "south"):
        port_rows.append(["%s edge, positions (um)" % side.capitalize(), side_text(released_signals, side),
                          side_text(signals, side)])
    port_rows.append(["Supply straps", ", ".join("%s %d" % (name, len(shapes)) for name, (use, shapes)
                                                 in released_supplies.items()),
                      ", ".join("%s %d" % (name, len(shapes)) for name, (use, shapes) in supplies.items())])
    blocks.append(("ports", [
        ".. Generated by scripts/integration_tables.py from %s and %s. Do not edit; run %s."
        % (arguments.released_lef, arguments.lef, command),
        "",
    ] + notes + [""] + table(["Item", "``%s``" % arguments.released_lef, "``%s``" % arguments.lef], port_rows)))

# Power of the macro port groups, measured against the release before and the derivation
if arguments.groups:
    print("tables: reading %s" % arguments.groups, flush=True)
    text = open(arguments.groups).read()
    block_table = re.search(r"^Block\n  \(mW\) +1\.2 +expected +measured +difference\n((?:  \S.*\n)+)", text, re.M)
    if not block_table:
        fail("%s has no Block table of measured power" % arguments.groups)
    group_rows = []
    for line in block_table.group(1).splitlines():
        row = re.fullmatch(r"  (\S.*?) +([\d.]+) +([\d.]+) +([\d.]+) +([-\d.]+)", line)
        if row:
            group_rows.append([row.group(1).capitalize()] + list(row.group(2, 3, 4)))
        elif not re.fullmatch(r"  margin to the [\d.]+ mW goal: [-\d.]+ mW", line):
            fail("%s has an unparsed line in its Block table: %s" % (arguments.groups, line.strip()))
    if not group_rows or group_rows[-1][0] != "Total":
        fail("%s has no total in its Block table" % arguments.groups)
    blocks.append(("groups", [
        ".. Generated by scripts/integration_tables.py from the power of the macro port groups of the %s."
        " Do not edit; run %s." % (arguments.run, command),
        "",
    ] + table(["Group", "Release 1.2 (mW)", "Derived (mW)", "Measured (mW)"], group_rows)))

# Only the tables asked for, each of which must have been made
if arguments.tables:
    wanted = arguments.tables.split(",")
    made = dict(blocks)
    for name in wanted:
        if name not in made:
            fail("no %s table: its inputs were not given" % name)
    blocks = [(name, made[name]) for name in wanted]

# Put each block between its markers
doc = open(arguments.doc).read()
prefix = arguments.section + " " if arguments.section else ""
for name, block in blocks:
    name = prefix + name
    pattern = re.compile(r"(^\.\. begin generated %s\n).*?(^\.\. end generated %s\n)" % (name, name), re.S | re.M)
    if not pattern.search(doc):
        fail("%s has no markers for the %s table" % (arguments.doc, name))
    doc = pattern.sub(lambda match: match.group(1) + "\n" + "\n".join(block) + "\n\n" + match.group(2), doc)
    print("tables: wrote the %s table" % name)
open(arguments.doc, "w").write(doc)
print("tables: updated %s" % arguments.doc)
