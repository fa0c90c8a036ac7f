#!/usr/bin/env python3
# Writes signoff/lsu_top.bumps.toml, the supply feed points of the top's IR analysis.
#
# Each rail has a bump every 50 um over the L, VDD from (25, 25) um and VSS from (50, 25) um, so that the
# rows of both rails alternate along x, and each bump is a 16 um pad over the three M9 straps of its rail
# (6 um apart, see flow/lsu_top/pdn.tcl). The analysis takes the points on those straps under the pad, 4 um
# apart, wherever the straps run. With VSS from (50, 50) um (run top-18) the VSS row nearest the south strip
# lay 13 um north of it, and the strip read up to 18.3 mV on VSS against 13.4 mV on VDD.
import sys

DIE_WIDTH = 810.432
DIE_HEIGHT = 537.3
NOTCH_X = 455.436
NOTCH_Y = 224.91
PITCH = 50.0
STRAPS = (-6.0, 0.0, 6.0)
ALONG = (-8.0, -4.0, 0.0, 4.0, 8.0)
STRAP_LOW = 12.0
STRAP_HIGH = 529.0
NOTCH_STRAP_HIGH = 210.0


def inside(x, y):
    if not (0.0 < x < DIE_WIDTH and 0.0 < y < DIE_HEIGHT):
        return False
    return not (x > NOTCH_X and y > NOTCH_Y)


def on_strap(x, y):
    if not STRAP_LOW <= y <= STRAP_HIGH:
        return False
    return x + 1.0 < NOTCH_X or y <= NOTCH_STRAP_HIGH


def points(start_x, start_y):
    found = []
    x = start_x
    while x < DIE_WIDTH:
        y = start_y
        while y < DIE_HEIGHT:
            if inside(x, y):
                for dx in STRAPS:
                    for dy in ALONG:
                        if on_strap(x + dx, y + dy):
                            found.append((x + dx, y + dy))
            y += PITCH
        x += PITCH
    return found


def main():
    lines = [
        "# written by signoff/bumps.py; do not edit",
        "# a 16 um pad for each bump, fed at points 4 um apart on the three M9 straps under it",
        "[power.sources]",
    ]
    for net, start_x, start_y in (("VDD", 25.0, 25.0), ("VSS", 50.0, 25.0)):
        lines.append(f"{net} = [")
        for x, y in points(start_x, start_y):
            lines.append(f'    ["M9", {x:.1f}, {y:.1f}],')
        lines.append("]")
    text = "\n".join(lines) + "\n"
    if len(sys.argv) > 1:
        with open(sys.argv[1], "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
