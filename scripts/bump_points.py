#!/usr/bin/env python3
# ============================================================================
# bump_points.py : supply bump feed points of the top
# ============================================================================
"""Write the top's supply bump feed points into its sign-off configuration.

The bumps form a checkerboard at BUMP_PITCH, centred on the die, with VDD
where the row and column indices add up to an even number. Each bump feeds
its rail's M9 straps under its pad, at points every POINT_STEP along them.

    bump_points.py DEF CONFIG          rewrite the block between the markers
    bump_points.py --print DEF         print the block
"""

import re
import sys

BUMP_PITCH = 30.0
PAD_SIZE = 16.0
POINT_STEP = 3.0
LAYER = "M9"
BEGIN = "# bump points: begin (written by scripts/bump_points.py)"
END = "# bump points: end"


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    straps = {}
    section = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    for block in section.split("\n    - ")[1:]:
        net = block.split()[0]
        if net not in ("VDD", "VSS"):
            continue
        for width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) " + LAYER + r" (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)",
                block):
            x1 = x0 if x1 == "*" else x1
            if x0 != x1:
                continue
            straps.setdefault(net, []).append(
                (float(x0) / units, float(width) / units, float(y0) / units, float(y1) / units))
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit(f"FAIL bump_points: no {LAYER} strap of {net} in {path}")
    return die, straps


def bump_sites(die):
    x_min, y_min, x_max, y_max = die
    centre_x = (x_min + x_max) / 2.0
    centre_y = (y_min + y_max) / 2.0
    margin = PAD_SIZE / 2.0
    columns = int((centre_x - x_min - margin) // BUMP_PITCH)
    rows = int((centre_y - y_min - margin) // BUMP_PITCH)
    for row in range(-rows, rows + 1):
        for column in range(-columns, columns + 1):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            yield net, centre_x + column * BUMP_PITCH, centre_y + row * BUMP_PITCH


def feed_points(die, straps):
    points = {"VDD": [], "VSS": []}
    steps = int(PAD_SIZE / 2.0 // POINT_STEP)
    for net, bump_x, bump_y in bump_sites(die):
        found = False
        for x, width, y0, y1 in straps[net]:
            if abs(x - bump_x) + width / 2.0 > PAD_SIZE / 2.0:
                continue
            for step in range(-steps, steps + 1):
                y = bump_y + step * POINT_STEP
                if y0 <= y <= y1:
                    points[net].append((x, y))
                    found = True
        if not found:
            sys.exit(f"FAIL bump_points: the {net} bump at ({bump_x:.2f}, {bump_y:.2f}) covers no {net} strap")
    return points


def block_text(points):
    lines = [BEGIN]
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points[net])
        lines.append(f"sources.{net} = [{entries}]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main(argv):
    if len(argv) == 3 and argv[1] == "--print":
        die, straps = read_def(argv[2])
        sys.stdout.write(block_text(feed_points(die, straps)))
        return
    if len(argv) != 3:
        sys.exit(__doc__)
    die, straps = read_def(argv[1])
    block = block_text(feed_points(die, straps))
    config = open(argv[2]).read()
    if BEGIN not in config or END not in config:
        sys.exit(f"FAIL bump_points: {argv[2]} has no bump point markers")
    head = config[:config.index(BEGIN)]
    tail = config[config.index(END) + len(END) + 1:]
    open(argv[2], "w").write(head + block + tail)
    counts = ", ".join(f"{net} {len(block.splitlines()[i + 1].split('], ['))}" for i, net in enumerate(("VDD", "VSS")))
    print(f"bump_points: {counts} feed points written to {argv[2]}")


if __name__ == "__main__":
    main(sys.argv)
