"""Every wire of a non-leaf clock net of mtu that lies below M5.

    openroad -python -exit scripts/check_clock_layers.py ROUTED.odb|ROUTED.def [PORT ...]

A clock net is reached from the clock ports (clk and hclk unless given)
through buffers, inverters and the CLK pin of clock gates. It is non-leaf when
it drives one of those tree cells. Vias and patches are not counted, nor a
wire below M5 that stays within 0.5 um of one of the net's own pins, which is
the via stack down to that pin.
"""
import collections
import os
import re
import sys

import odb
from openroad import Design, Tech

CLOCK_PORTS = ("clk", "hclk")
TREE_CELL = re.compile(r"^(BUF|HB|INV|CKINV|ICG)")
PIN_MARGIN_UM = 0.5
LOWEST_LAYER = "M5"
HIGHEST_LAYER = "M7"
REPORT_LIMIT = 50
keep = []


def tree_output(iterm):
    """The output net of a tree cell reached through this input, or None."""
    inst = iterm.getInst()
    master = inst.getMaster().getName()
    if not TREE_CELL.match(master):
        return None
    if master.startswith("ICG") and iterm.getMTerm().getName() != "CLK":
        return None
    # Dummy loads from clock tree synthesis drive nothing and count as leaves
    outputs = [other.getNet() for other in inst.getITerms() if other.isOutputSignal() and other.getNet()]
    if len(outputs) > 1:
        raise RuntimeError(f"tree cell {inst.getName()} ({master}) has {len(outputs)} driven outputs")
    return outputs[0] if outputs else None


def load(path):
    if path.endswith(".odb"):
        database = odb.dbDatabase.create()
        if odb.read_db(database, path) is None:
            raise RuntimeError(f"cannot read {path}")
        return database.getChip().getBlock()
    if not path.endswith(".def"):
        raise RuntimeError(f"{path} is neither an .odb nor a .def file")
    tech = Tech()
    tech.readLef(os.environ["TECH_LEF"])
    for lef in os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split():
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(path)
    # The database goes with these objects, so they must outlive the check
    keep.extend([tech, design])
    return design.getBlock()


def clock_nets(block, ports):
    """Every net of the clock trees, each marked True when it is non-leaf."""
    found = {}
    pending = []
    for name in ports:
        bterm = block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            raise RuntimeError(f"clock port {name} is missing or unconnected")
        pending.append(bterm.getNet())
    while pending:
        net = pending.pop()
        if net.getName() in found:
            continue
        outputs = [tree_output(iterm) for iterm in net.getITerms() if iterm.isInputSignal()]
        outputs = [output for output in outputs if output is not None]
        found[net.getName()] = (net, bool(outputs))
        pending.extend(outputs)
    return found


def pin_boxes(net, margin):
    boxes = []
    for term in list(net.getITerms()) + list(net.getBTerms()):
        box = term.getBBox()
        boxes.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
    return boxes


def shapes(wire):
    """Wire segments as (layer, x0, y0, x1, y1). Vias and patches are skipped."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            if previous is not None and (x, y) != previous:
                yield layer, min(x, previous[0]), min(y, previous[1]), max(x, previous[0]), max(y, previous[1])
            previous = (x, y)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
        elif opcode not in (odb.dbWireDecoder.RECT, odb.dbWireDecoder.ITERM,
                            odb.dbWireDecoder.BTERM, odb.dbWireDecoder.RULE):
            raise RuntimeError(f"wire opcode {opcode} not understood")


def segments_outside(net, lowest, highest):
    """The net's wire segments outside the routing levels lowest to highest,
    less those below them that stay near one of its pins."""
    dbu = net.getBlock().getDbUnitsPerMicron()
    boxes = pin_boxes(net, PIN_MARGIN_UM * dbu)
    for layer, x0, y0, x1, y1 in shapes(net.getWire()):
        level = layer.getRoutingLevel()
        if lowest <= level <= highest:
            continue
        if level < lowest and any(bx0 <= x0 and by0 <= y0 and x1 <= bx1 and y1 <= by1
                                  for bx0, by0, bx1, by1 in boxes):
            continue
        yield layer, x0, y0, x1, y1


def main(path, ports):
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} does not exist")
    block = load(path)
    if block is None:
        raise RuntimeError(f"{path} gave no design")
    tech = block.getTech()
    dbu = block.getDbUnitsPerMicron()
    lowest = tech.findLayer(LOWEST_LAYER).getRoutingLevel()
    highest = tech.findLayer(HIGHEST_LAYER).getRoutingLevel()

    nets = clock_nets(block, ports)
    non_leaf = [net for net, drives_tree in nets.values() if drives_tree]
    print(f"design {path}")
    print(f"clock nets {len(nets)}: non-leaf {len(non_leaf)}, leaf {len(nets) - len(non_leaf)}")
    if len(nets) == len(non_leaf) or not non_leaf:
        raise RuntimeError("no clock tree: the clock nets are not split into a tree and its leaves")

    length_by_layer = collections.Counter()
    unrouted = []
    violations = []
    for net in sorted(non_leaf, key=lambda item: item.getName()):
        wire = net.getWire()
        if wire is None:
            unrouted.append(net.getName())
            continue
        for layer, x0, y0, x1, y1 in shapes(wire):
            length_by_layer[layer.getName()] += max(x1 - x0, y1 - y0) / dbu
        for layer, x0, y0, x1, y1 in segments_outside(net, lowest, highest):
            violations.append(f"{net.getName()} {layer.getName()} ({x0 / dbu:.3f}, {y0 / dbu:.3f}) to "
                              f"({x1 / dbu:.3f}, {y1 / dbu:.3f})")

    print("non-leaf wire by layer: " + ", ".join(f"{name} {length:.1f} um"
                                                 for name, length in sorted(length_by_layer.items())))
    for line in violations[:REPORT_LIMIT]:
        print(f"below {LOWEST_LAYER}: {line}")
    if len(violations) > REPORT_LIMIT:
        print(f"below {LOWEST_LAYER}: {len(violations) - REPORT_LIMIT} more")
    if unrouted:
        print(f"unrouted non-leaf nets: {', '.join(unrouted[:10])}")
    print(f"FIGURE clock_segments_below_m5 {len(violations)}")

    if unrouted:
        print(f"FAIL  clock layers could not be judged: {len(unrouted)} non-leaf clock nets have no wire")
        sys.exit(1)
    passed = not violations
    print(f"{'PASS' if passed else 'FAIL'}  {len(violations)} non-leaf clock segments below {LOWEST_LAYER}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    if len(sys.argv) < 2:
        print(__doc__)
        sys.exit(2)
    try:
        main(sys.argv[1], sys.argv[2:] or CLOCK_PORTS)
    except Exception as error:
        print(f"FAIL  clock layers could not be judged: {error}")
        sys.exit(1)
