"""Bump sites of mtu on its M9 straps, printed as signoff power sources.

Usage: openroad -python scripts/bump_sites.py DATABASE

The GPU lands the bumps of both rails on a checkerboard of BUMP_PITCH
squares, one square for each pair of straps and each row, VDD and VSS in
turn along a row and swapped from one row to the next. Each bump sits on an
M9 strap of its own rail, and both rails reach every edge. A pad covers
PAD_SIZE of its strap, and the drop analysis is fed at three points along
the strap under each pad.
"""

import sys

import odb
from openroad import Design, Tech

BUMP_PITCH = 21.6
PAD_SIZE = 16.0
FEED_OFFSETS = (-6.0, 0.0, 6.0)
RAIL_PHASE = {"VDD": 0, "VSS": 1}


def straps(block, net_name):
    dbu = block.getDbUnitsPerMicron()
    net = block.findNet(net_name)
    if net is None:
        raise RuntimeError(f"no net {net_name}")
    found = set()
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M9":
                continue
            found.add(((box.xMin() + box.xMax()) / 2 / dbu, box.yMin() / dbu, box.yMax() / dbu))
    return sorted(found)


def main(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    die_height = die.yMax() / dbu

    lines = []
    for net in ("VDD", "VSS"):
        columns = straps(block, net)
        if len(columns) < 2:
            raise RuntimeError(f"{net}: {len(columns)} M9 straps")
        points = []
        row = 0
        y = BUMP_PITCH
        while y + PAD_SIZE / 2 <= die_height:
            for x, y_low, y_high in columns[(row + RAIL_PHASE[net]) % 2::2]:
                for offset in FEED_OFFSETS:
                    if y_low <= y + offset <= y_high:
                        points.append((x, y + offset))
            row += 1
            y += BUMP_PITCH
        if not points:
            raise RuntimeError(f"{net}: no bump site lands on a strap")
        lines.append(f"sources.{net} = [")
        lines += [f'  ["M9", {x:.3f}, {y:.3f}],' for x, y in points]
        lines.append("]")
        print(f"{net}: {len(points) // len(FEED_OFFSETS)} bumps on {len(columns)} straps", file=sys.stderr)
    print("\n".join(lines))


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    try:
        main(sys.argv[1])
    except Exception as error:
        print(f"FAIL  {error}", file=sys.stderr)
        sys.exit(1)
