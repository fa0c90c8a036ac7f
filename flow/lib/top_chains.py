"""Trace the top's scan chains through its own segments, the partitions and the bypass multiplexers."""

import argparse
import collections
import gzip
import itertools
import re
import sys

sys.setrecursionlimit(100000)

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^(){},\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)


def bare(name):
    return name[1:] if name.startswith("\\") else name


def read_liberty(paths):
    """Output functions and input pins of every cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = direction = None
            for line in handle:
                words = line.replace("(", " ( ").replace(")", " ) ").split()
                if len(words) >= 3 and words[0] == "cell" and words[1] == "(":
                    cell = words[2].strip('"')
                    cells.setdefault(cell, {"inputs": set(), "outputs": set(), "functions": {}})
                elif cell and len(words) >= 3 and words[0] in ("pin", "bus") and words[1] == "(":
                    pin = words[2].strip('"')
                elif cell and pin and "direction" in line:
                    direction = line.split(":")[1].strip().rstrip(";").strip()
                    if direction == "input":
                        cells[cell]["inputs"].add(pin)
                    elif direction == "output":
                        cells[cell]["outputs"].add(pin.split("[")[0])
                elif cell and pin and re.match(r"\s*function\s*:", line):
                    text = line.split(":", 1)[1].strip().rstrip(";").strip().strip('"')
                    expression = text.replace("!", " not ").replace("*", " and ").replace("+", " or ")
                    cells[cell]["functions"][pin] = compile(expression.strip(), cell + "." + pin, "eval")
    return cells


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    masters = {}
    pins = collections.defaultdict(dict)
    loads = collections.defaultdict(list)
    drivers = {}
    aliases = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.split()[0] in ("input", "output", "inout", "wire"):
            continue
        assign = ASSIGN.match(statement)
        if assign:
            aliases.append((bare(assign.group(1)), bare(assign.group(2))))
            continue
        match = STATEMENT.match(statement)
        if not match:
            continue
        master, name = match.group(1), bare(match.group(2))
        masters[name] = master
        for pin, net in CONNECTION.findall(match.group(3)):
            if net.startswith("{"):
                parts = [bare(part.strip()) for part in net[1:-1].split(",")]
                for index, part in enumerate(parts):
                    pins[name]["%s[%d]" % (pin, len(parts) - 1 - index)] = part
            else:
                pins[name][pin] = bare(net)
    return masters, pins, aliases


class Design:
    def __init__(self, netlist, liberty, cfg_pattern, cfg):
        self.masters, self.pins, aliases = read_netlist(netlist)
        self.cells = liberty
        self.cfg_pattern = re.compile(cfg_pattern)
        self.cfg = cfg
        self.loads = collections.defaultdict(list)
        self.driver = {}
        for name, connections in self.pins.items():
            info = self.cells.get(self.masters[name])
            for pin, net in connections.items():
                if info is not None and (pin in info["functions"] or pin.split("[")[0] in info["outputs"]):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for target, source in aliases:
            self.loads[source].append(("=", target))
        self.values = {}

    def value(self, net):
        """Constant value of a net under the SCANCFG setting, or None."""
        if net in self.values:
            return self.values[net]
        self.values[net] = None
        result = None
        if net in ("1'b1", "1'h1"):
            result = True
        elif net in ("1'b0", "1'h0"):
            result = False
        elif net in self.driver:
            name, pin = self.driver[net]
            master = self.masters[name]
            match = self.cfg_pattern.match(name)
            if match and master.startswith("DFF"):
                stored = bool(self.cfg >> int(match.group(1)) & 1)
                result = (not stored) if pin == "QN" else stored
            elif master.startswith("TIEHI"):
                result = True
            elif master.startswith("TIELO"):
                result = False
            elif master in self.cells and not master.startswith(("SDF", "DFF", "DLL", "DHL", "ICG")):
                inputs = {}
                for input_pin in self.cells[master]["inputs"]:
                    inputs[input_pin] = self.value(self.pins[name].get(input_pin, ""))
                    if inputs[input_pin] is None:
                        break
                else:
                    result = bool(eval(self.cells[master]["functions"][pin], {}, inputs))
        self.values[net] = result
        return result

    def root(self, net):
        """The net behind a line of non-inverting buffers."""
        while net in self.driver:
            name, pin = self.driver[net]
            if not self.masters[name].startswith(("BUF", "HB")):
                break
            net = self.pins[name].get("A", "")
        return net

    def forward(self, net, chain):
        """Scan stages reached from a net through logic that passes it on: (kind, instance, inverted)."""
        found = []
        queue = [(net, False)]
        seen = set()
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if name == "=":
                    if pin == "scan_out[%d]" % chain:
                        found.append(("port", None, inverted))
                    queue.append((pin, inverted))
                    continue
                master = self.masters[name]
                if master == "lsu_bank":
                    # a partition that SCANCFG leaves out still sees the chain, which its bypass passes on
                    left_out = self.cfg >> int(re.search(r"(\d+)$", name).group(1)) & 1
                    if pin == "scan_in[%d]" % chain and not left_out:
                        found.append(("partition", name, inverted))
                    continue
                if master.startswith("SDF"):
                    if pin == "SI":
                        found.append(("flop", name, inverted))
                    continue
                if master.startswith("DLL"):
                    if pin == "D":
                        found.append(("latch", name, inverted))
                    continue
                info = self.cells.get(master)
                if info is None or not info["functions"]:
                    continue
                # repair may feed one signal to several pins of a gate through separate buffers
                data = [input_pin for input_pin in info["inputs"]
                        if self.root(self.pins[name].get(input_pin, "")) == self.root(net)]
                sides, unknown = {}, []
                for input_pin in info["inputs"]:
                    if input_pin not in data:
                        sides[input_pin] = self.value(self.pins[name].get(input_pin, ""))
                        if sides[input_pin] is None:
                            unknown.append(input_pin)
                if len(unknown) > 6:
                    continue
                for output_pin, function in info["functions"].items():
                    # The chain passes where every setting of the unknown inputs lets it through alike. Where
                    # only some do, the cell is functional logic that the chain's last flop also feeds.
                    kinds = set()
                    for setting in itertools.product((False, True), repeat=len(unknown)):
                        values = dict(sides, **dict(zip(unknown, setting)))
                        low = eval(function, {}, dict(values, **{pin: False for pin in data}))
                        high = eval(function, {}, dict(values, **{pin: True for pin in data}))
                        kinds.add("blocked" if low == high else ("inverted" if low else "true"))
                    if kinds == {"true"} or kinds == {"inverted"}:
                        out = self.pins[name].get(output_pin)
                        if out is not None:
                            queue.append((out, inverted != (kinds == {"inverted"})))
            if net == "scan_out[%d]" % chain:
                found.append(("port", None, inverted))
        return found


def read_partition(path):
    chains = collections.defaultdict(list)
    totals = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"# chain (\d+): .* scan_out (inverted|true)", line)
            if match:
                totals[int(match.group(1))] = match.group(2) == "inverted"
            if line.startswith("#") or line.startswith("chain"):
                continue
            chain, position, instance, cell, in_inverted, out_inverted = line.rstrip("\n").split("\t")
            chains[int(chain)].append((instance, cell, in_inverted == "1"))
    return chains, totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell views, for their functions")
    parser.add_argument("--partition", required=True, help="the partition's chain definition")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--scancfg", type=lambda text: int(text, 0), default=0)
    parser.add_argument("--scancfg-register", default=r"^u_tap\.scancfg\[(\d+)\]")
    parser.add_argument("--tolerance", type=float, default=0.05, help="allowed spread of lengths")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = Design(args.netlist, read_liberty(args.liberty), args.scancfg_register, args.scancfg)
    partition, partition_totals = read_partition(args.partition)
    summary, rows, lengths, segments = [], [], [], []
    for chain in range(args.chains):
        cells = []
        order = []
        net, inverted = "scan_in[%d]" % chain, False
        while True:
            found = design.forward(net, chain)
            if len(found) != 1:
                sys.exit("chain %d: %d ways on from net %s: %s" % (chain, len(found), net, found))
            kind, instance, step = found[0]
            inverted = inverted != step
            if kind == "port":
                break
            if kind == "partition":
                order.append(instance)
                for name, cell, held in partition[chain]:
                    cells.append(("%s/%s" % (instance, name), cell, inverted != held))
                inverted = inverted != partition_totals[chain]
                net = design.pins[instance]["scan_out[%d]" % chain]
            elif kind == "flop":
                if order:
                    sys.exit("chain %d: top flop %s after a partition" % (chain, instance))
                cells.append((instance, design.masters[instance], inverted))
                inverted = not inverted
                net = design.pins[instance]["QN"]
            else:
                net = design.pins[instance]["Q"]
            if len(cells) > 10 * len(design.masters):
                sys.exit("chain %d does not end" % chain)
        own = sum(1 for name, cell, held in cells if "/" not in name)
        segments.append(own)
        lengths.append(len(cells))
        summary.append("# chain %d: scan_in[%d] to scan_out[%d], %d flops (%d in the top, then %s), "
                       "SCANCFG %02x, scan_out %s"
                       % (chain, chain, chain, len(cells), own, " ".join(order) or "no partition", args.scancfg,
                          "inverted" if inverted else "true"))
        for position, (instance, master, held) in enumerate(cells, 1):
            rows.append("%d\t%d\t%s\t%s\t%d\t%d" % (chain, position, instance, master, held, held != inverted))

    with open(args.out, "w") as out:
        out.write("\n".join(summary) + "\n")
        out.write("# position 1 is next to scan_in; in_inverted: held bit against scan_in; "
                  "out_inverted: bit at scan_out against the held bit\n")
        out.write("chain\tposition\tinstance\tcell\tin_inverted\tout_inverted\n")
        out.write("\n".join(rows) + "\n")
    print("\n".join(summary))

    for name, values in (("top segment", segments), ("chain", lengths)):
        if min(values) < (1 - args.tolerance) * max(values):
            sys.exit("%s lengths %s spread beyond %.0f%%" % (name, values, 100 * args.tolerance))


if __name__ == "__main__":
    main()
