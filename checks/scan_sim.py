"""Plan and check the scan shift simulations against the chain definitions."""

import argparse
import re
import sys

CHAINS = 8
PATTERN_BITS = 1024
HEADER = re.compile(r"^# chain (\d+): scan_in\[(\d+)\] to scan_out\[(\d+)\], (\d+) flops, lockup (.+), "
                    r"scan_out (inverted|true)$")
TOP_HEADER = re.compile(r"^# chain (\d+): scan_in\[(\d+)\] to scan_out\[(\d+)\], (\d+) flops \((\d+) in the top, "
                        r"then ([^)]*)\), SCANCFG ([0-9a-f]{2}), scan_out (inverted|true)$")
COLUMNS = "chain\tposition\tinstance\tcell\tin_inverted\tout_inverted"
PARTITION = re.compile(r"^u_bank([0-7])[./]")
LOG_LINE = re.compile(r"^(\d+) ([01]{8}) ([01xz]{8})$")


class Failure(Exception):
    pass


def read_definitions(path, every_flop):
    """Chain headers and rows of a file written by flow/lib/scan_chains.py or flow/lib/top_chains.py."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure("cannot read the chain definitions: %s" % error)
    chains = {}
    rows = {chain: [] for chain in range(CHAINS)}
    for number, line in enumerate(lines, 1):
        header = HEADER.match(line)
        top_header = TOP_HEADER.match(line)
        if header or top_header:
            chain, port_in, port_out, flops = (header or top_header).groups()[0:4]
            if not int(chain) == int(port_in) == int(port_out):
                raise Failure("%s:%d: chain %s joins ports %s and %s" % (path, number, chain, port_in, port_out))
            polarity = (header or top_header).groups()[-1]
            chains[int(chain)] = {"flops": int(flops), "inverted": polarity == "inverted"}
            if top_header:
                own, order, setting = top_header.groups()[4:7]
                chains[int(chain)].update(own=int(own), order=order.split(), scancfg=int(setting, 16))
        elif line.startswith("# position 1 is next to scan_in;") or line == COLUMNS:
            continue
        else:
            fields = line.split("\t")
            if len(fields) != 6 or not all(field.isdigit() for field in fields[0:2] + fields[4:6]):
                raise Failure("%s:%d: cannot read the line %r" % (path, number, line))
            chain, position, instance, cell, in_inverted, out_inverted = fields
            if int(chain) not in rows or in_inverted not in "01" or out_inverted not in "01":
                raise Failure("%s:%d: cannot read the line %r" % (path, number, line))
            rows[int(chain)].append((int(position), instance, cell, in_inverted == "1", out_inverted == "1"))
    if sorted(chains) != list(range(CHAINS)):
        raise Failure("%s: headers for chains %s, expected 0 to %d" % (path, sorted(chains), CHAINS - 1))
    for chain in range(CHAINS):
        positions = [row[0] for row in rows[chain]]
        if positions != list(range(1, len(positions) + 1)):
            raise Failure("%s: the positions of chain %d do not run from 1 up" % (path, chain))
        if every_flop and len(positions) != chains[chain]["flops"]:
            raise Failure("%s: chain %d lists %d flops under a header of %d"
                          % (path, chain, len(positions), chains[chain]["flops"]))
        for position, instance, cell, in_inverted, out_inverted in rows[chain]:
            if (in_inverted != out_inverted) != chains[chain]["inverted"]:
                raise Failure("%s: chain %d position %d disagrees with the chain's scan_out polarity"
                              % (path, chain, position))
        chains[chain]["rows"] = rows[chain]
    return chains


def bank_expectation(bank):
    return {chain: (bank[chain]["flops"], bank[chain]["inverted"]) for chain in range(CHAINS)}


def top_segments(top, bank):
    """Flops and polarity of the top's own segment of each chain."""
    segments = {}
    for chain in range(CHAINS):
        header = top[chain]
        own = len([row for row in header["rows"] if not PARTITION.match(row[1])])
        flops = header["flops"]
        if "own" in header:
            # the chain as the file's SCANCFG left it, with the partitions it names
            kept = ["u_bank%d" % partition for partition in range(CHAINS) if not header["scancfg"] >> partition & 1]
            if sorted(header["order"]) != kept:
                raise Failure("top chain %d: partitions %s under SCANCFG %02x"
                              % (chain, " ".join(header["order"]), header["scancfg"]))
            if header["rows"] and len(header["rows"]) != flops:
                raise Failure("top chain %d: %d flops listed under a header of %d" % (chain, len(header["rows"]), flops))
            if header["rows"] and own != header["own"]:
                raise Failure("top chain %d: %d of the top's flops listed, %d in its header" % (chain, own, header["own"]))
            if flops != header["own"] + len(kept) * bank[chain]["flops"]:
                raise Failure("top chain %d: %d flops do not add up to its segment and partitions" % (chain, flops))
            own = header["own"]
            inverted = header["inverted"] != (len(kept) % 2 == 1 and bank[chain]["inverted"])
        elif flops == own:
            inverted = header["inverted"]
        elif flops == own + CHAINS * bank[chain]["flops"]:
            inverted = header["inverted"] != (CHAINS % 2 == 1 and bank[chain]["inverted"])
        else:
            raise Failure("top chain %d: %d flops in its header and %d of the top's own in its rows fit neither "
                          "the segment alone nor the whole chain" % (chain, flops, own))
        segments[chain] = (own, inverted)
    return segments


def top_expectation(top, bank, scancfg):
    segments = top_segments(top, bank)
    expected = {}
    for chain in range(CHAINS):
        flops, inverted = segments[chain]
        for partition in range(CHAINS):
            if not scancfg >> partition & 1:
                flops += bank[chain]["flops"]
                inverted = inverted != bank[chain]["inverted"]
        expected[chain] = (flops, inverted)
    return expected


def read_log(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure("cannot read the shift log: %s" % error)
    if not lines or not lines[0].startswith("# scancfg "):
        raise Failure("%s: no scancfg line" % path)
    setting = lines[0].split()[2]
    inputs = [[] for _ in range(CHAINS)]
    outputs = [[] for _ in range(CHAINS)]
    for number, line in enumerate(lines[1:], 2):
        match = LOG_LINE.match(line)
        if not match or int(match.group(1)) != number - 1:
            raise Failure("%s:%d: cannot read the line %r" % (path, number, line))
        for chain in range(CHAINS):
            inputs[chain].append(match.group(2)[CHAINS - 1 - chain])
            outputs[chain].append(match.group(3)[CHAINS - 1 - chain])
    return setting, ["".join(bits) for bits in inputs], ["".join(bits) for bits in outputs]


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def measure(inputs, outputs):
    """Delay and polarity at which the outputs repeat the inputs, found from the last 64 outputs.

    Before shift edge n a chain of L flops shows the bit that entered at edge n - L,
    so the delay in lines is the number of flops.
    """
    count = len(outputs)
    window = outputs[-64:]
    if len(window) < 64 or not set(window) <= set("01"):
        return None
    found = []
    for inverted, wanted in ((False, window), (True, invert(window))):
        start = inputs.find(wanted)
        while start >= 0:
            delay = count - 64 - start
            expected = inputs[:count - delay]
            if inverted:
                expected = invert(expected)
            if outputs[delay:] == expected:
                found.append((delay, inverted))
            start = inputs.find(wanted, start + 1)
    return found[0] if len(found) == 1 else None


def check_log(path, expectation, label):
    setting, inputs, outputs = read_log(path)
    failures = []
    print("%s (SCANCFG %s), %d shift cycles" % (label, setting, len(inputs[0])))
    print("  chain  defined  polarity   measured  polarity   bits compared  result")
    measured = {}
    for chain in range(CHAINS):
        flops, inverted = expectation[chain]
        result = measure(inputs[chain], outputs[chain])
        measured[chain] = result
        if result is None:
            shown = ("none", "", 0)
            verdict = "FAIL"
            failures.append("%s chain %d: scan_out never repeats scan_in" % (label, chain))
        else:
            length, polarity = result
            shown = (str(length), "inverted" if polarity else "true", len(inputs[chain]) - length)
            verdict = "pass" if (length, polarity) == (flops, inverted) else "FAIL"
            if verdict == "FAIL":
                failures.append("%s chain %d: %d flops %s measured, %d %s defined"
                                % (label, chain, length, shown[1], flops, "inverted" if inverted else "true"))
            if shown[2] < PATTERN_BITS // 2:
                verdict = "FAIL"
                failures.append("%s chain %d: only %d bits compared" % (label, chain, shown[2]))
        print("  %5d  %7d  %-8s   %8s  %-8s   %13d  %s"
              % (chain, flops, "inverted" if inverted else "true", shown[0], shown[1], shown[2], verdict))
    return setting, inputs, measured, failures


def check_held(path, inputs, definitions):
    """The bit held in every listed flop after the last shift edge."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure("cannot read the held bits: %s" % error)
    held = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise Failure("%s:%d: cannot read the line %r" % (path, number, line))
        held[(int(fields[0]), int(fields[1]))] = fields[2]
    failures = []
    checked = 0
    for chain in range(CHAINS):
        count = len(inputs[chain])
        for position, instance, cell, in_inverted, _ in definitions[chain]["rows"]:
            value = held.get((chain, position))
            entered = count - position
            if entered < 0:
                continue
            wanted = str(int(inputs[chain][entered] == "1") ^ int(in_inverted) ^ 1)
            checked += 1
            if value != wanted:
                failures.append("chain %d position %d (%s): QN is %s, expected %s"
                                % (chain, position, instance, value, wanted))
    if len(held) != checked:
        failures.append("%d flops dumped, %d defined" % (len(held), checked))
    print("held bits: %d flops read after the last shift edge, %d differ from the definitions"
          % (checked, len(failures)))
    if len(failures) > 10:
        failures = failures[:10] + ["%d more flops differ" % (len(failures) - 10)]
    return failures


def write_probes(definitions, path):
    """One line of the testbench for each listed flop, which prints its QN."""
    with open(path, "w") as out:
        for chain in range(CHAINS):
            for position, instance, cell, _, _ in definitions[chain]["rows"]:
                if not cell.startswith("SDF"):
                    raise Failure("chain %d position %d: %s is not a scan flop with QN" % (chain, position, cell))
                scope, _, name = instance.rpartition("/")
                out.write('$fdisplay(held_file, "%d %d %%b", dut.%s\\%s .QN);\n'
                          % (chain, position, scope + "." if scope else "", name))


def held_setting(top):
    """The SCANCFG under which the top's rows were listed, if they were."""
    if not top[0]["rows"]:
        return None
    if "scancfg" in top[0]:
        return top[0]["scancfg"]
    return 0 if top[0]["flops"] == len(top[0]["rows"]) else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["plan", "probes", "check"])
    parser.add_argument("--bank", required=True, help="chain definitions of the partition")
    parser.add_argument("--top", help="chain definitions of the top")
    parser.add_argument("--scancfg", action="append", default=[], help="SCANCFG setting of a top run, in hex")
    parser.add_argument("--log", action="append", default=[], help="shift log of one run")
    parser.add_argument("--held", help="held bits after the run under the definitions' own SCANCFG")
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        bank = read_definitions(args.bank, True)
        top = read_definitions(args.top, False) if args.top else None

        if args.action == "plan":
            if top is None:
                print("+cycles=%d" % (max(flops for flops, _ in bank_expectation(bank).values()) + PATTERN_BITS))
                return
            plusargs = ["+configs=%d" % len(args.scancfg)]
            for index, setting in enumerate(args.scancfg):
                expected = top_expectation(top, bank, int(setting, 16))
                plusargs += ["+scancfg%d=%s" % (index, setting),
                             "+cycles%d=%d" % (index, max(flops for flops, _ in expected.values()) + PATTERN_BITS)]
                if int(setting, 16) == held_setting(top):
                    plusargs.append("+held_config=%d" % index)
            print(" ".join(plusargs))
            return

        if args.action == "probes":
            write_probes(top or bank, args.out)
            return

        failures = []
        if top is None:
            if len(args.log) != 1:
                raise Failure("the partition's check takes one log")
            setting, inputs, _, found = check_log(args.log[0], bank_expectation(bank), "partition")
            failures += found
            if args.held:
                failures += check_held(args.held, inputs, bank)
        else:
            segments = top_segments(top, bank)
            print("top segments: %s flops" % ", ".join(str(segments[chain][0]) for chain in range(CHAINS)))
            runs = {}
            for path in args.log:
                setting = read_log(path)[0]
                expected = top_expectation(top, bank, int(setting, 16))
                _, inputs, measured, found = check_log(path, expected, "top")
                failures += found
                runs[int(setting, 16)] = measured
                if int(setting, 16) == held_setting(top):
                    if not args.held:
                        raise Failure("no held bits for the run under SCANCFG %s" % setting)
                    failures += check_held(args.held, inputs, top)
            if held_setting(top) is None:
                print("held bits: not read, the top's definitions list no flops")
            elif held_setting(top) not in runs:
                failures.append("no run under SCANCFG %02x, for which the top's flops are listed" % held_setting(top))
            if 0 not in runs:
                failures.append("no run with every partition in the chains")
            for setting, measured in sorted(runs.items()):
                if setting == 0 or 0 not in runs:
                    continue
                left_out = [partition for partition in range(CHAINS) if setting >> partition & 1]
                for chain in range(CHAINS):
                    if measured[chain] is None or runs[0][chain] is None:
                        continue
                    shorter = runs[0][chain][0] - measured[chain][0]
                    wanted = len(left_out) * bank[chain]["flops"]
                    print("  SCANCFG %02x: chain %d is %d flops shorter, %d partition flops left out (%s)"
                          % (setting, chain, shorter, wanted, "pass" if shorter == wanted else "FAIL"))
                    if shorter != wanted:
                        failures.append("SCANCFG %02x chain %d: %d flops shorter, expected %d"
                                        % (setting, chain, shorter, wanted))
    except Failure as failure:
        print("SCAN SIM FAIL %s" % failure)
        sys.exit(1)

    for failure in failures:
        print("SCAN SIM FAIL %s" % failure)
    print("SCAN SIM %s" % ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
