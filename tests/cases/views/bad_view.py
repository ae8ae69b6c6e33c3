#!/usr/bin/env python3
"""Copy of a hand-off view with one fault, for the view check."""
import re
import sys
from pathlib import Path

# lef_pin_dropped: the LEF loses desc_valid.
# lef_pin_moved: launch_valid moves from the east edge to the west edge.
# lef_power_dropped: the LEF loses its VSS straps.
# model_port_dropped: the model loses desc_valid.
# model_setup_scaled: desc_valid's setup arcs grow threefold.
# model_output_scaled: launch_valid's clock-to-output tables grow by half.
# model_truncated: the model stops halfway.
# model_corners_mixed: the slow model stands in for the fast one, as a model
# written with both corners loaded would.
case, source, output = sys.argv[1:4]
library_name = Path(output).stem
text = Path(source).read_text()


def lef_pin(name):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
    if not match:
        sys.exit(f"{source} has no pin {name}")
    return match


def liberty_pin(name):
    start = text.find(f'pin("{name}")')
    if start < 0:
        sys.exit(f"{source} has no pin {name}")
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            return start, end + 1
    sys.exit(f"{source}: pin {name} is not closed")


def scale(block, kind, tables, factor):
    """Values of the named tables in the timing groups of this type, scaled."""
    def timing(match):
        group = match.group(0)
        if f"timing_type : {kind};" not in group:
            return group
        return re.sub(rf'((?:{tables})\(\w+\) {{.*?values\(")([^"]*)', lambda values: values.group(1) + ",".join(
            f"{float(value) * factor:.5f}" for value in values.group(2).split(",")), group, flags=re.S)
    scaled = re.sub(r"timing\(\) \{.*?\n      \}", timing, block, flags=re.S)
    if scaled == block:
        sys.exit(f"{source}: no {kind} table to scale")
    return scaled


if case == "lef_pin_dropped":
    match = lef_pin("desc_valid")
    text = text[:match.start()] + text[match.end():]
elif case == "lef_pin_moved":
    match = lef_pin("launch_valid")
    width = float(re.search(r"SIZE (\S+) BY", text).group(1))

    def to_west(rect):
        x0, y0, x1, y1 = (float(value) for value in rect.group(1).split())
        return f"RECT  0 {y0:g} {x1 - x0:g} {y1:g} ;"
    moved = re.sub(r"RECT\s+([\d.\s]+?)\s*;", to_west, match.group(0))
    if f"{width:g}" not in match.group(0) or moved == match.group(0):
        sys.exit(f"{source}: launch_valid is not on the east edge")
    text = text[:match.start()] + moved + text[match.end():]
elif case == "lef_power_dropped":
    match = lef_pin("VSS")
    text = text[:match.start()] + text[match.end():]
elif case == "model_port_dropped":
    start, end = liberty_pin("desc_valid")
    text = text[:start] + text[end:]
elif case == "model_setup_scaled":
    start, end = liberty_pin("desc_valid")
    text = text[:start] + scale(text[start:end], "setup_rising", "rise_constraint|fall_constraint", 3.0) + text[end:]
elif case == "model_output_scaled":
    start, end = liberty_pin("launch_valid")
    text = text[:start] + scale(text[start:end], "rising_edge", "cell_rise|cell_fall", 1.5) + text[end:]
elif case == "model_truncated":
    text = text[:len(text) // 2]
elif case == "model_corners_mixed":
    name = re.search(r"^library \((\w+)\)", text).group(1)
    text = text.replace(f"library ({name})", f"library ({library_name})", 1)
else:
    sys.exit(f"unknown case {case}")

Path(output).write_text(text)
print(f"{case}: {output}")
