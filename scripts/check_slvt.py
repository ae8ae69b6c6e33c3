"""SLVT share of the standard cells of mtu, from a netlist or a database.

    openroad -python -exit scripts/check_slvt.py NETLIST.v|DESIGN.odb [TOP]

Taps, fillers and decaps are left out, since their flavour follows the row and
not timing. Macros are not standard cells.
"""
import collections
import os
import sys

import odb
from openroad import Design, Tech

SLVT_LIMIT_PCT = 35.0
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_ANTENNACELL")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
keep = []


def load(path, top):
    if path.endswith(".odb"):
        database = odb.dbDatabase.create()
        if odb.read_db(database, path) is None:
            raise RuntimeError(f"cannot read {path}")
        return database.getChip().getBlock()
    if not path.endswith(".v"):
        raise RuntimeError(f"{path} is neither an .odb nor a .v file")
    tech = Tech()
    tech.readLef(os.environ["TECH_LEF"])
    for lef in os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split():
        tech.readLef(lef)
    design = Design(tech)
    design.readVerilog(path)
    design.link(top)
    # The database goes with these objects, so they must outlive the count
    keep.extend([tech, design])
    return design.getBlock()


def flavour(name):
    for suffix, label in (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT")):
        if name.endswith(suffix):
            return label
    return None


def main(path, top):
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} does not exist")
    block = load(path, top)
    if block is None:
        raise RuntimeError(f"{path} gave no design")

    counts = collections.Counter()
    unknown = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            counts["macro"] += 1
        elif master.getType() in PHYSICAL_TYPES or name.startswith(PHYSICAL_PREFIXES):
            counts["physical"] += 1
        elif flavour(name):
            counts[flavour(name)] += 1
        else:
            unknown[name] += 1
    if unknown:
        raise RuntimeError(f"masters of no known flavour: {dict(unknown.most_common(5))}")

    cells = counts["SLVT"] + counts["LVT"] + counts["RVT"]
    if cells == 0:
        raise RuntimeError(f"{path} holds no standard cells")
    share = 100.0 * counts["SLVT"] / cells
    print(f"design {path}")
    print(f"standard cells {cells}: SLVT {counts['SLVT']}, LVT {counts['LVT']}, RVT {counts['RVT']}")
    print(f"left out: {counts['physical']} taps, fillers and decaps, {counts['macro']} macros")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    passed = share <= SLVT_LIMIT_PCT
    print(f"{'PASS' if passed else 'FAIL'}  SLVT share {share:.2f}% of standard cells, limit {SLVT_LIMIT_PCT:.0f}%")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        print(__doc__)
        sys.exit(2)
    try:
        main(sys.argv[1], sys.argv[2] if len(sys.argv) == 3 else os.environ.get("DESIGN", "mtu"))
    except Exception as error:
        print(f"FAIL  SLVT share could not be measured: {error}")
        sys.exit(1)
