#!/usr/bin/env python3
"""Estimated against extracted parasitics of mtu, net by net.

    correlate_parasitics.py ESTIMATED.spef EXTRACTED.spef

Prints the ratio of extracted to estimated total capacitance and resistance
by class of estimated wire capacitance.
"""
import re
import statistics
import sys


UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    names = {}
    nets = {}
    section = None
    net = None
    scale = {}
    with open(path) as spef:
        for line in spef:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith(("*C_UNIT", "*R_UNIT")):
                fields = line.split()
                if fields[2].upper() not in UNITS:
                    raise RuntimeError(f"{path}: unknown unit in {line}")
                scale[fields[0]] = float(fields[1]) * UNITS[fields[2].upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if section == "names" and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split(maxsplit=1)
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                    continue
            if line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1]).replace("\\", "")
                if len(scale) != 2:
                    raise RuntimeError(f"{path}: no *C_UNIT or *R_UNIT before the first net")
                nets[net] = [float(fields[2]) * scale["*C_UNIT"] * 1e15, 0.0, 0]
                section = None
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith(("*CAP", "*CONN")):
                section = "other"
                continue
            if line.startswith("*END"):
                net = None
                section = None
                continue
            if section == "res" and net is not None:
                fields = line.split()
                if len(fields) != 4:
                    raise RuntimeError(f"{path}: unparsed resistor line: {line}")
                nets[net][1] += float(fields[3]) * scale["*R_UNIT"]
                nets[net][2] += 1
    if not nets:
        raise RuntimeError(f"{path}: no nets")
    return nets


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    estimated = read_spef(sys.argv[1])
    extracted = read_spef(sys.argv[2])
    common = [net for net in estimated if net in extracted]
    if len(common) < 0.9 * len(estimated):
        sys.exit(f"FAIL  only {len(common)} of {len(estimated)} estimated nets are in the extraction")
    classes = [(0, 2), (2, 5), (5, 10), (10, 20), (20, 1e9)]
    print(f"{len(common)} nets in both")
    print(f"{'estimated C (fF)':>18} {'nets':>7} {'C ratio':>9} {'p90':>7} {'R ratio':>9} {'p90':>7}")
    for low, high in classes:
        members = [net for net in common if low <= estimated[net][0] < high]
        if not members:
            continue
        c_ratio = sorted(extracted[net][0] / estimated[net][0] for net in members if estimated[net][0] > 0)
        r_ratio = sorted(extracted[net][1] / estimated[net][1] for net in members if estimated[net][1] > 0)
        label = f"{low:g} to {high:g}" if high < 1e9 else f"{low:g} and over"

        def middle(values):
            return f"{statistics.median(values):9.2f} {values[int(0.9 * (len(values) - 1))]:7.2f}" if values else f"{'-':>9} {'-':>7}"
        print(f"{label:>18} {len(members):7d} {middle(c_ratio)} {middle(r_ratio)}")


if __name__ == "__main__":
    main()
