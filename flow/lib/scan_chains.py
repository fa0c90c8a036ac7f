"""Trace the scan chains of a flat netlist and write their definition for test."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^(){},\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)

# cells that pass the chain on: input pin, output pin, inverting
PASSING = [("SDF", "SI", "QN", True), ("DHL", "D", "Q", False), ("DLL", "D", "Q", False),
           ("BUF", "A", "Y", False), ("HB", "A", "Y", False), ("INV", "A", "Y", True)]


def bare(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    masters = {}
    loads = collections.defaultdict(list)
    outputs = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire"):
            continue
        assign = ASSIGN.match(statement)
        if assign:
            aliases[bare(assign.group(1))] = bare(assign.group(2))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            continue
        master, name = instance.group(1), bare(instance.group(2))
        masters[name] = master
        for pin, net in PIN.findall(instance.group(3)):
            net = bare(net)
            loads[net].append((name, pin))
            outputs[(name, pin)] = net
    for target, source in aliases.items():
        loads[source].append(("=", target))
        outputs[("=", target)] = target
    return masters, loads, outputs


def role(master):
    for prefix, input_pin, output_pin, inverting in PASSING:
        if master.startswith(prefix):
            return prefix, input_pin, output_pin, inverting
    return None


def next_stage(net, masters, loads, outputs, end_port):
    """Follow buffers and inverters from a net to the next latch or scan input, or to the chain's output port."""
    found = []
    queue = [(net, False)]
    seen = set()
    while queue:
        net, inverted = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == end_port:
            found.append((None, inverted))
        for instance, pin in loads.get(net, []):
            if instance == "=":
                queue.append((pin, inverted))
                continue
            kind = role(masters[instance])
            if kind is None or pin != kind[1]:
                continue
            if kind[0] in ("SDF", "DHL", "DLL"):
                found.append((instance, inverted))
            else:
                queue.append((outputs.get((instance, kind[2])), inverted != kind[3]))
    return found


def trace(chain, masters, loads, outputs):
    start = "scan_in[%d]" % chain
    end = "scan_out[%d]" % chain
    cells = []
    net, inverted = start, False
    while True:
        found = next_stage(net, masters, loads, outputs, end)
        if len(found) != 1:
            sys.exit("chain %d: %d ways on from net %s" % (chain, len(found), net))
        instance, step = found[0]
        inverted = inverted != step
        if instance is None:
            return cells, inverted
        kind = role(masters[instance])
        cells.append((instance, masters[instance], inverted))
        inverted = inverted != kind[3]
        net = outputs.get((instance, kind[2]))
        if net is None or len(cells) > len(masters):
            sys.exit("chain %d: %s drives nothing" % (chain, instance))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--tolerance", type=float, default=0.05, help="allowed spread of chain lengths")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters, loads, outputs = read_netlist(args.netlist)
    summary = []
    rows = []
    lengths = []
    for chain in range(args.chains):
        cells, inverted = trace(chain, masters, loads, outputs)
        flops = [cell for cell in cells if cell[1].startswith("SDF")]
        latches = [cell[0] for cell in cells if cell[1].startswith(("DHL", "DLL"))]
        lengths.append(len(flops))
        summary.append("# chain %d: scan_in[%d] to scan_out[%d], %d flops, lockup %s, scan_out %s"
                       % (chain, chain, chain, len(flops), " ".join(latches) or "none",
                          "inverted" if inverted else "true"))
        for position, (instance, master, stored) in enumerate(flops, 1):
            rows.append("%d\t%d\t%s\t%s\t%d\t%d" % (chain, position, instance, master, stored, stored != inverted))

    with open(args.out, "w") as out:
        out.write("\n".join(summary) + "\n")
        out.write("# position 1 is next to scan_in; in_inverted: held bit against scan_in; "
                  "out_inverted: bit at scan_out against the held bit\n")
        out.write("chain\tposition\tinstance\tcell\tin_inverted\tout_inverted\n")
        out.write("\n".join(rows) + "\n")
    print("\n".join(summary))

    if min(lengths) < (1 - args.tolerance) * max(lengths):
        sys.exit("chain lengths %s spread beyond %.0f%%" % (lengths, 100 * args.tolerance))


if __name__ == "__main__":
    main()
