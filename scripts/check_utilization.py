"""Starting and final utilization of mtu: standard cells plus macros over the core.

    openroad -python -exit scripts/check_utilization.py START.odb FINAL.odb
"""
import os
import sys

import odb

START_TARGET_PCT = 52.0
START_TOLERANCE_PCT = 0.5
FINAL_LIMIT_PCT = 62.0
TAP_TYPES = ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
FILL_TYPES = ("CORE_SPACER",)


def measure(path):
    database = odb.dbDatabase.create()
    if not os.path.isfile(path) or odb.read_db(database, path) is None:
        raise RuntimeError(f"cannot read {path}")
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / scale ** 2
    if core_area <= 0:
        raise RuntimeError(f"{path} has no core area")

    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        size = master.getWidth() * master.getHeight() / scale ** 2
        if master.isBlock():
            area["macros"] += size
            macros += 1
        elif master.getType() in TAP_TYPES or master.getName().startswith("TAPCELL"):
            area["taps"] += size
        elif master.getType() in FILL_TYPES or master.getName().startswith(("FILLER", "DECAP")):
            area["fill"] += size
        else:
            area["cells"] += size
    if area["cells"] == 0 or macros != 16:
        raise RuntimeError(f"{path} has {area['cells']:.0f} um2 of cells and {macros} macros, 16 expected")

    outline = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
    utilization = 100.0 * (area["cells"] + area["macros"]) / core_area
    with_taps = 100.0 * (area["cells"] + area["taps"] + area["macros"]) / core_area
    print(f"{path}: core {core.dx() / scale:.3f} x {core.dy() / scale:.3f} um ({core_area:.1f} um2), "
          f"cells {area['cells']:.1f}, macros {area['macros']:.1f}, taps {area['taps']:.1f}, "
          f"fill and decaps {area['fill']:.1f} um2 (left out)")
    return outline, utilization, with_taps


def main(start_path, final_path):
    start_outline, start, start_taps = measure(start_path)
    final_outline, final, final_taps = measure(final_path)
    print(f"FIGURE start_utilization_pct {start:.2f}")
    print(f"FIGURE start_utilization_with_taps_pct {start_taps:.2f}")
    print(f"FIGURE final_utilization_pct {final:.2f}")
    print(f"FIGURE final_utilization_with_taps_pct {final_taps:.2f}")

    results = [
        (abs(start - START_TARGET_PCT) <= START_TOLERANCE_PCT,
         f"starting utilization {start:.2f}%, target {START_TARGET_PCT:.0f} +- {START_TOLERANCE_PCT}%"),
        (final <= FINAL_LIMIT_PCT, f"final utilization {final:.2f}%, limit {FINAL_LIMIT_PCT:.0f}%"),
        (start_outline == final_outline, "core outline unchanged from start to final"),
    ]
    for passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'}  {text}")
    sys.exit(0 if all(passed for passed, _ in results) else 1)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    try:
        main(sys.argv[1], sys.argv[2])
    except Exception as error:
        print(f"FAIL  utilization could not be measured: {error}")
        sys.exit(1)
