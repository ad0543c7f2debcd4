# Held wires and cells of the ECO layout

import re
import sys

FILLER = re.compile(r"(DECAPx\d+|FILLER|FILLERxp5)_ASAP7_75t_(L|R|SL)$")
SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")


def read_def(path):
    """Return the header lines, and each section's entries by name in file order."""
    header = []
    sections = {}
    section = None
    entry = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if section is None:
                if words and words[0] in SECTIONS:
                    section = words[0]
                    sections[section] = {}
                elif words and words[0] not in ("END",):
                    header.append(line)
                continue
            if words[:2] == ["END", section]:
                if entry is not None:
                    raise SystemExit("eco: FAIL, %s: entry %s in %s has no end" % (path, entry, section))
                section = None
                continue
            if entry is None:
                if not words or words[0] != "-":
                    raise SystemExit("eco: FAIL, %s: unread line in %s: %s" % (path, section, line.rstrip()))
                entry = words[1]
                if entry in sections[section]:
                    raise SystemExit("eco: FAIL, %s: %s %s appears twice" % (path, section, entry))
                sections[section][entry] = [line]
            else:
                sections[section][entry].append(line)
            if line.rstrip().endswith(";"):
                entry = None
    for name in SECTIONS:
        if name not in sections:
            raise SystemExit("eco: FAIL, %s has no %s section" % (path, name))
    return header, sections


def read_names(path):
    with open(path) as stream:
        return [line.strip() for line in stream if line.strip()]


def vias(entry):
    """Return the names of the vias in a net's wiring."""
    names = set()
    for line in entry[1:]:
        words = line.replace(";", " ").split()
        for index, word in enumerate(words[:-1]):
            if word == ")" and words[index + 1] not in ("(", "RECT", "NEW", "MASK", "VIRTUAL", "+"):
                names.add(words[index + 1])
    return names


def connections(entry):
    """Return the pins of a net, as its entry lists them ahead of the first option."""
    return " ".join(entry).split(" + ")[0].replace(";", " ").split()


def master(entry):
    return entry[0].split()[2]


def place(entry):
    match = re.search(r"\+ (PLACED|FIXED|LOCKED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", "".join(entry))
    return "unplaced" if match is None else "%s ( %s %s ) %s" % match.groups()


def compare(start_path, eco_path, nets_path, stage="placed"):
    """Hold the ECO layout to the start: every start cell and every net but the changed ones."""
    start_header, start = read_def(start_path)
    eco_header, eco = read_def(eco_path)
    changed = set(read_names(nets_path))
    faults = []

    # Compare the header, pins and supply grid
    if [line for line in start_header if not line.startswith("DESIGN")] != \
            [line for line in eco_header if not line.startswith("DESIGN")]:
        faults.append("die, rows, tracks or vias differ from the start")
    for section in ("PINS", "SPECIALNETS"):
        if start[section] != eco[section]:
            names = [name for name in start[section] if start[section][name] != eco[section].get(name)]
            faults.append("%s differ from the start: %s" % (section.lower(), ", ".join(names[:10]) or "added"))

    # Compare the cells, fillers aside
    removed_fillers = []
    for name, entry in start["COMPONENTS"].items():
        after = eco["COMPONENTS"].get(name)
        if FILLER.match(master(entry)):
            if after is None:
                removed_fillers.append(name)
            elif after != entry:
                faults.append("filler %s changed: %s" % (name, after[0].strip()))
        elif after is None:
            faults.append("start cell %s was removed" % name)
        elif master(after) != master(entry):
            faults.append("start cell %s changed master from %s to %s" % (name, master(entry), master(after)))
        elif place(after) != place(entry):
            faults.append("start cell %s moved from %s to %s" % (name, place(entry), place(after)))
        elif after != entry:
            faults.append("start cell %s changed: %s" % (name, after[0].strip()))
    added = [name for name in eco["COMPONENTS"] if name not in start["COMPONENTS"]]
    added_cells = [name for name in added if not FILLER.match(master(eco["COMPONENTS"][name]))]
    added_fillers = len(added) - len(added_cells)

    # Compare the nets: only the changed ones may differ
    rerouted = []
    for name, entry in start["NETS"].items():
        after = eco["NETS"].get(name)
        if after is None:
            faults.append("net %s was removed" % name)
        elif after != entry:
            if name in changed:
                rerouted.append(name)
            else:
                faults.append("net %s differs from the start but is not a changed net" % name)
    new_nets = [name for name in eco["NETS"] if name not in start["NETS"]]
    for name in new_nets:
        if name not in changed:
            faults.append("new net %s is not a changed net" % name)
    for name in changed:
        if name not in eco["NETS"]:
            faults.append("changed net %s is missing" % name)
    unrouted = [name for name in changed if name in eco["NETS"] and
                not any("+ ROUTED" in line for line in eco["NETS"][name])]
    if stage == "routed":
        faults.extend("changed net %s has no wire" % name for name in unrouted)

    # Report
    print("eco: cells added %d" % len(added_cells))
    for name in added_cells:
        entry = eco["COMPONENTS"][name]
        print("eco:   %s %s %s" % (name, master(entry), place(entry)))
    print("eco: fillers removed %d, fillers added %d" % (len(removed_fillers), added_fillers))
    for name in removed_fillers:
        print("eco:   removed %s %s %s" % (name, master(start["COMPONENTS"][name]), place(start["COMPONENTS"][name])))
    print("eco: changed nets %d (%d new), of which %d differ from the start, %d unrouted" %
          (len(changed), len(new_nets), len(rerouted) + len(new_nets), len(unrouted)))
    net_faults = sum(1 for fault in faults if fault.startswith(("net ", "new net ", "changed net ")))
    print("eco: held nets %d of %d with the start's exact wiring, %d faults" %
          (len(start["NETS"]) - len(rerouted) - net_faults, len(start["NETS"]) - len(rerouted), net_faults))
    if faults:
        for fault in faults[:50]:
            print("eco: FAIL, %s" % fault)
        if len(faults) > 50:
            print("eco: FAIL, and %d more" % (len(faults) - 50))
        return 1
    print("eco: pass, start cells, pins, supply grid and held nets are those of %s" % start_path)
    return 0


def splice(base_path, routed_path, nets_path, out_path, rule=None):
    """Write the base layout with the routed entries of the changed nets, without the routing rule given."""
    _, routed = read_def(routed_path)
    if rule is not None:
        name_pattern = re.escape(rule)
        for name, entry in routed["NETS"].items():
            lines = []
            for line in entry:
                line = re.sub(r" \+ NONDEFAULTRULE %s(?=\s)" % name_pattern, "", line)
                line = re.sub(r" TAPERRULE %s +" % name_pattern, " ", line)
                lines.append(re.sub(r" TAPER +", " ", line))
            routed["NETS"][name] = lines
    changed = set(read_names(nets_path))
    _, base = read_def(base_path)
    for name in changed:
        if name not in base["NETS"] or name not in routed["NETS"]:
            raise SystemExit("eco: FAIL, changed net %s is missing from a layout" % name)
        if connections(routed["NETS"][name]) != connections(base["NETS"][name]):
            raise SystemExit("eco: FAIL, changed net %s has other pins in %s" % (name, routed_path))

    # Check that the routed nets use only vias that the base layout uses or defines
    known = set()
    for entries in (base["NETS"], base["SPECIALNETS"]):
        for entry in entries.values():
            known.update(vias(entry))
    with open(base_path) as stream:
        in_vias = False
        for line in stream:
            words = line.split()
            if words[:1] == ["VIAS"]:
                in_vias = True
            elif words[:2] == ["END", "VIAS"]:
                in_vias = False
            elif in_vias and words[:1] == ["-"]:
                known.add(words[1])
    for name in changed:
        unknown = vias(routed["NETS"][name]) - known
        if unknown:
            raise SystemExit("eco: FAIL, net %s uses vias that the base layout lacks: %s" % (name, " ".join(sorted(unknown))))

    # Replace the entries in place
    count = 0
    with open(base_path) as stream, open(out_path, "w") as out:
        in_nets = False
        skipping = False
        for line in stream:
            words = line.split()
            if words[:1] == ["NETS"]:
                in_nets = True
            elif words[:2] == ["END", "NETS"]:
                in_nets = False
            if in_nets and words[:1] == ["-"] and words[1] in changed:
                out.writelines(routed["NETS"][words[1]])
                count += 1
                skipping = not line.rstrip().endswith(";")
                continue
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            out.write(line)
    print("eco: %d routed nets spliced into %s" % (count, out_path))
    return 0 if count == len(changed) else 1


if __name__ == "__main__":
    commands = {"compare": compare, "splice": splice}
    if len(sys.argv) < 2 or sys.argv[1] not in commands:
        raise SystemExit("usage: held_wires.py compare START.def ECO.def NETS [placed|routed] | splice BASE.def ROUTED.def NETS OUT.def [RULE]")
    sys.exit(commands[sys.argv[1]](*sys.argv[2:]))
