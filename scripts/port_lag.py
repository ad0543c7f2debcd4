#!/usr/bin/env python3
"""Lag of the clk_s port registers to the neighbors' clk_s edge, as sign-off extracts the tree

The port registers are the clk_s registers that the flow's port branch moved
onto sibling leaf buffers of their own (instances named *_ports in the final
netlist). Their mean is taken over sign-off's sink latencies of the func mode
at SS (the sink rows of timing/func/SS/sta.tsv of a whole sign-off run), and
the lag is the neighbors' edge less that mean. It fails above the limit, and
on a netlist or timing file that it cannot read.

usage: port_lag.py NETLIST STA_TSV [EDGE_PS LIMIT_PS]
"""

import re
import sys

if len(sys.argv) not in (3, 5):
    sys.exit(__doc__.strip().splitlines()[-1])
netlist_path, timing_path = sys.argv[1:3]
edge, limit = (float(sys.argv[3]), float(sys.argv[4])) if len(sys.argv) == 5 else (450.0, 60.0)


def fail(text):
    print("port lag: FAIL %s" % text)
    sys.exit(1)


try:
    netlist = open(netlist_path).read()
    timing = open(timing_path).read().splitlines()
except (OSError, UnicodeDecodeError) as error:
    fail(str(error))

# Cell instances with their connections
instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", netlist, re.S | re.M)
if not instances:
    fail("%s has no cell instance" % netlist_path)


def connections(body):
    return {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}


sibling_nets = {connections(body).get("Y") for cell, name, body in instances if name.strip().endswith("_ports")}
sibling_nets.discard(None)
if not sibling_nets:
    fail("%s has no port branch buffer (*_ports)" % netlist_path)
registers = sorted(name.lstrip("\\").strip() + "/CLK" for cell, name, body in instances
                   if connections(body).get("CLK") in sibling_nets)
if not registers:
    fail("no register is clocked from a port branch buffer")

# Sign-off's sink latencies of clk_s
sinks = {}
for line in timing:
    fields = line.split("\t")
    if fields[0] == "sink" and len(fields) >= 4 and fields[1] == "clk_s":
        try:
            sinks[fields[2]] = float(fields[3]) * 1000
        except ValueError:
            fail("unparsed sink row: %s" % line)
missing = [register for register in registers if register not in sinks]
if not sinks or missing:
    fail("%d of %d port registers have no clk_s sink latency in %s" % (len(missing), len(registers), timing_path))

mean = sum(sinks[register] for register in registers) / len(registers)
lag = edge - mean
print("port lag: %d clk_s port registers on %d branch buffers, mean %.1f ps over sign-off's sinks,"
      " all %d clk_s registers %.1f ps" % (len(registers), len(sibling_nets), mean, len(sinks),
                                           sum(sinks.values()) / len(sinks)))
if lag >= limit:
    fail("lag %.1f ps to the %.0f ps edge, limit %.0f ps" % (lag, edge, limit))
print("port lag: pass, lag %.1f ps to the %.0f ps edge, limit %.0f ps" % (lag, edge, limit))
