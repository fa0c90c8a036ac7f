"""Write the standard cells that the PDK's Verilog models lack."""

import argparse
import re
import sys

FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER\w*|DECAP\w*|TAPCELL\w*)_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*(?:module|primitive)\s+([A-Za-z_]\w*)\s*(?:\(([^;]*)\))?\s*;(.*?)^\s*end(?:module|primitive)",
                    re.M | re.S)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]*);", re.M)


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)


def defined_modules(paths):
    modules = {}
    for path in paths:
        for match in MODULE.finditer(strip_comments(open(path).read())):
            name, ports, body = match.groups()
            directions = {}
            for direction, names in DIRECTION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            order = [port.strip() for port in (ports or "").split(",") if port.strip()]
            modules[name] = [(port, directions.get(port)) for port in order]
    return modules


def used_cells(paths, defined_here):
    cells = set()
    for path in paths:
        for master, _ in INSTANCE.findall(strip_comments(open(path).read())):
            if FLAVOUR.match(master):
                cells.add(master)
    return cells - defined_here


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlist whose cells are needed")
    parser.add_argument("--models", action="append", required=True, help="file that defines cell or macro models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    models = defined_modules(args.models)
    netlist_modules = set(defined_modules(args.netlist))
    lines = []
    missing = []
    for master in sorted(used_cells(args.netlist, netlist_modules)):
        if master in models:
            continue
        if PHYSICAL.match(master):
            lines += ["module %s;" % master, "endmodule", ""]
            continue
        # The PDK models the RVT flavour only. LVT and SLVT cells share its function.
        flavour = FLAVOUR.match(master)
        twin = flavour and "%s_ASAP7_75t_R" % flavour.group(1)
        if not twin or twin not in models:
            missing.append(master)
            continue
        ports = models[twin]
        if any(direction is None for _, direction in ports):
            sys.exit("cells: %s has a port without a direction" % twin)
        lines.append("module %s (%s);" % (master, ", ".join(port for port, _ in ports)))
        for port, direction in ports:
            lines.append("  %s %s;" % (direction, port))
        connections = ", ".join(".%s(%s)" % (port, port) for port, _ in ports)
        lines.append("  %s u_rvt (%s);" % (twin, connections))
        lines += ["endmodule", ""]

    if missing:
        sys.exit("cells: no model for %s" % " ".join(missing))
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print("cells: %d modules written to %s" % (lines.count("endmodule"), args.out))


if __name__ == "__main__":
    main()
