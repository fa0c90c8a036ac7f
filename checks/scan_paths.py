#!/usr/bin/env python3
"""Show that a partition's chain inputs reach no register but through a scan input.

Each scan_in port may reach, through buffers and inverters, only the D pin of a lockup
latch, and each such latch only SI pins of scan flip-flops, whose SE pins all hang on
scan_en. With scan_en held low, nothing that enters at scan_in is then captured.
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


def bare(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    masters, pins = {}, {}
    loads = collections.defaultdict(list)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire"):
            continue
        assign = ASSIGN.match(statement)
        if assign:
            loads[bare(assign.group(2))].append(("=", bare(assign.group(1))))
            continue
        match = STATEMENT.match(statement)
        if not match:
            continue
        name = bare(match.group(2))
        masters[name] = match.group(1)
        pins[name] = {pin: bare(net) for pin, net in CONNECTION.findall(match.group(3))}
        for pin, net in pins[name].items():
            loads[bare(net)].append((name, pin))
    return masters, pins, loads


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
            kind = next((value for prefix, value in PASSING.items() if masters[name].startswith(prefix)), None)
            if kind and pin == kind[0]:
                queue.append(pins[name][kind[1]])
            else:
                found.append((name, pin))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, required=True)
    args = parser.parse_args()

    masters, pins, loads = read_netlist(args.netlist)
    faults = []
    latches = set()
    for chain in range(args.chains):
        port = "scan_in[%d]" % chain
        found = reached(port, masters, pins, loads)
        if not found:
            faults.append("%s reaches nothing" % port)
        for name, pin in found:
            if masters[name].startswith("DLL") and pin == "D":
                latches.add(name)
            else:
                faults.append("%s reaches %s/%s (%s)" % (port, name, pin, masters[name]))
    for latch in sorted(latches):
        found = reached(pins[latch]["Q"], masters, pins, loads)
        if not found:
            faults.append("lockup %s drives nothing" % latch)
        for name, pin in found:
            if not (masters[name].startswith("SDF") and pin == "SI"):
                faults.append("lockup %s reaches %s/%s (%s)" % (latch, name, pin, masters[name]))

    enables = reached("scan_en", masters, pins, loads)
    on_enable = {name for name, pin in enables if pin == "SE"}
    flops = [name for name, master in masters.items() if master.startswith("SDF")]
    for name in flops:
        if name not in on_enable:
            faults.append("scan flop %s has its SE off scan_en" % name)

    print("scan paths: %d chain inputs, %d lockup latches, %d scan flops on scan_en"
          % (args.chains, len(latches), len(flops)))
    if faults:
        print("\n".join(faults[:20]))
        sys.exit("scan paths: %d faults" % len(faults))


if __name__ == "__main__":
    main()
