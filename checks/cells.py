#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
STANDARD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(\w+)$")
PHYSICAL_KINDS = (("filler", ("FILLER_", "FILLERxp5_")), ("decap", ("DECAP",)), ("tap", ("TAPCELL_",)))
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "parameter", "localparam"}


class NetlistError(Exception):
    pass


def plain_text(text):
    # Escaped names may hold any character, semicolons and parentheses too, so each is
    # swapped for a plain word before the statements are split.
    names = {}

    def swap(match):
        word = "escaped_name_%d" % len(names)
        names[word] = match.group(1)
        return word + " "

    text = re.sub(r"\\(\S+)(\s|$)", swap, text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S), names


def module_bodies(text):
    bodies = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        name = match.group(1)
        if name in bodies:
            raise NetlistError("module %s is defined twice" % name)
        bodies[name] = match.group(2)
    if re.search(r"\bmodule\b", re.sub(r"\bmodule\s+\w+.*?\bendmodule\b", " ", text, flags=re.S)):
        raise NetlistError("a module has no endmodule")
    return bodies


def instances(body, names):
    # the port list ends at the first semicolon
    statements = body.split(";")[1:]
    for statement in statements:
        words = statement.split()
        if not words or words[0] in KEYWORDS:
            continue
        match = re.match(r"\s*(\w+)\s+(\w+)\s*\(", statement)
        if not match:
            raise NetlistError("unparsed statement: %s" % " ".join(words)[:120])
        if statement.count("(") != statement.count(")"):
            raise NetlistError("unbalanced parentheses in instance %s" % names.get(match.group(2), match.group(2)))
        yield names.get(match.group(1), match.group(1)), names.get(match.group(2), match.group(2))


def physical_kind(cell):
    for kind, prefixes in PHYSICAL_KINDS:
        if cell.startswith(prefixes):
            return kind
    return None


def count_level(path, top, macros):
    with open(path) as handle:
        text, names = plain_text(handle.read())
    bodies = module_bodies(text)
    bodies = {names.get(word, word): body for word, body in bodies.items()}
    if top not in bodies:
        raise NetlistError("no module %s in %s" % (top, path))

    counts = {"logic": dict.fromkeys(FLAVORS.values(), 0), "physical": {}}
    excluded = {}
    pending = [top]
    while pending:
        for cell, name in instances(bodies[pending.pop()], names):
            if cell in bodies:
                pending.append(cell)
                continue
            standard = STANDARD_CELL.match(cell)
            if standard:
                if standard.group(2) not in FLAVORS:
                    raise NetlistError("%s (%s) has no known threshold flavor" % (name, cell))
                flavor = FLAVORS[standard.group(2)]
                kind = physical_kind(cell)
                if kind:
                    counts["physical"].setdefault(kind, dict.fromkeys(FLAVORS.values(), 0))[flavor] += 1
                else:
                    counts["logic"][flavor] += 1
            elif any(fnmatch.fnmatchcase(cell, pattern) for pattern in macros):
                excluded[cell] = excluded.get(cell, 0) + 1
            else:
                raise NetlistError("%s (%s) is neither a standard cell nor a listed macro" % (name, cell))
    return counts, excluded


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description="Share of each threshold flavor among the standard cells of a netlist.")
    parser.add_argument("--netlist", nargs=2, action="append", metavar=("TOP", "FILE"), required=True,
                        help="the top module of a level and its netlist; one level for each use")
    parser.add_argument("--slvt-limit", type=float, required=True, help="greatest SLVT share of the cells of a level, in percent")
    parser.add_argument("--macro", action="append", default=[], help="cell names left out of the count, as glob patterns")
    arguments = parser.parse_args()

    failed = False
    for top, path in arguments.netlist:
        try:
            counts, excluded = count_level(path, top, arguments.macro)
        except (OSError, NetlistError) as error:
            print("cells: %s: %s" % (top, error))
            failed = True
            continue

        physical = {flavor: sum(kind[flavor] for kind in counts["physical"].values()) for flavor in FLAVORS.values()}
        every = {flavor: counts["logic"][flavor] + physical[flavor] for flavor in FLAVORS.values()}
        total = sum(every.values())
        logic_total = sum(counts["logic"].values())
        if total == 0:
            print("cells: %s: no standard cell in %s" % (top, path))
            failed = True
            continue

        print("%s (%s)" % (top, path))
        print("  %-22s %8s %8s %8s %9s %7s" % ("", "RVT", "LVT", "SLVT", "total", "SLVT %"))
        rows = [("every standard cell", every), ("logic cells alone", counts["logic"])]
        rows += [("  %s" % kind, counts["physical"][kind]) for kind, _ in PHYSICAL_KINDS if kind in counts["physical"]]
        for label, row in rows:
            row_total = sum(row.values())
            print("  %-22s %8d %8d %8d %9d %6.1f%%" % (label, row["RVT"], row["LVT"], row["SLVT"], row_total, share(row["SLVT"], row_total)))
        print("  left out: %s" % (", ".join("%d %s" % (count, cell) for cell, count in sorted(excluded.items())) or "nothing"))

        # the limit counts every standard cell instance, fill, decap and tap cells included
        slvt = share(every["SLVT"], total)
        verdict = "PASS" if slvt <= arguments.slvt_limit else "FAIL"
        print("  %s: SLVT %.1f%% of %d cells against at most %.1f%% (%.1f%% of %d logic cells)" % (
            verdict, slvt, total, arguments.slvt_limit, share(counts["logic"]["SLVT"], logic_total), logic_total))
        failed |= verdict == "FAIL"
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
