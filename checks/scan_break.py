"""Copy a netlist with one scan flop bypassed, to see the scan shift check fail."""

import argparse
import re
import sys


def instance_block(text, name):
    found = re.search(r"^\s*\w+\s+\\?%s\s+\(" % re.escape(name), text, re.M)
    if not found:
        sys.exit("scan_break: %s is not in the netlist" % name)
    return found.start(), text.index(";", found.start())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--position", type=int, default=100)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = {}
    for line in open(args.chains):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 6 and fields[0].isdigit() and int(fields[0]) == args.chain:
            names[int(fields[1])] = fields[2]
    text = open(args.netlist).read()

    # the flop takes the shift input of the flop before it, which drops out of the chain
    start, end = instance_block(text, names[args.position - 1])
    earlier = re.search(r"\.SI\(([^()]+)\)", text[start:end]).group(1)
    start, end = instance_block(text, names[args.position])
    block, count = re.subn(r"\.SI\([^()]+\)", ".SI(%s)" % earlier, text[start:end])
    if count != 1:
        sys.exit("scan_break: %d shift inputs on %s" % (count, names[args.position]))
    with open(args.out, "w") as out:
        out.write(text[:start] + block + text[end:])
    print("scan_break: chain %d drops position %d (%s)" % (args.chain, args.position - 1, names[args.position - 1]))


if __name__ == "__main__":
    main()
