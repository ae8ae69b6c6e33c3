#!/usr/bin/env python3
"""Copy of a stitched netlist with one chain broken, for the scan flush check."""
import re
import sys
from pathlib import Path

# si_tied_low: the middle flop of chain 7 shifts a constant 0.
# flop_skipped: the middle flop of chain 3 takes its predecessor's SI net, so
# that the predecessor drops out of the chain and the inversion flips.
# flops_swapped: the middle flop of chain 11 and the one after it change
# places. Three SI pins are rewired, and the chain keeps its length and
# inversion.
kind, netlist, chains_file, output = sys.argv[1:5]
chain_number = {"si_tied_low": 7, "flop_skipped": 3, "flops_swapped": 11}[kind]

flops = []
current = None
for line in Path(chains_file).read_text().splitlines():
    header = re.match(r"chain (\d+) ", line)
    if header:
        current = int(header.group(1))
    elif current == chain_number and line.strip():
        flops.append(line.strip().replace("\\", ""))
middle = len(flops) // 2
text = Path(netlist).read_text()


def pin(name, port):
    start = re.search(r"\s\\?" + re.escape(name) + r"\s*\(", text)
    if not start:
        sys.exit(f"{name} is not in {netlist}")
    end = text.index(");", start.end())
    found = re.compile(r"\." + port + r"\(([^()]*)\)").search(text, start.end(), end + 2)
    if not found:
        sys.exit(f"{name} has no {port} pin")
    return found


# New SI connections by flop, applied from the end of the text
changes = []
if kind == "si_tied_low":
    changes.append((flops[middle], "1'b0"))
elif kind == "flop_skipped":
    changes.append((flops[middle], pin(flops[middle - 1], "SI").group(1)))
else:
    order = flops[:]
    order[middle], order[middle + 1] = order[middle + 1], order[middle]
    for position in range(middle, middle + 3):
        changes.append((order[position], pin(order[position - 1], "QN").group(1)))

pins = [(pin(flop, "SI"), flop, net) for flop, net in changes]
for found, flop, net in sorted(pins, key=lambda change: change[0].start(), reverse=True):
    text = text[:found.start()] + f".SI({net})" + text[found.end():]
Path(output).write_text(text)
for found, flop, net in pins:
    print(f"{kind}: chain {chain_number}, {flop} SI {found.group(1).strip()} -> {net.strip()}")
