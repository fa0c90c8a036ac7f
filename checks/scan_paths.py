#!/usr/bin/env python3
"""Show that a partition's chain inputs reach no register but through a scan input, and that
every lockup latch on a chain gives half a shift cycle of hold.

Each scan_in port may reach, through buffers and inverters, only the D pin of a lockup
latch, and each such latch only SI pins of scan flip-flops, whose SE pins all hang on
scan_en. With scan_en held low, nothing that enters at scan_in is then captured.

A lockup latch holds its bit for half a cycle when it opens at the edge at which the flop
that it feeds samples, on that flop's clock, or when it closes at the edge at which the flop
that feeds it launches, on that flop's clock. A latch at a chain input is fed from another
level's clock tree, so only the first form serves there.
"""

import argparse
import collections
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^(){},\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)
PASSING = {"BUF": ("A", "Y"), "HB": ("A", "Y"), "INV": ("A", "Y")}
OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}

# latch cells and whether each is open while its clock pin is high
LATCHES = {"DHL": True, "DLL": False}
# scan flops and whether each samples at the rising edge of its clock pin
FLOPS = {"SDFH": True, "SDFL": False}
# cells that pass a clock on: input, output, inverting
CLOCK_PASSING = {"BUF": ("A", "Y", False), "HB": ("A", "Y", False), "CKINV": ("A", "Y", True),
                 "INV": ("A", "Y", True), "ICG": ("CLK", "GCLK", False)}


def bare(name):
    return name[1:] if name.startswith("\\") else name


def kind_of(master, table):
    return next((value for prefix, value in table.items() if master.startswith(prefix)), None)


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    masters, pins, drivers = {}, {}, {}
    loads = collections.defaultdict(list)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire"):
            continue
        assign = ASSIGN.match(statement)
        if assign:
            loads[bare(assign.group(2))].append(("=", bare(assign.group(1))))
            drivers[bare(assign.group(1))] = ("=", bare(assign.group(2)))
            continue
        match = STATEMENT.match(statement)
        if not match:
            continue
        name = bare(match.group(2))
        masters[name] = match.group(1)
        pins[name] = {pin: bare(net) for pin, net in CONNECTION.findall(match.group(3))}
        for pin, net in pins[name].items():
            loads[bare(net)].append((name, pin))
            if pin in OUTPUTS:
                drivers[bare(net)] = (name, pin)
    return masters, pins, loads, drivers


def reached(net, masters, pins, loads):
    """Pins that a net reaches through buffers and inverters."""
    found, queue, seen = [], [net], set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            if name == "=":
                queue.append(pin)
                continue
            if pin in OUTPUTS:
                continue
            kind = kind_of(masters[name], PASSING)
            if kind and pin == kind[0]:
                queue.append(pins[name][kind[1]])
            else:
                found.append((name, pin))
    return found


def source(net, masters, pins, drivers):
    """The driver behind buffers and inverters: (instance, pin), or (None, net) for a port."""
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        name, pin = drivers[net]
        if name == "=":
            net = pin
            continue
        kind = kind_of(masters[name], PASSING)
        if not kind or pin != kind[1]:
            return name, pin
        net = pins[name][kind[0]]
    return None, net


def clock_of(name, masters, pins, drivers):
    """Root of the clock at an instance's CLK pin, through buffers, inverters and clock gates,
    and whether it arrives inverted."""
    net, inverted, seen = pins[name].get("CLK", ""), False, set()
    while net in drivers and net not in seen:
        seen.add(net)
        driver, pin = drivers[net]
        if driver == "=":
            net = pin
            continue
        kind = kind_of(masters[driver], CLOCK_PASSING)
        if not kind or pin != kind[1]:
            return "%s/%s" % (driver, pin), inverted
        net, inverted = pins[driver][kind[0]], inverted != kind[2]
    return net, inverted


def edge(rising, inverted):
    return "rising" if rising != inverted else "falling"


def lockup_faults(latch, feeder, masters, pins, loads, drivers):
    """Faults of one lockup latch against the flops on both sides of it."""
    faults = []
    master = masters[latch]
    latch_clock, inverted = clock_of(latch, masters, pins, drivers)
    opening = edge(LATCHES[master[:3]], inverted)
    closing = "falling" if opening == "rising" else "rising"

    launch = None
    if feeder is not None and kind_of(masters[feeder], FLOPS) is not None:
        launch_clock, launch_inverted = clock_of(feeder, masters, pins, drivers)
        launch = (launch_clock, edge(kind_of(masters[feeder], FLOPS), launch_inverted))
    launched_here = launch == (latch_clock, closing)

    for flop, pin in reached(pins[latch]["Q"], masters, pins, loads):
        if kind_of(masters[flop], FLOPS) is None or pin != "SI":
            continue
        capture_clock, capture_inverted = clock_of(flop, masters, pins, drivers)
        capture = (capture_clock, edge(kind_of(masters[flop], FLOPS), capture_inverted))
        if capture == (latch_clock, opening) or launched_here:
            continue
        origin = ("%s, which launches at the %s edge of %s" % (feeder, launch[1], launch[0])
                  if launch else "another level's tree")
        faults.append("lockup %s (%s) opens at the %s edge of %s, but %s samples at the %s edge of %s "
                      "and the bit comes from %s: no half cycle of hold margin"
                      % (latch, master, opening, latch_clock, flop, capture[1], capture[0], origin))
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, required=True)
    args = parser.parse_args()

    masters, pins, loads, drivers = read_netlist(args.netlist)
    faults = []
    input_latches = set()
    for chain in range(args.chains):
        port = "scan_in[%d]" % chain
        found = reached(port, masters, pins, loads)
        if not found:
            faults.append("%s reaches nothing" % port)
        for name, pin in found:
            if kind_of(masters[name], LATCHES) is not None and pin == "D":
                input_latches.add(name)
            else:
                faults.append("%s reaches %s/%s (%s)" % (port, name, pin, masters[name]))
    for latch in sorted(input_latches):
        found = reached(pins[latch]["Q"], masters, pins, loads)
        if not found:
            faults.append("lockup %s drives nothing" % latch)
        for name, pin in found:
            if not (kind_of(masters[name], FLOPS) is not None and pin == "SI"):
                faults.append("lockup %s reaches %s/%s (%s)" % (latch, name, pin, masters[name]))

    # every latch that feeds a scan input, at a chain input or between two flops
    chain_latches = set(input_latches)
    for name, master in masters.items():
        if kind_of(master, LATCHES) is not None and "Q" in pins[name]:
            if any(pin == "SI" for _, pin in reached(pins[name]["Q"], masters, pins, loads)):
                chain_latches.add(name)
    for latch in sorted(chain_latches):
        feeder, origin = source(pins[latch].get("D", ""), masters, pins, drivers)
        if latch not in input_latches and (feeder is None or kind_of(masters[feeder], FLOPS) is None):
            faults.append("lockup %s is fed by %s, not by a scan flop or a chain input"
                          % (latch, "%s/%s" % (feeder, origin) if feeder else origin))
            continue
        faults.extend(lockup_faults(latch, feeder, masters, pins, loads, drivers))

    enables = reached("scan_en", masters, pins, loads)
    on_enable = {name for name, pin in enables if pin == "SE"}
    flops = [name for name, master in masters.items() if master.startswith("SDF")]
    for name in flops:
        if name not in on_enable:
            faults.append("scan flop %s has its SE off scan_en" % name)

    print("scan paths: %d chain inputs, %d lockup latches, %d of them at chain inputs, %d scan flops on scan_en"
          % (args.chains, len(chain_latches), len(input_latches), len(flops)))
    if faults:
        print("\n".join(faults[:20]))
        sys.exit("scan paths: %d faults" % len(faults))


if __name__ == "__main__":
    main()
