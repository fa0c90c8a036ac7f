#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import gzip
import os
import re
import sys
import tomllib


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return sizes


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    body = match.group(1)
    return [item.strip() for item in re.split(r";\s*\n", body) if item.strip().startswith("-")]


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise SystemExit("floorplan: no UNITS line in %s" % path)
    scale = float(units.group(1))

    die = re.search(r"DIEAREA\s+(.*?);", text)
    if not die:
        raise SystemExit("floorplan: no DIEAREA in %s" % path)
    points = [(float(x) / scale, float(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y = float(match.group(2)) / scale, float(match.group(3)) / scale
        count_x, count_y = int(match.group(4)), int(match.group(5))
        step_x, step_y = float(match.group(6)) / scale, float(match.group(7)) / scale
        rows.append((match.group(1), x, y, count_x, count_y, step_x, step_y))

    components = []
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        if not place:
            components.append((words[1], words[2], None, None, None))
            continue
        components.append((words[1], words[2], float(place.group(2)) / scale, float(place.group(3)) / scale, place.group(4)))

    pins = []
    for item in statements(text, "PINS"):
        words = item.split()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        use = re.search(r"\+\s+USE\s+(\S+)", item)
        special = use is not None and use.group(1) in ("POWER", "GROUND")
        if place:
            pins.append((words[1], float(place.group(2)) / scale, float(place.group(3)) / scale, special))
        else:
            pins.append((words[1], None, None, special))
    return points, rows, components, pins


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def box_of(component, sizes):
    name, master, x, y, orientation = component
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def edge_of(x, y, outline, tolerance):
    xs = [point[0] for point in outline]
    ys = [point[1] for point in outline]
    sides = []
    if abs(y - max(ys)) <= tolerance:
        sides.append("north")
    if abs(y - min(ys)) <= tolerance:
        sides.append("south")
    if abs(x - min(xs)) <= tolerance:
        sides.append("west")
    if abs(x - max(xs)) <= tolerance:
        sides.append("east")
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if abs(y0 - y1) <= tolerance and abs(y - y0) <= tolerance and min(x0, x1) - tolerance <= x <= max(x0, x1) + tolerance:
            sides.append("inner-horizontal")
        if abs(x0 - x1) <= tolerance and abs(x - x0) <= tolerance and min(y0, y1) - tolerance <= y <= max(y0, y1) + tolerance:
            sides.append("inner-vertical")
    return sides


def polygon_area(points):
    total = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--targets", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pending", help="the project's pending list, whose floorplan rows are open misses")
    parser.add_argument("--floorplan-only", action="store_true", help="standard cells are not placed yet")
    parser.add_argument("--netlist", help="synthesized netlist whose cells count towards the utilization")
    args = parser.parse_args()

    with open(args.targets, "rb") as handle:
        targets = tomllib.load(handle)[args.level]

    lef_files = []
    for pattern in targets.get("lef", []) + args.lef:
        found = sorted(glob.glob(os.path.expandvars(pattern)))
        if not found:
            raise SystemExit("floorplan: no LEF matches %s" % pattern)
        lef_files += found
    sizes = read_lef_sizes(lef_files)
    outline, rows, components, pins = read_def(args.def_file)
    failures = []
    results = []

    # every instance placed, every master known
    unknown = sorted({master for _, master, _, _, _ in components if master not in sizes})
    if unknown:
        failures.append("placed: masters without a LEF size: %s" % " ".join(unknown[:10]))
    unplaced = [name for name, master, x, _, _ in components if x is None and not (args.floorplan_only and not matches(master, targets.get("macro_masters", [])))]
    if unplaced:
        failures.append("placed: %d instances are not placed, first %s" % (len(unplaced), unplaced[0]))
    every_cell = [c for c in components if not matches(c[1], targets.get("macro_masters", []))]
    components = [c for c in components if c[2] is not None and c[1] in sizes]

    macro_masters = targets.get("macro_masters", [])
    skip_masters = targets.get("physical_masters", [])
    macros = [c for c in components if matches(c[1], macro_masters)]
    cells = [c for c in components if not matches(c[1], macro_masters) and not matches(c[1], skip_masters)]

    # utilization over the core
    if "utilization" in targets:
        if not rows:
            failures.append("utilization: no rows in the DEF, so the core area is unknown")
        else:
            xs = [row[1] for row in rows]
            ys = [row[2] for row in rows]
            row_height = sizes.get(rows[0][0], (0.0, 0.27))[1]
            core_box = (min(xs), min(ys), max(row[1] + row[3] * row[5] for row in rows), max(ys) + row_height)
            core_area = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1])
            used = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in macros)
            if args.netlist:
                masters = re.findall(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", read_text(args.netlist), re.M)
                synthesized = [m for m in masters if m in sizes and not matches(m, macro_masters)]
                if not synthesized:
                    failures.append("utilization: no cell of a known master in %s" % args.netlist)
                used += sum(sizes[m][0] * sizes[m][1] for m in synthesized)
            else:
                used += sum(sizes[c[1]][0] * sizes[c[1]][1] for c in cells)
            utilization = used / core_area
            low, high = targets["utilization"]
            results.append("utilization %.3f (cells and macros %.0f um2 over a core of %.0f um2)" % (utilization, used, core_area))
            if not low <= utilization <= high:
                failures.append("utilization: %.3f is outside %.2f to %.2f" % (utilization, low, high))

    # outline
    if "outline_um" in targets:
        xs = [point[0] for point in outline]
        ys = [point[1] for point in outline]
        width, height = max(xs) - min(xs), max(ys) - min(ys)
        results.append("outline %.1f x %.1f um with %d corners" % (width, height, len(outline)))
        want_width, want_height, tolerance = targets["outline_um"]
        if abs(width - want_width) > tolerance or abs(height - want_height) > tolerance:
            failures.append("outline: %.1f x %.1f um is not %.0f x %.0f within %.0f" % (width, height, want_width, want_height, tolerance))
    if "notch_fraction" in targets:
        xs = [point[0] for point in outline]
        ys = [point[1] for point in outline]
        box = (max(xs) - min(xs)) * (max(ys) - min(ys))
        fraction = 1.0 - polygon_area(outline) / box
        low, high = targets["notch_fraction"]
        results.append("notch %.3f of the bounding box" % fraction)
        if not low <= fraction <= high:
            failures.append("outline: notch fraction %.3f is outside %.2f to %.2f" % (fraction, low, high))
        top_right_open = not any(abs(x - max(xs)) < 0.01 and abs(y - max(ys)) < 0.01 for x, y in outline)
        if not top_right_open:
            failures.append("outline: the outline keeps its north-east corner, so there is no notch there")

    # pin sides
    tolerance = targets.get("pin_edge_tolerance_um", 1.0)
    for side, patterns in targets.get("pin_sides", {}).items():
        count = 0
        for name, x, y, special in pins:
            if special or not matches(name.split("[")[0], patterns):
                continue
            count += 1
            if x is None:
                failures.append("pins: %s is not placed" % name)
                continue
            if side not in edge_of(x, y, outline, tolerance):
                failures.append("pins: %s at (%.2f, %.2f) is not on the %s edge" % (name, x, y, side))
        results.append("%d pins checked on the %s edge" % (count, side))
        if count == 0:
            failures.append("pins: no pin matches the %s patterns %s" % (side, patterns))

    # macros
    for rule in targets.get("macro", []):
        chosen = [c for c in macros if matches(c[0], rule["instances"])]
        if len(chosen) != rule["count"]:
            failures.append("macros: %d macros match %s, expected %d" % (len(chosen), rule["instances"], rule["count"]))
        for component in chosen:
            name, master, x, y, orientation = component
            if "orientations" in rule and orientation not in rule["orientations"]:
                failures.append("macros: %s is placed %s, expected one of %s" % (name, orientation, rule["orientations"]))
            box = box_of(component, sizes)
            ys = [point[1] for point in outline]
            if "within_of_north_um" in rule and max(ys) - box[3] > rule["within_of_north_um"]:
                failures.append("macros: %s ends %.1f um below the north edge" % (name, max(ys) - box[3]))
            if "within_of_south_um" in rule and box[1] - min(ys) > rule["within_of_south_um"]:
                failures.append("macros: %s starts %.1f um above the south edge" % (name, box[1] - min(ys)))
        results.append("%d macros checked for %s" % (len(chosen), rule["instances"]))

    # keep-outs around macros: no row reaches into a macro's halo
    halo = targets.get("macro_halo_um")
    if halo is not None:
        boxes = [box_of(c, sizes) for c in macros]
        row_height = sizes.get(rows[0][0], (0.0, 0.27))[1] if rows else 0.27
        intruders = 0
        for site, x, y, count_x, count_y, step_x, step_y in rows:
            x0, y0, x1, y1 = x, y, x + count_x * step_x, y + row_height
            for bx0, by0, bx1, by1 in boxes:
                if x1 > bx0 - halo + 1e-6 and x0 < bx1 + halo - 1e-6 and y1 > by0 - halo + 1e-6 and y0 < by1 + halo - 1e-6:
                    intruders += 1
                    break
        results.append("%d rows inside a %.2f um macro keep-out" % (intruders, halo))
        if intruders:
            failures.append("keepout: %d rows reach inside the %.2f um keep-out of a macro" % (intruders, halo))

    # channels between partitions
    if "max_channel_um" in targets:
        limit = targets["max_channel_um"]
        boxes = [(c[0], box_of(c, sizes)) for c in macros]
        widest = 0.0
        for name, (x0, y0, x1, y1) in boxes:
            east = []
            north = []
            for other, (u0, v0, u1, v1) in boxes:
                if other == name:
                    continue
                if v1 > y0 and v0 < y1 and u0 >= x1:
                    east.append(u0 - x1)
                if u1 > x0 and u0 < x1 and v0 >= y1:
                    north.append(v0 - y1)
            for side, gaps in (("east", east), ("north", north)):
                if not gaps:
                    continue
                gap = min(gaps)
                widest = max(widest, gap)
                if gap > limit + 1e-6:
                    failures.append("channels: channel of %.2f um %s of %s is over %.1f um" % (gap, side, name, limit))
        for name, box in boxes:
            for other, other_box in boxes:
                if name < other and box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                    failures.append("channels: partitions %s and %s overlap" % (name, other))
        results.append("widest channel between partitions %.2f um" % widest)

    # scan flip-flops
    if "plain_flop_masters" in targets:
        allowed = targets.get("plain_flop_allowed", [])
        plain = [c[0] for c in every_cell if matches(c[1], targets["plain_flop_masters"]) and not matches(c[0], allowed)]
        scan = [c[0] for c in every_cell if matches(c[1], targets.get("scan_flop_masters", []))]
        results.append("%d scan flip-flops, %d plain flip-flops outside the allowed list" % (len(scan), len(plain)))
        if plain:
            failures.append("scan: %d flip-flops are not scan flip-flops, first %s" % (len(plain), plain[0]))
        if not scan:
            failures.append("scan: no scan flip-flop in the design")

    # routing layers in the flow's settings
    for rule in targets.get("routing_setting", []):
        found = []
        for path in sorted(glob.glob(rule["files"])):
            for line in read_text(path).splitlines():
                match = re.search(rule["pattern"], line)
                if match:
                    found.append(match.group(1))
        if not found:
            failures.append("routing: no routing layer setting matches %s in %s" % (rule["pattern"], rule["files"]))
        for layer in found:
            if layer != rule["layer"]:
                failures.append("routing: the flow routes up to %s, not %s" % (layer, rule["layer"]))
        results.append("routing layer settings %s" % (" ".join(found) or "missing"))

    # open misses stand in the pending list as floorplan-LEVEL-ITEM
    listed = {}
    if args.pending:
        for line in read_text(args.pending).splitlines():
            words = line.split(None, 1)
            if words and words[0].startswith("floorplan-%s-" % args.level):
                listed[words[0]] = words[1] if len(words) > 1 else ""
    open_items = set()
    failed = False
    for line in results:
        print("floorplan %s: %s" % (args.level, line))
    for line in failures:
        item = line.split(":", 1)[0]
        key = "floorplan-%s-%s" % (args.level, item)
        if key in listed:
            open_items.add(key)
            print("floorplan %s: OPEN %s (listed: %s)" % (args.level, line, listed[key]))
        else:
            failed = True
            print("floorplan %s: FAIL %s" % (args.level, line))
    for key in sorted(set(listed) - open_items):
        failed = True
        print("floorplan %s: FAIL %s is listed as pending but nothing fails under it" % (args.level, key))
    verdict = "FAIL" if failed else ("OPEN" if open_items else "PASS")
    print("floorplan %s: %s" % (args.level, verdict))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
