"""Scratch copy of a routed mtu for the clock layer repair: the non-leaf clock
nets with wire below M5 lose their wiring, every other net is held as
special wiring, and M1 to M4 are blocked except near those nets' pins.

    openroad -python -exit scripts/clock_layers_hold.py ROUTED.odb WORK_DIR
        [--skip NETS.txt] [--nets NETS.txt] [--free NETS.txt] [--keepout BOXES.txt]
        [--opening UM] [--clear NETS.txt] [--clear-near BOXES.txt] [--also NETS.txt]

WORK_DIR gets routed.def, held.def and nets.txt. Nets listed with --skip
are left as they are, and --nets names the nets to route instead of those
with wire below M5. With --free, the listed nets are freed and nothing is
blocked, for nets that a blocked pass could not route cleanly. --keepout
blocks each "layer x0 y0 x1 y1" box (um) as well. --opening sets how far
each pin's opening reaches beyond the pin (OPENING_MARGIN_UM unless given).
The signal nets and leaf clock nets listed with --clear lose their wiring and
sit out the pass (special, without wiring), to be routed in a pass of their
own with --free; listed non-leaf clock nets and supply nets stay, and the
nets cleared go to cleared.txt.
--clear-near clears as well the signal nets with wiring on M4 or M5 within
CLEAR_REACH_UM of each "layer x0 y0 x1 y1" box (um), where a net could not
reach M5 inside its opening. With --free, --also frees as well the signal
and leaf clock nets of its list, for the other nets of a net's violations.
The scratch copy is read from a DEF,
since the router crashes on a database read from an .odb whose nets were
made special in the session.
"""
import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_clock_layers as layers  # noqa: E402

BLOCKED_LAYERS = ("M1", "M2", "M3", "M4")
# A little inside the check's allowance, so that a wire centred at the edge
# of an opening still passes
OPENING_MARGIN_UM = 0.44
# Blocked strip left between the openings of two pins
OPENING_GAP_UM = 0.02


# The wire codec's own code for a patch, whose four offsets the decoder does
# not hand to Python
RAW_RECT = 14
RAW_OPCODE_MASK = 0x1F


def rect_offsets(wire):
    """Offsets of each patch of the wire, in wire order."""
    return [tuple(wire.getData(index + step) for step in range(4))
            for index in range(wire.length()) if wire.getOpcode(index) & RAW_OPCODE_MASK == RAW_RECT]


def patches(wire):
    """Patches as (layer, x0, y0, x1, y1), placed at the point before each."""
    offsets = iter(rect_offsets(wire))
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = point = None
    points = {}
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.JUNCTION:
            layer = decoder.getLayer()
            point = points[decoder.getJunctionValue()]
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            points[decoder.getJunctionId()] = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer.getName() == bottom.getName() else bottom
            points[decoder.getJunctionId()] = point
        elif opcode == odb.dbWireDecoder.RECT:
            x0, y0, x1, y1 = next(offsets)
            yield layer, point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1
    if next(offsets, None) is not None:
        raise RuntimeError(f"{wire.getNet().getName()}: patches and decoder disagree")


def wire_shapes(wire):
    """Each shape of the wire, with the via of a via shape."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            via = None
            if shape.isVia():
                via = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()
            yield shape, via


def hold(net):
    """Replace the net's wiring by the same shapes as special wiring."""
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    shapes = 0
    for shape, via in wire_shapes(wire):
        if via is not None:
            x, y = shape.getViaXY()
            odb.dbSBox_create(swire, via, x, y, "NONE")
        else:
            odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                              shape.xMax(), shape.yMax(), "NONE")
        shapes += 1
    for layer, x0, y0, x1, y1 in patches(wire):
        odb.dbSBox_create(swire, layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), "NONE")
        shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    return shapes


def free_spans(low, high, taken):
    """Parts of low..high that no interval in taken covers."""
    spans = []
    cursor = low
    for start, end in sorted(taken):
        if start > cursor:
            spans.append((cursor, min(start, high)))
        cursor = max(cursor, end)
        if cursor >= high:
            break
    if cursor < high:
        spans.append((cursor, high))
    return [(start, end) for start, end in spans if end > start]


def blockages(die, openings):
    """Rectangles that cover the die except the openings."""
    x_low, y_low, x_high, y_high = die
    edges = sorted({y_low, y_high} | {y for box in openings for y in (box[1], box[3]) if y_low < y < y_high})
    rects = []
    for bottom, top in zip(edges, edges[1:]):
        taken = [(box[0], box[2]) for box in openings if box[1] <= bottom and box[3] >= top]
        for left, right in free_spans(x_low, x_high, taken):
            rects.append((left, bottom, right, top))
    # Join rectangles that continue one another upwards
    joined = {}
    for left, bottom, right, top in rects:
        below = joined.pop((left, right, bottom), None)
        start = below if below is not None else bottom
        joined[(left, right, top)] = start
    return [(left, bottom, right, top) for (left, right, top), bottom in joined.items()]


def separate(pins, openings, gap):
    """Clip overlapping openings at the midline between their pins, so that
    no wire below M5 can run from one pin's opening into another's."""
    for first in range(len(pins)):
        for second in range(first + 1, len(pins)):
            a, b = openings[first], openings[second]
            if a[0] >= b[2] or b[0] >= a[2] or a[1] >= b[3] or b[1] >= a[3]:
                continue
            pa, pb = pins[first], pins[second]
            x_gap = max(pb[0] - pa[2], pa[0] - pb[2])
            y_gap = max(pb[1] - pa[3], pa[1] - pb[3])
            if max(x_gap, y_gap) <= gap:
                continue
            left, right = (first, second) if pa[0] < pb[0] else (second, first)
            low, high = (first, second) if pa[1] < pb[1] else (second, first)
            if x_gap >= y_gap:
                middle = (pins[left][2] + pins[right][0]) // 2
                openings[left][2] = min(openings[left][2], middle - gap // 2)
                openings[right][0] = max(openings[right][0], middle + gap // 2)
            else:
                middle = (pins[low][3] + pins[high][1]) // 2
                openings[low][3] = min(openings[low][3], middle - gap // 2)
                openings[high][1] = max(openings[high][1], middle + gap // 2)
    return [tuple(box) for box in openings]


# Layers of the via stack up to M5 from the top of an opening, and the reach
# round a blocked box within which signal wiring on them is cleared
CLEAR_LAYERS = ("M4", "M5")
CLEAR_REACH_UM = 0.5


def wire_boxes(wire):
    """(layer name, x0, y0, x1, y1) of each wire shape and via layer shape."""
    for shape, via in wire_shapes(wire):
        if via is not None:
            x, y = shape.getViaXY()
            for box in via.getBoxes():
                yield (box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(),
                       x + box.xMax(), y + box.yMax())
        else:
            yield shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()


def near_boxes(block, path):
    """Nets with wiring on CLEAR_LAYERS within CLEAR_REACH_UM of a listed box."""
    dbu = block.getDbUnitsPerMicron()
    reach = CLEAR_REACH_UM * dbu
    boxes = []
    with open(path) as stream:
        for line in stream:
            if line.strip():
                _, *box = line.split()
                x0, y0, x1, y1 = (float(value) * dbu for value in box)
                boxes.append((x0 - reach, y0 - reach, x1 + reach, y1 + reach))
    found = set()
    if not boxes:
        return found
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        for layer, x0, y0, x1, y1 in wire_boxes(net.getWire()):
            if layer in CLEAR_LAYERS and any(x0 < b[2] and b[0] < x1 and y0 < b[3] and b[1] < y1 for b in boxes):
                found.add(net.getName())
                break
    return found


def movable(block, names, routed):
    """Those of the names that are signal or leaf clock nets with wiring to
    take: not supply, special or non-leaf clock nets, nor nets being routed."""
    trunks = {name for name, (net, non_leaf) in layers.clock_nets(block, layers.CLOCK_PORTS).items() if non_leaf}
    found = []
    for name in sorted(names):
        net = block.findNet(name)
        if net is None:
            raise RuntimeError(f"net {name} is not in the design")
        if net.getSigType() not in ("SIGNAL", "CLOCK") or net.isSpecial() or name in trunks or name in routed:
            continue
        found.append(name)
    return found


def read_names(path):
    if path is None:
        return set()
    with open(path) as stream:
        return {line.strip() for line in stream if line.strip()}


def main(routed, work, skip_list=None, free_list=None, net_list=None, keepout_list=None,
         opening=OPENING_MARGIN_UM, clear_list=None, near_list=None, also_list=None):
    database = odb.dbDatabase.create()
    if odb.read_db(database, routed) is None:
        raise RuntimeError(f"cannot read {routed}")
    source = os.path.join(work, "routed.def")
    odb.write_def(database.getChip().getBlock(), source)
    odb.dbDatabase_destroy(database)
    block = layers.load(source)
    tech = block.getTech()
    dbu = block.getDbUnitsPerMicron()
    lowest = tech.findLayer(layers.LOWEST_LAYER).getRoutingLevel()
    highest = tech.findLayer(layers.HIGHEST_LAYER).getRoutingLevel()

    if free_list or net_list:
        repair = sorted(read_names(free_list or net_list))
        missing = [name for name in repair if block.findNet(name) is None]
        if missing:
            raise RuntimeError(f"nets not in the design: {' '.join(missing[:5])}")
        if also_list:
            if not free_list:
                raise RuntimeError("--also goes with --free")
            repair = sorted(set(repair) | set(movable(block, read_names(also_list), repair)))
    else:
        skip = read_names(skip_list)
        nets = layers.clock_nets(block, layers.CLOCK_PORTS)
        repair = sorted(name for name, (net, non_leaf) in nets.items()
                        if non_leaf and name not in skip and net.getWire() is not None
                        and any(layers.segments_outside(net, lowest, highest)))

    pins = []
    openings = []
    for name in repair:
        net = block.findNet(name)
        pins.extend(layers.pin_boxes(net, 0))
        openings.extend([round(value) for value in box] for box in layers.pin_boxes(net, opening * dbu))
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    openings = separate(pins, openings, round(OPENING_GAP_UM * dbu))

    # Signal nets and leaf clock nets in the way sit out the pass; non-leaf
    # clock nets and supply nets stay
    listed = sorted(read_names(clear_list) | (near_boxes(block, near_list) if near_list else set()))
    cleared = []
    if listed:
        if free_list:
            raise RuntimeError("--clear needs blocked openings, not --free")
        cleared = movable(block, listed, repair)
        for name in cleared:
            net = block.findNet(name)
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
            net.setSpecial()

    held = shapes = 0
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        shapes += hold(net)
        held += 1

    die = block.getDieArea()
    rects = [] if free_list else blockages((die.xMin(), die.yMin(), die.xMax(), die.yMax()), openings)
    for name in BLOCKED_LAYERS:
        layer = tech.findLayer(name)
        for left, bottom, right, top in rects:
            odb.dbObstruction_create(block, layer, left, bottom, right, top)
    keepouts = 0
    if keepout_list:
        with open(keepout_list) as stream:
            for line in stream:
                if not line.strip():
                    continue
                name, *box = line.split()
                left, bottom, right, top = (round(float(value) * dbu) for value in box)
                odb.dbObstruction_create(block, tech.findLayer(name), left, bottom, right, top)
                keepouts += 1

    print(f"clock nets to route again {len(repair)}, their pins {len(openings)}")
    print(f"nets held as special wiring {held} ({shapes} shapes)")
    print(f"blockages {len(rects)} on each of {', '.join(BLOCKED_LAYERS)}, keep-outs {keepouts}")
    if clear_list or near_list:
        print(f"signal nets sitting out {len(cleared)} of {len(listed)} listed")
        with open(os.path.join(work, "cleared.txt"), "w") as stream:
            stream.write("".join(name + "\n" for name in cleared))
    odb.write_def(block, os.path.join(work, "held.def"))
    with open(os.path.join(work, "nets.txt"), "w") as stream:
        stream.write("".join(name + "\n" for name in repair))


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("routed")
    parser.add_argument("work")
    parser.add_argument("--skip")
    parser.add_argument("--free")
    parser.add_argument("--nets")
    parser.add_argument("--keepout")
    parser.add_argument("--opening", type=float, default=OPENING_MARGIN_UM)
    parser.add_argument("--clear")
    parser.add_argument("--clear-near")
    parser.add_argument("--also")
    arguments = parser.parse_args()
    if arguments.opening <= 0:
        parser.error("--opening must be positive")
    main(arguments.routed, arguments.work, arguments.skip, arguments.free, arguments.nets, arguments.keepout,
         arguments.opening, arguments.clear, arguments.clear_near, arguments.also)
