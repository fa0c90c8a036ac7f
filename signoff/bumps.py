#!/usr/bin/env python3
# Writes signoff/lsu_top.bumps.toml, the supply feed points of the top's IR analysis.
#
# The bumps stand on one 50 um array over the L from (25, 25) um, VDD and VSS alternating along rows and
# columns. Each bump is a 16 um pad over the three M9 straps of its column, 6 um apart with the rails
# alternating (see flow/lsu_top/pdn.tcl), and joins those of its own rail. In even columns the outer two are
# VDD, in odd columns VSS. The analysis takes the points on its rail's straps under the pad, 4 um apart,
# wherever the straps run.
import sys

DIE_WIDTH = 810.432
DIE_HEIGHT = 537.3
NOTCH_X = 455.436
NOTCH_Y = 224.91
PITCH = 50.0
START = 25.0
OUTER = (-6.0, 6.0)
INNER = (0.0,)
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


def points(net):
    found = []
    column = 0
    while START + column * PITCH < DIE_WIDTH:
        x = START + column * PITCH
        row = 0
        while START + row * PITCH < DIE_HEIGHT:
            y = START + row * PITCH
            rail = "VDD" if (column + row) % 2 == 0 else "VSS"
            if rail == net and inside(x, y):
                outer = "VDD" if column % 2 == 0 else "VSS"
                for dx in OUTER if net == outer else INNER:
                    for dy in ALONG:
                        if on_strap(x + dx, y + dy):
                            found.append((x + dx, y + dy))
            row += 1
        column += 1
    return found


def main():
    lines = [
        "# written by signoff/bumps.py; do not edit",
        "# a 16 um pad for each bump, fed at points 4 um apart on the three M9 straps under it",
        "[power.sources]",
    ]
    for net in ("VDD", "VSS"):
        lines.append(f"{net} = [")
        for x, y in points(net):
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
