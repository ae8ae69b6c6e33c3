"""Put the clock nets routed in the scratch copy (scripts/clock_layers_hold.py,
flow/clock_layers.tcl) back into the routed mtu database.

    openroad -python -exit scripts/clock_layers_splice.py ROUTED.odb WORK_DIR OUT.odb [RETRY.txt]

WORK_DIR holds the scratch copy's nets.txt, routed.odb and drc.rpt. Each
listed net's wiring is replaced by the scratch copy's, opcode for opcode,
and read back and compared before the database is written. A routing
violation fails the splice, unless RETRY.txt is given: the nets in
violations are then written there for a second pass, the other nets of
their violations to partners.txt beside it, and the boxes of their
violations against a blockage to obstructed.txt ("layer x0 y0 x1 y1", um).
"""
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_layers_hold import rect_offsets  # noqa: E402


def read(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        raise RuntimeError(f"cannot read {path}")
    return database.getChip().getBlock()


def via_in(block, via):
    found = block.findVia(via.getName())
    return found if found is not None else odb.dbVia_copy(block, via)


def layer_rule(block, rule, layer):
    name = rule.getNonDefaultRule().getName()
    found = block.findNonDefaultRule(name) or block.getTech().findNonDefaultRule(name)
    if found is None or found.getLayerRule(layer) is None:
        raise RuntimeError(f"non-default rule {name} on {layer.getName()} missing in the target")
    return found.getLayerRule(layer)


def copy_wire(source, net):
    """Encode the source wire into net, opcode by opcode."""
    block = net.getBlock()
    tech = block.getTech()
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    offsets = iter(rect_offsets(source))
    junctions = {}
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION):
            layer = tech.findLayer(decoder.getLayer().getName())
            start = [layer] if opcode == odb.dbWireDecoder.PATH else [junctions[decoder.getJunctionValue()]]
            wire_type = decoder.getWireType()
            # A path under a non-default rule carries the rule next
            if decoder.peek() == odb.dbWireDecoder.RULE:
                decoder.next()
                rule = decoder.getRule()
                encoder.newPath(*start, wire_type, layer_rule(block, rule, layer))
            else:
                encoder.newPath(*start, wire_type)
        elif opcode == odb.dbWireDecoder.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()],
                                 tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.VWIRE:
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()],
                                       tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()[:2]
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()[:3]
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif opcode == odb.dbWireDecoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(via_in(block, decoder.getVia()))
        elif opcode == odb.dbWireDecoder.RECT:
            encoder.addRect(*next(offsets))
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        else:
            raise RuntimeError(f"{net.getName()}: wire opcode {opcode} not copied")
    encoder.end()


def decoded(wire):
    """The wire as opcodes with names and coordinates, for comparison."""
    offsets = iter(rect_offsets(wire))
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    items = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return items
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            item = (decoder.getLayer().getName(), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            item = (decoder.getJunctionValue(), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            item = tuple(decoder.getPoint()[:2]) + (decoder.getJunctionId(),)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            item = tuple(decoder.getPoint_ext()[:3]) + (decoder.getJunctionId(),)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            item = (decoder.getTechVia().getName(), decoder.getJunctionId())
        elif opcode == odb.dbWireDecoder.VIA:
            item = (decoder.getVia().getName(), decoder.getJunctionId())
        elif opcode == odb.dbWireDecoder.RECT:
            item = next(offsets)
        elif opcode == odb.dbWireDecoder.RULE:
            item = (decoder.getRule().getNonDefaultRule().getName(),)
        elif opcode == odb.dbWireDecoder.ITERM:
            item = (decoder.getITerm().getInst().getName(), decoder.getITerm().getMTerm().getName())
        elif opcode == odb.dbWireDecoder.BTERM:
            item = (decoder.getBTerm().getName(),)
        else:
            raise RuntimeError(f"wire opcode {opcode} not understood")
        items.append((opcode,) + item)


def violation_nets(report, names):
    """Nets of the listed ones that take part in a routing violation, and
    the other nets of those violations."""
    violations = 0
    nets = set()
    partners = set()
    obstructed = []
    against_blockage = False
    with open(report) as stream:
        for line in stream:
            if line.startswith("violation type:"):
                violations += 1
            elif line.strip().startswith("srcs:"):
                sources = set(re.findall(r"net:(\S+)", line))
                if not sources & names:
                    raise RuntimeError(f"{report}: a violation without a rerouted net: {line.strip()}")
                nets |= sources & names
                partners |= sources - names
                against_blockage = "obstruction:" in line
            elif line.strip().startswith("bbox =") and against_blockage:
                found = re.fullmatch(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)",
                                     line.strip())
                if found is None:
                    raise RuntimeError(f"{report}: box not understood: {line.strip()}")
                obstructed.append(" ".join(found.group(5, 1, 2, 3, 4)))
            elif line.strip() and not line.strip().startswith("bbox ="):
                raise RuntimeError(f"{report}: line not understood: {line.strip()}")
    return violations, nets, partners, obstructed


def main(routed, work, target, retry=None):
    block = read(routed)
    with open(os.path.join(work, "nets.txt")) as stream:
        names = [line.strip() for line in stream if line.strip()]
    if names:
        source = read(os.path.join(work, "routed.odb"))
        violations, failed, partners, obstructed = violation_nets(os.path.join(work, "drc.rpt"), set(names))
    else:
        violations, failed, partners, obstructed = 0, set(), set(), []
    for name in names:
        net, routed_net = block.findNet(name), source.findNet(name)
        if net is None or routed_net is None or routed_net.getWire() is None:
            raise RuntimeError(f"{name} is missing or unrouted in one of the databases")
        copy_wire(routed_net.getWire(), net)
        if decoded(net.getWire()) != decoded(routed_net.getWire()):
            raise RuntimeError(f"{name}: the copied wire differs from the scratch route")
    print(f"clock nets spliced {len(names)}, routing violations {violations} on {len(failed)} of them")
    if violations and retry is None:
        raise RuntimeError(f"{violations} routing violations left on {' '.join(sorted(failed))}")
    if retry is not None:
        with open(retry, "w") as stream:
            stream.write("".join(name + "\n" for name in sorted(failed)))
        with open(os.path.join(os.path.dirname(retry), "partners.txt"), "w") as stream:
            stream.write("".join(name + "\n" for name in sorted(partners)))
        with open(os.path.join(os.path.dirname(retry), "obstructed.txt"), "w") as stream:
            stream.write("".join(box + "\n" for box in obstructed))
    odb.write_db(block.getDb(), target)


if __name__ == "__main__":
    if len(sys.argv) not in (4, 5):
        print(__doc__)
        sys.exit(2)
    main(*sys.argv[1:])
