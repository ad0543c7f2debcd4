#!/usr/bin/env python3
# Macro port group power

import argparse
import os
import re
import statistics
import sys
import tomllib

GROUPS = [
    ("copy read", "fakeregfile_32x46", "rclk", "ren_in", False, 16),
    ("copy write", "fakeregfile_32x46", "wclk", "wen_in", True, 16),
    ("master", "fakeram_32x46", "clk", "ce_in", True, 16),
    ("pending write", "fakeregfile_64x64", "wclk", "wen_in", True, 4),
    ("pending read", "fakeregfile_64x64", "rclk", "ren_in", True, 4),
    ("history", "fakeram7_256x32", "clk", "ce_in", True, 3),
]

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK", "rdata_out", "rd_out"}
INPUT_PINS = {"A", "A1", "A2", "A3", "A4", "B", "B1", "B2", "B3", "C", "C1", "C2", "D", "E",
              "CI", "CLK", "SE", "SI", "ENA", "clk", "wclk", "rclk", "ce_in", "we_in",
              "wen_in", "ren_in", "addr_in", "waddr_in", "raddr_in", "wd_in", "wdata_in",
              "wmask_in"}


class InputError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    return path


# Per-instance power

def read_power(path):
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    table = {}
    with open(need(path)) as stream:
        first = stream.readline().rstrip("\n")
        if first != header:
            raise InputError(f"{path}:1: header is not '{header}'")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: {len(fields)} fields, 6 expected")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: a power figure is not a number")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise InputError(f"{path}:{number}: parts do not add up to total_w")
            if fields[0] in table:
                raise InputError(f"{path}:{number}: instance {fields[0]} listed twice")
            table[fields[0]] = {"cell": fields[1], "internal": internal,
                                "switching": switching, "leakage": leakage, "total": total}
    if not table:
        raise InputError(f"{path}: no instances")
    return table


# Routed netlist

INSTANCE = re.compile(r"(\S+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")


def read_netlist(path):
    with open(need(path)) as stream:
        text = stream.read()
    if not re.search(r"\bendmodule\s*$", text):
        raise InputError(f"{path}: does not end with endmodule")
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        raise InputError(f"{path}: one flat module expected")
    body = text[text.index(");") + 2:text.rindex("endmodule")]
    instances = {}
    line = text[:text.index(");")].count("\n") + 1
    for statement in body.split(";"):
        start = line + len(statement) - len(statement.lstrip("\n"))
        line += statement.count("\n")
        statement = statement.strip()
        if not statement or re.match(r"(wire|input|output|inout|assign)\b", statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise InputError(f"{path}:{start}: cannot read statement '{statement[:60]}'")
        cell, name, connections = match.groups()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(connections)}
        if connections.count(".") and not pins:
            raise InputError(f"{path}:{start}: cannot read the connections of {name}")
        for pin in pins:
            if pin not in OUTPUT_PINS and pin not in INPUT_PINS:
                raise InputError(f"{path}:{start}: pin {pin} of {cell} has no known direction")
        instances[name.lstrip("\\")] = (cell, pins)
    drivers, loads = {}, {}
    for name, (cell, pins) in instances.items():
        for pin, connection in pins.items():
            for net in connection.strip("{}").split(","):
                net = net.strip()
                if not net:
                    continue
                if pin not in OUTPUT_PINS:
                    loads.setdefault(net, []).append((name, pin))
                elif net in drivers:
                    raise InputError(f"{path}: net {net} has two drivers")
                else:
                    drivers[net] = (name, pin)
    return instances, drivers, loads


# Macro Liberty

def liberty_groups(text, path):
    tokens = re.findall(r'"[^"]*"|\{|\}|;|[^\s{};]+(?:\s*\([^)]*\))?|:', text)
    stack = [{"name": "root", "args": "", "attrs": {}, "groups": []}]
    pending = []
    for token in tokens:
        if token == "{":
            head = " ".join(pending)
            match = re.match(r"(\w+)\s*\((.*)\)$", head, re.S)
            if not match:
                raise InputError(f"{path}: cannot read group '{head[:40]}'")
            group = {"name": match.group(1), "args": match.group(2).strip().strip('"'),
                     "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            pending = []
        elif token in (";", "}"):
            # Complex attributes may end without a semicolon, as values (...) does before a brace
            if len(pending) >= 3 and pending[1] == ":":
                stack[-1]["attrs"][pending[0]] = " ".join(pending[2:]).strip('"')
            elif pending:
                match = re.match(r"(\w+)\s*\((.*)\)$", " ".join(pending), re.S)
                if not match:
                    raise InputError(f"{path}: cannot read '{' '.join(pending)[:40]}'")
                stack[-1]["attrs"][match.group(1)] = match.group(2)
            pending = []
            if token == "}":
                if len(stack) == 1:
                    raise InputError(f"{path}: unbalanced braces")
                stack.pop()
        else:
            pending.append(token)
    if len(stack) != 1:
        raise InputError(f"{path}: ends inside a group")
    return stack[0]


def energy(table, path):
    values = re.findall(r"[-+0-9.eE]+", table["attrs"].get("values", ""))
    if not values:
        raise InputError(f"{path}: power table without values")
    numbers = [float(value) for value in values]
    if max(numbers) - min(numbers) > 1e-9:
        raise InputError(f"{path}: energy depends on slew or load, which this script does not model")
    return numbers[0] * 1e-12


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(need(path)) as stream:
            text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S).replace("\\\n", " ")
        root = liberty_groups(text, path)
        for library in root["groups"]:
            for cell in (group for group in library["groups"] if group["name"] == "cell"):
                pins = {}
                for pin in (group for group in cell["groups"] if group["name"] in ("pin", "bus")):
                    energies = []
                    for power in (group for group in pin["groups"] if group["name"] == "internal_power"):
                        rise = [energy(group, path) for group in power["groups"] if group["name"] == "rise_power"]
                        fall = [energy(group, path) for group in power["groups"] if group["name"] == "fall_power"]
                        if rise and fall:
                            energies.append((rise[0] + fall[0]) / 2)
                    related = {group["attrs"].get("related_pin", "").strip('" ')
                               for group in pin["groups"] if group["name"] == "timing"}
                    pins[pin["args"]] = {
                        "bus": pin["name"] == "bus",
                        "clock": pin["attrs"].get("clock") == "true",
                        "direction": pin["attrs"].get("direction"),
                        "energy": statistics.mean(energies) if energies else 0.0,
                        "related": related - {""},
                    }
                if "cell_leakage_power" not in cell["attrs"]:
                    raise InputError(f"{path}: cell {cell['args']} has no leakage")
                cells[cell["args"]] = {"pins": pins, "leakage": float(cell["attrs"]["cell_leakage_power"]) * 1e-6}
    return cells


# Activity of the power run

ACTIVITY = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path, macros):
    rates, clocks = {}, {}
    ended = False
    with open(need(path)) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith("foreach ") or ended:
                ended = True
                continue
            match = ACTIVITY.match(line)
            if not match:
                raise InputError(f"{path}:{number}: cannot read '{line[:60]}'")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            instance, _, pin = name.rpartition(".")
            if instance not in macros and pin != "CLK":
                continue
            try:
                rate = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise InputError(f"{path}:{number}: activity is not a number")
            if instance in macros:
                rates[(instance, re.sub(r"\[\d+\]$", "", pin), pin)] = rate
            else:
                clocks[instance] = rate[0]
    if not ended:
        raise InputError(f"{path}: ends before the annotation loop, so it is cut short")
    return rates, clocks


# Access counts of the counting run

def read_counts(path, scope):
    counts = {}
    passed = False
    nanoseconds = None
    pattern = re.compile(r"COUNT (\S+)\.u_count_\w+ (\w+) edges (\d+) enabled (\d+) ns ([0-9.]+)$")
    with open(need(path)) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line == "BENCH PASS":
                passed = True
            if not line.startswith("COUNT"):
                continue
            match = pattern.match(line)
            if not match or not match.group(1).startswith(scope + "."):
                raise InputError(f"{path}:{number}: cannot read '{line[:60]}'")
            instance = match.group(1)[len(scope) + 1:]
            counts[(instance, match.group(2))] = (int(match.group(3)), int(match.group(4)))
            if nanoseconds not in (None, float(match.group(5))):
                raise InputError(f"{path}:{number}: counters ended at different times")
            nanoseconds = float(match.group(5))
    if not passed:
        raise InputError(f"{path}: the counting run did not print BENCH PASS")
    if not counts:
        raise InputError(f"{path}: no COUNT lines")
    return counts, nanoseconds


# Clock branch of one macro pin

def single_load(loads, net):
    return len(loads.get(net, [])) == 1


def trace_branch(instances, drivers, loads, net):
    cells, gate = [], []
    while True:
        driver = drivers.get(net)
        if driver is None:
            return cells, gate, f"port {net}"
        name, pin = driver
        cell, pins = instances[name]
        if single_load(loads, net) and pin == "Y" and set(pins) == {"A", "Y"}:
            cells.append(name)
            net = pins["A"]
            continue
        if single_load(loads, net) and pin == "GCLK":
            gate = [name] + enable_register(instances, drivers, loads, pins.get("ENA", ""))
        return cells, gate, name if not gate else "its own gate"


def enable_register(instances, drivers, loads, net):
    cells = []
    for _ in range(4):
        driver = drivers.get(net)
        if driver is None or not single_load(loads, net):
            return []
        name, pin = driver
        cell, pins = instances[name]
        cells.append(name)
        if pin == "QN" and "CLK" in pins:
            return cells
        if set(pins) != {"A", "Y"}:
            return []
        net = pins["A"]
    return []


# Port groups of one layout

def macro_split(name, cell, library, figures, activity):
    clocks = [pin for pin, data in library["pins"].items() if data["clock"]]
    split = {clock: {"clock": 0.0, "derived": 0.0, "data": 0.0} for clock in clocks}
    seen = set()
    bus_w = 0.0
    for (instance, pin, bit), (rate, _) in activity.items():
        if instance != name:
            continue
        seen.add(pin)
        data = library["pins"].get(pin)
        if data is None:
            raise InputError(f"activity: pin {bit} of {name} is not in the {cell} Liberty")
        if data["clock"]:
            split[pin]["clock"] += data["energy"] * rate
            continue
        # The power run charges the Liberty's data-pin energy on scalar pins only, never on a bus's bits
        if data["bus"]:
            bus_w += data["energy"] * rate
            continue
        owner = sorted(data["related"] & set(clocks)) or clocks
        split[owner[0]]["derived"] += data["energy"] * rate
    for clock in clocks:
        if clock not in seen:
            raise InputError(f"activity: no rate for {name}.{clock}")

    # Take the data part as the rest of the internal power, so that the parts add up to the power run's figure
    rest = figures["internal"] - sum(part["clock"] for part in split.values())
    derived = sum(part["derived"] for part in split.values())
    if abs(rest - derived) > 0.02 * figures["internal"] + 1e-7:
        raise InputError(f"{name}: Liberty and activity give {derived * 1e3:.4f} mW of data-pin power, "
                         f"the power run {rest * 1e3:.4f} mW")
    outputs = {clock for data in library["pins"].values() if data["direction"] == "output"
               for clock in data["related"]} & set(clocks)
    reader = sorted(outputs)[0] if outputs else clocks[0]
    for clock, part in split.items():
        part["data"] = rest * (part["derived"] / derived if derived else 1 / len(clocks))
    split[reader]["data"] += figures["switching"]
    return split, derived - rest, bus_w


def assign(power, netlist, cells, limits_mw, activity):
    instances, drivers, loads = netlist
    rates, _ = activity
    lookup = {(cell, pin): group for group, cell, pin, *_ in GROUPS}
    groups = {group[0]: {"pins": [], "branch": [], "gates": [], "heads": set(), "clock_w": 0.0,
                         "data_w": 0.0, "leakage_w": 0.0, "fixed_w": 0.0, "edges": {}} for group in GROUPS}
    on_branch = set()
    residual = bus_w = 0.0
    for name, (cell, pins) in sorted(instances.items()):
        if not cell.startswith("fake"):
            continue
        if cell not in cells:
            raise InputError(f"macro {name}: no Liberty for {cell}")
        if name not in power:
            raise InputError(f"macro {name}: not in the per-instance power")
        if cell not in limits_mw:
            raise InputError(f"limits: no [power.macro_mw] figure for {cell}")
        library = cells[cell]
        split, difference, bus = macro_split(name, cell, library, power[name], rates)
        residual += difference
        bus_w += bus
        for clock in split:
            if (cell, clock) not in lookup:
                raise InputError(f"macro {name} ({cell}), pin {clock}: in no port group")
            if clock not in pins:
                raise InputError(f"macro {name}: pin {clock} is not connected")
            group = groups[lookup[(cell, clock)]]
            branch, gate, head = trace_branch(instances, drivers, loads, pins[clock])
            for member in branch + gate:
                if member not in power:
                    raise InputError(f"branch cell {member}: not in the per-instance power")
            on_branch.update(branch + gate)
            group["pins"].append((name, clock))
            group["branch"].extend(branch)
            group["gates"].extend(gate)
            group["heads"].add(head)
            group["clock_w"] += split[clock]["clock"]
            group["data_w"] += split[clock]["data"]
            group["leakage_w"] += power[name]["leakage"] / len(split)
            group["fixed_w"] += limits_mw[cell] * 1e-3 / len(split)
            group["edges"][(name, clock)] = rates[(name, clock, clock)][0] / 2
    missing = sorted(set(instances) - set(power))
    if missing:
        raise InputError(f"{len(missing)} instances of the netlist have no power, {missing[0]} among them")
    extra = sorted(set(power) - set(instances))
    if extra:
        raise InputError(f"{len(extra)} instances with power are not in the netlist, {extra[0]} among them")
    for name in instances:
        if name.startswith("clkbuf_macro_") and name not in on_branch:
            raise InputError(f"branch cell {name} is on no macro clock pin's own branch")
    for group, _, _, _, _, size in GROUPS:
        entry = groups[group]
        if len(entry["pins"]) != size:
            raise InputError(f"group {group}: {len(entry['pins'])} pins, {size} expected")
        entry["branch_dynamic_w"] = sum(power[name]["internal"] + power[name]["switching"] for name in entry["branch"])
        entry["branch_leakage_w"] = sum(power[name]["leakage"] for name in entry["branch"])
        entry["gate_w"] = sum(power[name]["total"] for name in entry["gates"])
        entry["total_w"] = sum(entry[key] for key in PARTS)
    return groups, residual, bus_w


PARTS = ["clock_w", "data_w", "leakage_w", "fixed_w", "branch_dynamic_w", "branch_leakage_w", "gate_w"]
LABELS = ["macros, clock pins", "macros, data pins", "macros, leakage", "macros, fixed sign-off figure",
          "branch cells, dynamic", "branch cells, leakage", "own gates and enable registers"]


def block_power(power, limits_mw):
    return sum(figures["total"] + limits_mw.get(figures["cell"], 0.0) * 1e-3 for figures in power.values())


def added_cells(power, activity):
    _, clocks = activity
    fastest = max(clocks.values())
    gates = [figures["internal"] + figures["leakage"] for name, figures in power.items()
             if figures["cell"].startswith("ICG") and clocks.get(name, 0) > 0.99 * fastest]
    registers = [figures["total"] for name, figures in power.items()
                 if figures["cell"].startswith("SDF") and clocks.get(name, 0) > 0.99 * fastest]
    if not gates or not registers:
        raise InputError("no clock gate or register on the fastest clock to price the added cells from")
    return statistics.median(gates), statistics.median(registers), len(gates), len(registers)


# Report

def fmt(value, scale=1e3, digits=3):
    return "-" if value is None else f"{value * scale:.{digits}f}"


def row(label, *values):
    print(f"  {label:<36}" + "".join(f"{value:>12}" for value in values))


def expect(entry, counts, nanoseconds, gated, added):
    accessed = edges = 0
    for (name, clock), rate in entry["edges"].items():
        if (name, clock) not in counts:
            raise InputError(f"counts: no count for {name}.{clock}")
        counted, enabled = counts[(name, clock)]
        expected = rate * nanoseconds * 1e-9
        if abs(counted - expected) > 0.005 * expected + 2:
            raise InputError(f"{name}.{clock}: the counting run saw {counted} clock edges and the power run "
                             f"{expected:.0f}, so they did not run the same workload")
        accessed += enabled
        edges += counted
    duty = accessed / edges if gated else 1.0
    after = dict(entry)
    after["clock_w"] = entry["clock_w"] * duty
    after["branch_dynamic_w"] = entry["branch_dynamic_w"] * duty
    after["gate_w"] = added * len(entry["pins"]) if gated else 0.0
    after["total_w"] = sum(after[key] for key in PARTS)
    return after, accessed / (nanoseconds * 1e-9), duty


def report(args):
    print("Generated by scripts/power_groups.py from")
    for label, path in (("power", args.power), ("netlist", args.netlist), ("activity", args.activity),
                        ("counts", args.counts), ("measured", args.measured),
                        ("measured netlist", args.measured_netlist), ("measured activity", args.measured_activity)):
        if path:
            print(f"  {label:<18} {path}")

    print("Reading the macro Liberty")
    cells = read_liberty(args.liberty)
    with open(need(args.limits), "rb") as stream:
        try:
            limits = tomllib.load(stream)
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{args.limits}: {error}")
    limits_mw = limits.get("power", {}).get("macro_mw", {})
    if not limits_mw:
        raise InputError(f"{args.limits}: no [power.macro_mw] table")

    print("Reading the per-instance power")
    power = read_power(args.power)
    print("Reading the netlist")
    netlist = read_netlist(args.netlist)
    macros = {name for name, (cell, _) in netlist[0].items() if cell.startswith("fake")}
    print("Reading the activity")
    activity = read_activity(args.activity, macros)
    groups, residual, bus_w = assign(power, netlist, cells, limits_mw, activity)
    print(f"Scalar data pins from Liberty and activity differ from the power run's data-pin power by "
          f"{residual * 1e6:.2f} uW over all macros")
    print(f"Bus data pins, which the power run does not charge, would add {bus_w * 1e3:.3f} mW by the Liberty")

    counts = nanoseconds = None
    if args.counts:
        print("Reading the access counts")
        counts, nanoseconds = read_counts(args.counts, args.scope)
        gate_w, register_w, gate_count, register_count = added_cells(power, activity)
        added = gate_w + register_w
        print(f"Pricing each added gate at {gate_w * 1e6:.2f} uW (median of {gate_count} clock gates on clk_pll) "
              f"and its enable register at {register_w * 1e6:.2f} uW (median of {register_count} registers on clk_pll)")

    measured = None
    if args.measured:
        print("Reading the measured per-instance power, netlist and activity")
        measured_power = read_power(args.measured)
        measured_netlist = read_netlist(args.measured_netlist)
        measured_macros = {name for name, (cell, _) in measured_netlist[0].items() if cell.startswith("fake")}
        measured_activity = read_activity(args.measured_activity, measured_macros)
        measured, _, _ = assign(measured_power, measured_netlist, cells, limits_mw, measured_activity)
        measured_block = block_power(measured_power, limits_mw)

    heading = ["1.2", "expected"] + (["measured", "difference"] if measured else [])
    block_12 = block_power(power, limits_mw)
    summary = []
    for group, cell, clock, enable, gated, _ in GROUPS:
        entry = groups[group]
        after = rate = duty = None
        if counts is not None:
            after, rate, duty = expect(entry, counts, nanoseconds, gated, added)
        print()
        heads = sorted(entry["heads"])
        print(f"{group}: {len(entry['pins'])} {cell} {clock} pins, enable {enable}, "
              f"{'gated in 1.3' if gated else 'ungated'}")
        print(f"  {len(entry['branch'])} branch cells below {len(heads)} drivers: "
              f"{', '.join(heads[:4])}{', ...' if len(heads) > 4 else ''}")
        row("(mW unless stated)", *heading)
        edges = sum(entry["edges"].values())
        values = [fmt(edges, 1e-6, 1), fmt(edges * duty if duty is not None else None, 1e-6, 1)]
        if measured:
            values += [fmt(sum(measured[group]["edges"].values()), 1e-6, 1), ""]
        row("pin clock edges (M/s)", *values)
        if counts is not None:
            row("accessed edges (M/s)", fmt(rate, 1e-6, 2), fmt(rate, 1e-6, 2))
        for key, label in zip(PARTS + ["total_w"], LABELS + ["total"]):
            values = [fmt(entry[key]), fmt(after[key] if after else None)]
            if measured:
                value = measured[group][key]
                values += [fmt(value), fmt(value - after[key] if after else None)]
            row(label, *values)
        summary.append((group, entry["total_w"], after["total_w"] if after else None,
                        measured[group]["total_w"] if measured else None))

    print()
    print("Block")
    row("(mW)", *heading)
    for group, now, after, value in summary:
        values = [fmt(now), fmt(after)]
        if measured:
            values += [fmt(value), fmt(value - after if after is not None else None)]
        row(group, *values)
    rest = block_12 - sum(item[1] for item in summary)
    values = [fmt(rest), fmt(rest)]
    if measured:
        measured_rest = measured_block - sum(item[3] for item in summary)
        values += [fmt(measured_rest), fmt(measured_rest - rest)]
    row("rest of the block", *values)
    expected_block = rest + sum(item[2] for item in summary) if counts is not None else None
    values = [fmt(block_12, digits=1), fmt(expected_block, digits=1)]
    if measured:
        values += [fmt(measured_block, digits=1),
                   fmt(measured_block - expected_block if expected_block is not None else None, digits=1)]
    row("total", *values)
    if expected_block is not None:
        print(f"  margin to the 170 mW goal: {170 - expected_block * 1e3:.1f} mW")
    print("Macro clock-pin power is the Liberty's energy at the power run's clock-pin rate; data-pin power is the")
    print("rest of the macro's internal power plus its output switching. Leakage and the fixed figure of a")
    print("two-port macro are shared evenly between its ports.")


def main():
    parser = argparse.ArgumentParser(description="Power of the macro port groups and the figure after gating")
    parser.add_argument("--power", required=True, help="per-instance power of the sign-off (instances.tsv)")
    parser.add_argument("--netlist", required=True, help="routed netlist of the same layout")
    parser.add_argument("--activity", required=True, help="activity that the sign-off power used (activity.tcl)")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty of the four macros")
    parser.add_argument("--limits", required=True, help="limits file with [power.macro_mw]")
    parser.add_argument("--counts", help="log of the counting run, with its COUNT lines")
    parser.add_argument("--scope", default="imc_tb.dut", help="design instance in the counting run")
    parser.add_argument("--measured", help="per-instance power of the gated layout's sign-off")
    parser.add_argument("--measured-netlist", help="routed netlist of the gated layout")
    parser.add_argument("--measured-activity", help="activity of the gated layout's power run")
    args = parser.parse_args()
    if args.measured and not (args.measured_netlist and args.measured_activity):
        parser.error("--measured needs --measured-netlist and --measured-activity")
    try:
        report(args)
    except InputError as error:
        print(f"power_groups: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
