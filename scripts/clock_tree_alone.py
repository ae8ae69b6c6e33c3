"""Copy of a global-routed mtu database that keeps only the non-leaf clock
nets, the cells on them, the macros and the tap cells, with their global
routes, so that the detailed router lays the clock tree with nothing else on
the die (flow/route_clock_alone.tcl).

    openroad -python -exit scripts/clock_tree_alone.py GLOBAL_ROUTED.odb OUT.odb

The non-leaf nets are those of scripts/check_clock_layers.py.
"""
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_clock_layers  # noqa: E402


def main(source, target):
    database = odb.dbDatabase.create()
    if odb.read_db(database, source) is None:
        raise RuntimeError(f"cannot read {source}")
    block = database.getChip().getBlock()
    nets = check_clock_layers.clock_nets(block, check_clock_layers.CLOCK_PORTS)
    keep = {name for name, (_, non_leaf) in nets.items() if non_leaf}
    if not keep:
        raise RuntimeError("no non-leaf clock nets")
    cells = {iterm.getInst().getName() for name in keep for iterm in block.findNet(name).getITerms()}
    nets_removed = 0
    for net in list(block.getNets()):
        if not net.isSpecial() and net.getName() not in keep:
            odb.dbNet.destroy(net)
            nets_removed += 1
    cells_removed = 0
    for inst in list(block.getInsts()):
        master = inst.getMaster()
        if inst.getName() in cells or master.isBlock() or master.getName().startswith("TAPCELL"):
            continue
        odb.dbInst.destroy(inst)
        cells_removed += 1
    print(f"non-leaf clock nets {len(keep)}, their cells {len(cells)}; "
          f"removed {nets_removed} nets and {cells_removed} cells")
    odb.write_db(database, target)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    main(sys.argv[1], sys.argv[2])
