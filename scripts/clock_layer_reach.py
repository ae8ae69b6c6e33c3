"""How far each non-leaf clock segment below M5 reaches past its net's nearest pin.

    openroad -python -exit scripts/clock_layer_reach.py ROUTED.odb|ROUTED.def

Takes the segments that scripts/check_clock_layers.py reports (the same
nets, shapes and 0.5 um pin allowance) and prints them by reach past the
nearest pin of their own net, and by layer and pin kind. A report for
finding causes, not a check: it exits 0 whatever it finds, and 1 only when
it cannot read the design.
"""
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_clock_layers as ccl  # noqa: E402

BINS = ((0.5, 1.0), (1.0, 2.0), (2.0, 5.0), (5.0, float("inf")))


def main(path):
    block = ccl.load(path)
    dbu = block.getDbUnitsPerMicron()
    lowest = block.getTech().findLayer(ccl.LOWEST_LAYER).getRoutingLevel()
    by_bin = collections.Counter()
    wire_by_bin = collections.Counter()
    by_kind = collections.Counter()
    count = 0
    for name, (net, non_leaf) in sorted(ccl.clock_nets(block, ccl.CLOCK_PORTS).items()):
        if not non_leaf or net.getWire() is None:
            continue
        pins = list(net.getITerms())
        for layer, x0, y0, x1, y1 in ccl.shapes(net.getWire()):
            if layer.getRoutingLevel() >= lowest:
                continue
            reach, pin = None, None
            for term in pins:
                box = term.getBBox()
                dx = max(box.xMin() - x0, x1 - box.xMax(), 0)
                dy = max(box.yMin() - y0, y1 - box.yMax(), 0)
                distance = max(dx, dy) / dbu
                if reach is None or distance < reach:
                    reach, pin = distance, term
            if reach <= ccl.PIN_MARGIN_UM:
                continue
            count += 1
            length = max(x1 - x0, y1 - y0) / dbu
            for low, high in BINS:
                if low < reach <= high:
                    by_bin[(low, high)] += 1
                    wire_by_bin[(low, high)] += length
            kind = "output" if pin.isOutputSignal() else "input"
            by_kind[(layer.getName(), pin.getMTerm().getName(), kind)] += 1
            print(f"{name} {layer.getName()} length {length:.3f} reach {reach:.3f} "
                  f"pin {pin.getInst().getName()}/{pin.getMTerm().getName()} {pin.getInst().getMaster().getName()}")
    print(f"segments below {ccl.LOWEST_LAYER} past the pin allowance: {count}")
    for low, high in BINS:
        print(f"reach {low} to {high} um: {by_bin[(low, high)]} segments, {wire_by_bin[(low, high)]:.1f} um")
    for (layer, term, kind), number in sorted(by_kind.items(), key=lambda item: -item[1]):
        print(f"{layer} at {kind} {term}: {number}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print(__doc__)
        sys.exit(2)
    try:
        main(sys.argv[1])
    except Exception as error:
        print(f"cannot report: {error}")
        sys.exit(1)
