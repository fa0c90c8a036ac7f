#!/usr/bin/env python3
"""Show that an asynchronously asserted reset reaches no data input but a synchronizer's.

A reset port, and the output of every flip-flop that it clears or sets through an asynchronous pin,
can change between clock edges. Followed forward through the logic that is not held constant by the
given case analysis, such a net may reach only the data inputs of the listed synchronizer flip-flops.
Any other data, scan, enable or clock-gate input, or a macro's input, that it reaches is reported.
"""

import argparse
import collections
import fnmatch
import gzip
import itertools
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^(){},\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
CONSTANTS = {"1'b0": False, "1'h0": False, "1'b1": True, "1'h1": True}


class CheckError(Exception):
    pass


def bare(name):
    return name[1:] if name.startswith("\\") else name


def expression(text, cell, pin):
    python = text.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    try:
        return compile(python.strip(), cell + "." + pin, "eval")
    except SyntaxError:
        raise CheckError("unparsed function of %s.%s: %s" % (cell, pin, text))


def read_liberty(paths):
    """Pins, output functions and the roles of sequential pins of every cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                words = line.replace("(", " ( ").replace(")", " ) ").split()
                if len(words) >= 3 and words[0] == "cell" and words[1] == "(":
                    cell = words[2].strip('"')
                    cells[cell] = {"inputs": set(), "outputs": set(), "functions": {}, "sequential": False,
                                   "asynchronous": set()}
                    pin = None
                    continue
                if cell is None:
                    continue
                if len(words) >= 3 and words[0] in ("pin", "bus") and words[1] == "(":
                    pin = words[2].strip('"')
                    continue
                if len(words) >= 2 and words[0] in ("ff", "latch", "statetable") and words[1] == "(":
                    cells[cell]["sequential"] = True
                    continue
                if re.match(r"\s*(clear|preset)\s*:", line):
                    text = line.split(":", 1)[1]
                    cells[cell]["asynchronous"].update(re.findall(r"[A-Za-z_]\w*", text))
                    continue
                if pin and re.match(r"\s*direction\s*:", line):
                    direction = line.split(":", 1)[1].strip().rstrip(";").strip()
                    if direction == "input":
                        cells[cell]["inputs"].add(pin)
                    elif direction == "output":
                        cells[cell]["outputs"].add(pin)
                    continue
                if pin and re.match(r"\s*function\s*:", line):
                    text = line.split(":", 1)[1].strip().rstrip(";").strip().strip('"')
                    cells[cell]["functions"][pin] = expression(text, cell, pin)
    return cells


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    modules = re.findall(r"\bmodule\s+(\\\S+|\w+)", text)
    if len(modules) != 1:
        raise CheckError("%s holds %d modules, where a flat netlist holds one" % (path, len(modules)))
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    masters, pins, aliases, ports = {}, collections.defaultdict(dict), [], set()
    for statement in body.split(";"):
        if not statement.strip():
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            if declaration.group(1) == "input":
                for name in declaration.group(5).split(","):
                    name = bare(name.strip())
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        for index in range(min(high, low), max(high, low) + 1):
                            ports.add("%s[%d]" % (name, index))
                    else:
                        ports.add(name)
            continue
        assign = ASSIGN.match(statement)
        if assign:
            aliases.append((bare(assign.group(1)), bare(assign.group(2))))
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise CheckError("unparsed statement: %s" % " ".join(statement.split())[:120])
        master, name = match.group(1), bare(match.group(2))
        masters[name] = master
        for pin, net in CONNECTION.findall(match.group(3)):
            if net.startswith("{"):
                parts = [bare(part.strip()) for part in net[1:-1].split(",")]
                for index, part in enumerate(parts):
                    pins[name]["%s[%d]" % (pin, len(parts) - 1 - index)] = part
            else:
                pins[name][pin] = bare(net)
    return masters, pins, aliases, ports


class Netlist:
    def __init__(self, path, cells, macros):
        self.masters, self.pins, aliases, self.ports = read_netlist(path)
        self.cells = cells
        self.loads = collections.defaultdict(list)
        self.driver = {}
        for name, master in self.masters.items():
            if master not in cells and not any(fnmatch.fnmatchcase(master, pattern) for pattern in macros):
                raise CheckError("%s is of cell %s, which no Liberty file or macro pattern names" % (name, master))
        for name, connections in self.pins.items():
            info = self.cells.get(self.masters[name])
            for pin, net in connections.items():
                if info is not None and pin in info["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for target, source in aliases:
            self.loads[source].append(("=", target))
            self.driver.setdefault(target, ("=", source))
        self.values = {}

    def value(self, net):
        """Constant value of a net under the held ports, or None."""
        if net in CONSTANTS:
            return CONSTANTS[net]
        if net in self.values:
            return self.values[net]
        self.values[net] = None
        result = None
        if net in self.driver:
            name, pin = self.driver[net]
            if name == "=":
                result = self.value(pin)
            else:
                info = self.cells[self.masters[name]]
                if not info["sequential"] and pin in info["functions"]:
                    inputs = {}
                    for input_pin in info["inputs"]:
                        inputs[input_pin] = self.value(self.pins[name].get(input_pin, ""))
                    result = evaluate(info["functions"][pin], inputs)
        self.values[net] = result
        return result

    def passes(self, name, pin, output):
        """Whether a change at one input of a cell can change its output under the held values."""
        info = self.cells[self.masters[name]]
        known = {}
        free = []
        for input_pin in sorted(info["inputs"]):
            if input_pin == pin:
                continue
            value = self.value(self.pins[name].get(input_pin, ""))
            if value is None:
                free.append(input_pin)
            else:
                known[input_pin] = value
        for values in itertools.product((False, True), repeat=len(free)):
            inputs = dict(known, **dict(zip(free, values)))
            low = bool(eval(info["functions"][output], {}, dict(inputs, **{pin: False})))
            high = bool(eval(info["functions"][output], {}, dict(inputs, **{pin: True})))
            if low != high:
                return True
        return False


def evaluate(function, inputs):
    """A function of inputs some of which are unknown: its value if it is the same for all of them."""
    free = [pin for pin, value in inputs.items() if value is None]
    results = set()
    for values in itertools.product((False, True), repeat=len(free)):
        results.add(bool(eval(function, {}, dict(inputs, **dict(zip(free, values))))))
        if len(results) > 1:
            return None
    return results.pop()


def trace(netlist, resets, allowed):
    """Endpoints that each reset reaches, and the path that reaches them."""
    queue = collections.deque((net, [net]) for net in resets)
    seen = set(resets)
    reached = []
    while queue:
        net, path = queue.popleft()
        for name, pin in netlist.loads.get(net, []):
            if name == "=":
                if pin not in seen:
                    seen.add(pin)
                    queue.append((pin, path + [pin]))
                continue
            info = netlist.cells.get(netlist.masters[name])
            if info is None:
                reached.append((name, pin, path))
                continue
            if info["sequential"]:
                if pin in info["asynchronous"]:
                    for output in info["outputs"]:
                        out_net = netlist.pins[name].get(output)
                        if out_net and out_net not in seen:
                            seen.add(out_net)
                            queue.append((out_net, path + ["%s/%s" % (name, pin), out_net]))
                else:
                    reached.append((name, pin, path))
                continue
            for output in info["outputs"]:
                out_net = netlist.pins[name].get(output)
                if not out_net or out_net in seen or output not in info["functions"]:
                    continue
                if netlist.value(out_net) is not None or not netlist.passes(name, pin, output):
                    continue
                seen.add(out_net)
                queue.append((out_net, path + ["%s/%s" % (name, pin), out_net]))
    faults = [item for item in reached if not any(fnmatch.fnmatchcase(item[0], pattern) for pattern in allowed)]
    return reached, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro", action="append", default=[], help="pattern of a macro or block master")
    parser.add_argument("--reset", action="append", required=True, help="asynchronously asserted reset port")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0 or PORT=1, held by case analysis")
    parser.add_argument("--allow", action="append", default=[], help="pattern of a synchronizer flip-flop")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        netlist = Netlist(args.netlist, cells, args.macro)
        for hold in args.hold:
            port, _, value = hold.partition("=")
            if port not in netlist.ports or value not in ("0", "1"):
                raise CheckError("cannot hold %s: no such input port or no value 0 or 1" % hold)
            netlist.values[port] = value == "1"
        for reset in args.reset:
            if reset not in netlist.ports:
                raise CheckError("reset %s is no input port of the netlist" % reset)
        for pattern in args.allow:
            if not any(fnmatch.fnmatchcase(name, pattern) for name in netlist.masters):
                raise CheckError("allowed pattern %s names no instance" % pattern)
        reached, faults = trace(netlist, args.reset, args.allow)
    except CheckError as error:
        print("reset paths: cannot check: %s" % error)
        return 1

    print("reset paths: %s reach %d inputs of registers or macros, %d of them at allowed synchronizers"
          % (", ".join(args.reset), len(reached), len(reached) - len(faults)))
    for name, pin, path in faults[:40]:
        print("  %s/%s (%s) from %s" % (name, pin, netlist.masters[name], " -> ".join(path[:1] + path[-3:])))
    if len(faults) > 40:
        print("  and %d more" % (len(faults) - 40))
    if not reached:
        print("reset paths: FAIL, no reset reaches any register, so the trace found nothing to judge")
        return 1
    if faults:
        print("reset paths: FAIL, %d data inputs take an asynchronous assertion" % len(faults))
        return 1
    print("reset paths: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
