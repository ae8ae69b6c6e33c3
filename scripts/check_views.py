"""Hand-off views of mtu against the final database that they came from.

    openroad -python -exit scripts/check_views.py FINAL.odb VIEWS [--replace FILE ...]
"""
import argparse
import bisect
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

from openroad import Design, Tech

DESIGN = "mtu"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
SUPPLIES = ("VDD", "VSS")
SUPPLY_LAYER = "M9"
LOAD_FF = 10.0
# Tolerance of the SS model against the flat block, in ps at 10 fF. The net
# derates reach the model as scaled wire resistance, which also slows the
# slews behind each wire: up to 3 ps on the port paths, placed, globally
# routed or routed. On outputs, write_timing_model adds the load to the last
# driver alone and leaves out the wire between that driver and the pin, so a
# pin at the end of a long wire reads early: 12 ps on the payload read data,
# at global route and after routing. The top sees that part only in flat
# timing.
TOLERANCE_PS = {"setup": 5.0, "output": 15.0}
REPORT_LIMIT = 5


class Unreadable(Exception):
    pass


# LEF
LEF_STATEMENTS = re.compile(r"^(VERSION|BUSBITCHARS|DIVIDERCHAR|UNITS|DATABASE|END|MACRO|FOREIGN|CLASS|SIZE|ORIGIN"
                            r"|SYMMETRY|SITE|PIN|DIRECTION|USE|SHAPE|PORT|LAYER|RECT|OBS)\b")


def read_lef(path):
    macro = {"size": None, "pins": {}, "obstructions": {}}
    section = None
    pin = None
    layer = None
    inside = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if not LEF_STATEMENTS.match(words[0]):
            raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
        keyword = words[0]
        if keyword == "MACRO":
            if words[1] != DESIGN:
                raise Unreadable(f"{path}:{number}: macro {words[1]}, {DESIGN} expected")
            inside = True
        elif not inside:
            continue
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": None, "layers": {}}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            box = tuple(float(word) for word in words[-4:])
            if section == "pin":
                pin["layers"].setdefault(layer, []).append(box)
            elif section == "obs":
                macro["obstructions"].setdefault(layer, []).append(box)
            else:
                raise Unreadable(f"{path}:{number}: RECT outside a pin or OBS")
        elif keyword == "END" and len(words) > 1 and words[1] == DESIGN:
            inside = False
    if macro["size"] is None or not macro["pins"]:
        raise Unreadable(f"{path}: no macro {DESIGN} with a size and pins")
    return macro


def sides(box, width, height):
    x0, y0, x1, y1 = box
    found = {name for name, touches in (("west", x0 <= 0.0005), ("east", x1 >= width - 0.0005),
                                        ("south", y0 <= 0.0005), ("north", y1 >= height - 0.0005)) if touches}
    return found or {"inside"}


def database_facts(block):
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.dx() / scale, die.dy() / scale
    pins = {}
    for bterm in block.getBTerms():
        layers = {}
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                rect = tuple(value / scale for value in (box.xMin() - die.xMin(), box.yMin() - die.yMin(),
                                                         box.xMax() - die.xMin(), box.yMax() - die.yMin()))
                layers.setdefault(box.getTechLayer().getName(), []).append(rect)
        pins[bterm.getName()] = {"direction": bterm.getIoType(), "signal": bterm.getSigType(), "layers": layers}
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia():
                        supply_layers.add(box.getTechLayer().getName())
    return width, height, pins, supply_layers


def pin_summary(layers, width, height):
    return {layer: set().union(*(sides(box, width, height) for box in boxes)) for layer, boxes in layers.items()}


def check_lef(path, block, results):
    lef = read_lef(path)
    width, height, pins, supply_layers = database_facts(block)
    size_ok = abs(lef["size"][0] - width) < 0.001 and abs(lef["size"][1] - height) < 0.001
    results.append((size_ok, f"LEF size {lef['size'][0]:.3f} x {lef['size'][1]:.3f} um, "
                             f"database {width:.3f} x {height:.3f} um"))

    missing = sorted(set(pins) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(pins))
    if missing:
        results.append((False, f"LEF pins: missing {', '.join(missing[:REPORT_LIMIT])} ({len(missing)} in all)"))
    if extra:
        results.append((False, f"LEF pins: not in the database {', '.join(extra[:REPORT_LIMIT])} ({len(extra)} in all)"))
    if not missing and not extra:
        results.append((True, f"LEF pins: the database's {len(pins)}"))

    wrong = 0
    for name in sorted(set(pins) & set(lef["pins"])):
        ours = pin_summary(lef["pins"][name]["layers"], width, height)
        theirs = pin_summary(pins[name]["layers"], width, height)
        if set(ours) != set(theirs):
            text = f"layer {'/'.join(sorted(ours))}, database {'/'.join(sorted(theirs))}"
        elif ours != theirs:
            text = "side " + ", ".join(f"{'/'.join(sorted(ours[layer]))} on {layer}, database "
                                       f"{'/'.join(sorted(theirs[layer]))}" for layer in sorted(ours)
                                       if ours[layer] != theirs[layer])
        elif lef["pins"][name]["direction"] != pins[name]["direction"]:
            text = f"direction {lef['pins'][name]['direction']}, database {pins[name]['direction']}"
        else:
            continue
        wrong += 1
        if wrong <= REPORT_LIMIT:
            results.append((False, f"LEF pin {name}: {text}"))
    if wrong:
        results.append((False, f"LEF pins: {wrong} differ from the database in layer, side or direction"))
    else:
        results.append((True, "LEF pins: layers, sides and directions as in the database"))

    for supply in SUPPLIES:
        straps = lef["pins"].get(supply, {}).get("layers", {}).get(SUPPLY_LAYER, [])
        results.append((len(straps) > 0, f"LEF {supply}: {len(straps)} straps on {SUPPLY_LAYER}"))

    # Every layer up to the supply's top one is blocked over the whole outline
    tech_layers = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    top = max(tech_layers.index(layer) for layer in supply_layers)
    for layer in tech_layers[:top + 1]:
        covered = any(box[0] <= 0 and box[1] <= 0 and box[2] >= width - 0.0005 and box[3] >= height - 0.0005
                      for box in lef["obstructions"].get(layer, []))
        if not covered:
            results.append((False, f"LEF obstruction: {layer} is not blocked over the whole outline"))
    results.append((True, f"LEF obstructions checked on {', '.join(tech_layers[:top + 1])}"))


# Liberty
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"/\\]+', re.S)


def liberty_tokens(path):
    text = Path(path).read_text()
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group()
        if token.strip() and not token.startswith(("/*", "//", "\\")):
            tokens.append((token.strip('"'), text.count("\n", 0, match.start()) + 1, token))
    if position != len(text):
        raise Unreadable(f"{path}:{text.count(chr(10), 0, position) + 1}: unparsed text {text[position:position + 30]!r}")
    return tokens


def read_liberty(path):
    """Groups as (name, arguments, attributes, children). OpenSTA leaves the
    semicolon off the cell's area, so a simple attribute may also end at the
    end of its line."""
    tokens = liberty_tokens(path)
    index = 0

    def fail(message):
        line = tokens[min(index, len(tokens) - 1)][1] if tokens else 0
        raise Unreadable(f"{path}:{line}: {message}")

    def group():
        nonlocal index
        attributes, children = {}, []
        while index < len(tokens) and tokens[index][2] != "}":
            name, line, _ = tokens[index]
            following = tokens[index + 1][2] if index + 1 < len(tokens) else ""
            if following == ":":
                index += 2
                value = []
                while index < len(tokens) and tokens[index][2] != ";" and tokens[index][1] == line:
                    value.append(tokens[index][0])
                    index += 1
                if index < len(tokens) and tokens[index][2] == ";":
                    index += 1
                if len(value) != 1:
                    fail(f"attribute {name} has {len(value)} values")
                attributes[name] = value[0]
            elif following == "(":
                index += 2
                arguments = []
                while index < len(tokens) and tokens[index][2] != ")":
                    if tokens[index][2] != ",":
                        arguments.append(tokens[index][0])
                    index += 1
                index += 1
                if index < len(tokens) and tokens[index][2] == "{":
                    index += 1
                    inner_attributes, inner_children = group()
                    if index >= len(tokens) or tokens[index][2] != "}":
                        fail(f"group {name} is not closed")
                    index += 1
                    children.append((name, arguments, inner_attributes, inner_children))
                elif index < len(tokens) and tokens[index][2] == ";":
                    index += 1
                    attributes.setdefault(name, arguments)
                else:
                    fail(f"{name}(...) is followed by neither {{ nor ;")
            else:
                fail(f"unexpected {name!r}")
        return attributes, children

    attributes, children = group()
    if index != len(tokens) or len(children) != 1 or children[0][0] != "library":
        fail("the file is not one library group")
    return children[0]


def model_pins(library):
    cells = [child for child in library[3] if child[0] == "cell"]
    if [cell[1] for cell in cells] != [[DESIGN]]:
        raise Unreadable(f"the library holds cells {[cell[1] for cell in cells]}, only {DESIGN} expected")
    pins = {}
    for child in cells[0][3]:
        members = [child] if child[0] == "pin" else [c for c in child[3] if c[0] == "pin"] if child[0] == "bus" else []
        for pin in members:
            direction = pin[2].get("direction", child[2].get("direction"))
            pins[pin[1][0]] = {"direction": direction, "timing": [c for c in pin[3] if c[0] == "timing"]}
    return pins


def table_value(group, load):
    values = [float(value) for row in group[2]["values"] for value in row.split(",")]
    if "index_1" not in group[2]:
        if len(values) != 1:
            raise Unreadable(f"table {group[1]} has {len(values)} values and no index")
        return values[0]
    loads = [float(value) for value in group[2]["index_1"][0].split(",")]
    if len(loads) != len(values) or len(loads) < 2:
        raise Unreadable(f"table {group[1]} has {len(loads)} loads and {len(values)} values")
    i = min(max(bisect.bisect_left(loads, load), 1), len(loads) - 1)
    return values[i - 1] + (values[i] - values[i - 1]) * (load - loads[i - 1]) / (loads[i] - loads[i - 1])


def model_arcs(pins):
    """{(kind, pin, clock, edge): ps} for setup and clock-to-output arcs."""
    arcs = {}
    for name, pin in pins.items():
        for timing in pin["timing"]:
            kind = timing[2].get("timing_type")
            tables = {child[0]: child for child in timing[3]}
            if kind == "setup_rising":
                for edge in ("rise", "fall"):
                    if f"{edge}_constraint" in tables:
                        arcs[("setup", name, timing[2]["related_pin"], edge)] = table_value(tables[f"{edge}_constraint"], LOAD_FF)
            elif kind == "rising_edge":
                for edge in ("rise", "fall"):
                    if f"cell_{edge}" in tables:
                        arcs[("output", name, timing[2]["related_pin"], edge)] = table_value(tables[f"cell_{edge}"], LOAD_FF)
    return arcs


def run(command, log):
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    Path(log).write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def design_ports(pins):
    """{bit name: direction} of the signal ports, and {bus or port: (direction, width)}."""
    bits = {name: pin["direction"].lower() for name, pin in pins.items() if pin["signal"] not in ("POWER", "GROUND")}
    grouped = {}
    for name, direction in bits.items():
        base = re.sub(r"\[\d+\]$", "", name)
        grouped[base] = (direction, grouped.get(base, (direction, 0))[1] + 1)
    return bits, grouped


def check_model(corner, path, pins, work, results):
    library = read_liberty(path)
    parsed = model_pins(library)
    bits, grouped = design_ports(pins)
    supplies = [name for name in parsed if name in SUPPLIES]
    listed = {name: pin["direction"] for name, pin in parsed.items() if name not in SUPPLIES}
    results.append((listed == bits, f"{corner} model ports: {len(listed)} signal pins and {', '.join(supplies) or 'no supplies'}"
                                    f", the design has {len(bits)}" + difference(listed, bits)))

    # OpenSTA
    script = Path(work) / f"read_{corner}.tcl"
    script.write_text(f"read_liberty {path}\n"
                      f"foreach pin [get_lib_pins -of_objects [get_lib_cells */{DESIGN}]] {{\n"
                      f"  puts \"PORT [get_name $pin] [get_property $pin direction]\"\n}}\n")
    status, text = run(["sta", "-no_init", "-no_splash", "-exit", str(script)], Path(work) / f"sta_{corner}.log")
    problems = re.findall(r"^.*(?:Error|ERROR|Warning|WARNING).*$", text, re.M)
    ports = dict(re.findall(r"^PORT (\S+) (\S+)$", text, re.M))
    buses = {name for name in ports if any(other.startswith(name + "[") for other in ports)}
    sta_bits = {name: way for name, way in ports.items() if name not in buses and name not in SUPPLIES}
    results.append((status == 0 and not problems and sta_bits == bits,
                    f"{corner} model read by OpenSTA: {len(sta_bits)} signal pins" + difference(sta_bits, bits)
                    + (f", exit {status}" if status else "") + (f", {problems[0].strip()}" if problems else "")))

    # Yosys
    netlist = Path(work) / f"yosys_{corner}.json"
    status, text = run(["yosys", "-q", "-p", f"read_liberty -lib {path}; write_json {netlist}"], Path(work) / f"yosys_{corner}.log")
    yosys_ports = {}
    if status == 0 and netlist.exists():
        module = json.loads(netlist.read_text())["modules"].get(DESIGN, {})
        yosys_ports = {name: (port["direction"], len(port["bits"])) for name, port in module.get("ports", {}).items()
                       if name not in SUPPLIES}
    results.append((status == 0 and yosys_ports == grouped, f"{corner} model read by Yosys: {len(yosys_ports)} ports"
                                                            + difference(yosys_ports, grouped) + (f", exit {status}" if status else "")))
    return model_arcs(parsed)


def difference(found, expected):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    changed = sorted(name for name in set(found) & set(expected) if found[name] != expected[name])
    text = ""
    for label, names in (("missing", missing), ("extra", extra), ("differing", changed)):
        if names:
            text += f", {label} {' '.join(names[:REPORT_LIMIT])}" + (f" and {len(names) - REPORT_LIMIT} more" if len(names) > REPORT_LIMIT else "")
    return text


def check_netlist(path, pins, results):
    text = Path(path).read_text()
    header = re.search(rf"^module {DESIGN}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not header:
        raise Unreadable(f"{path} has no module {DESIGN}")
    ports = {}
    for direction, bits, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):\d+\]\s+)?([^;]+);",
                                             header.group(2), re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if name not in SUPPLIES:
                ports[name] = (direction, int(bits) + 1 if bits else 1)
    _, grouped = design_ports(pins)
    results.append((ports == grouped, f"netlist {Path(path).name}: {len(ports)} ports" + difference(ports, grouped)))


def check_gds(path, width, height, work, results):
    script = Path(work) / "gds.py"
    script.write_text("import sys\nimport klayout.db as db\nlayout = db.Layout()\nlayout.read(sys.argv[1])\n"
                      f"top = [cell for cell in layout.top_cells() if cell.name == '{DESIGN}']\n"
                      "box = top[0].dbbox()\nprint('GDS', top[0].name, box.width(), box.height())\n")
    status, text = run([os.environ.get("PYTHON_EXE", "python3"), str(script), str(path)], Path(work) / "gds.log")
    found = re.search(r"^GDS (\S+) (\S+) (\S+)$", text, re.M)
    passed = status == 0 and found and found[1] == DESIGN and abs(float(found[2]) - width) < 0.001 \
        and abs(float(found[3]) - height) < 0.001
    results.append((bool(passed), f"GDS {Path(path).name}: " + (f"top cell {found[1]}, {float(found[2]):.3f} x "
                                                                f"{float(found[3]):.3f} um" if found else
                                                                f"not read ({text.strip().splitlines()[-1:]})")))


# Flat timing at SS, set up as write_timing_model sees the block: no drivers,
# each port at zero delay from its clock, propagated clocks and the SS derates.
# The SPEF comes after the loads, which the timer otherwise times wrongly.
FLAT_SETUP = """
set ::env(SIGNOFF_ROLE) slow
source flow/load.tcl
read_db {odb}
rename set_driving_cell port_set_driving_cell
proc set_driving_cell {{args}} {{}}
set ::clock_tree_built 0
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_load {load} [all_outputs]
read_spef {spef}
"""

FLAT_PROCS = """
proc setup_margin {port clock edge} {
  unset_input_delay [get_ports $port]
  set_input_delay 0 -clock $clock [get_ports $port]
  set path [lindex [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock]] 0]
  if {$path eq ""} { return "" }
  return [expr {([$path data_arrival_time] - [$path target_clk_delay] + [$path margin]) * 1e12}]
}
proc output_arrival {port clock edge} {
  set path [lindex [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port]] 0]
  if {$path eq ""} { return "" }
  return [expr {[$path data_arrival_time] * 1e12}]
}
"""


def check_figures(corner, arcs, design, results):
    for kind, label in (("setup", "setup"), ("output", "clock to output")):
        chosen = {key: value for key, value in arcs.items() if key[0] == kind}
        if not chosen:
            results.append((False, f"{corner} {label}: the model has no such arc"))
            continue
        worst = None
        over = []
        for key, model in sorted(chosen.items()):
            _, port, clock, edge = key
            procedure = "setup_margin" if kind == "setup" else "output_arrival"
            flat = design.evalTclString(f"{procedure} {{{port}}} {clock} {edge}")
            if flat == "":
                over.append(f"{port} {edge} from {clock} has no flat path")
                continue
            error = model - float(flat)
            if worst is None or abs(error) > abs(worst[0]):
                worst = (error, port, edge, model, float(flat))
            if abs(error) > TOLERANCE_PS[kind]:
                over.append(f"{port} {edge} {error:+.1f} ps (model {model:.1f}, flat {float(flat):.1f})")
        summary = f"{len(chosen)} arcs" + (f", worst {worst[1]} {worst[2]} {worst[0]:+.1f} ps (model {worst[3]:.1f}, "
                                           f"flat {worst[4]:.1f})" if worst else "")
        if over:
            results.append((False, f"{corner} {label}: {len(over)} of {summary} off by more than {TOLERANCE_PS[kind]} ps: "
                                   + "; ".join(over[:REPORT_LIMIT])))
        else:
            results.append((True, f"{corner} {label}: {summary}, within {TOLERANCE_PS[kind]} ps"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("views")
    parser.add_argument("--replace", action="append", default=[], help="check this file in place of the view of its name")
    arguments = parser.parse_args()
    views = {path.name: path for path in Path(arguments.views).glob("*")}
    for replacement in arguments.replace:
        views[Path(replacement).name] = Path(replacement)

    def view(name):
        if name not in views or not views[name].is_file():
            raise Unreadable(f"no view {name} in {arguments.views}")
        return views[name]

    results = []
    tech = Tech()
    design = Design(tech)
    setup = FLAT_SETUP.format(odb=arguments.odb, spef=view(f"{DESIGN}.spef"), load=LOAD_FF) + FLAT_PROCS
    failed = design.evalTclString(f"if {{[catch {{{setup}}} message]}} {{set message}} else {{list}}")
    if failed:
        raise Unreadable(f"flat timing could not be set up: {failed.splitlines()[0]}")
    block = design.getBlock()
    if block is None:
        raise Unreadable(f"cannot read {arguments.odb}")

    try:
        check_lef(view(f"{DESIGN}.lef"), block, results)
    except Unreadable as error:
        results.append((False, f"LEF could not be read: {error}"))

    width, height, pins, _ = database_facts(block)
    outputs = {}
    with tempfile.TemporaryDirectory() as work:
        for name in (f"{DESIGN}.v", f"{DESIGN}_pg.v"):
            try:
                check_netlist(view(name), pins, results)
            except Unreadable as error:
                results.append((False, f"netlist could not be read: {error}"))
        try:
            check_gds(view(f"{DESIGN}.gds"), width, height, work, results)
        except Unreadable as error:
            results.append((False, f"GDS could not be read: {error}"))

        for corner in CORNERS:
            try:
                arcs = check_model(corner, view(f"{DESIGN}_{corner}.lib"), pins, work, results)
            except (Unreadable, ValueError, KeyError, IndexError) as error:
                results.append((False, f"{corner} model could not be read: {error}"))
                continue
            outputs[corner] = {key: value for key, value in arcs.items() if key[0] == "output"}
            if corner == "SS":
                check_figures(corner, arcs, design, results)

    # A model written with another corner loaded takes that corner's clock to
    # output, so each faster corner must be earlier on every output arc
    for fast, slow in (("TT", "SS"), ("FF", "TT")):
        if fast in outputs and slow in outputs:
            later = sorted(key[1] + " " + key[3] for key in outputs[fast]
                           if key not in outputs[slow] or outputs[fast][key] >= outputs[slow][key])
            results.append((not later and len(outputs[fast]) > 0,
                            f"{fast} clock to output earlier than {slow} on "
                            f"{len(outputs[fast]) - len(later)} of {len(outputs[fast])} arcs"
                            + (f", not on {', '.join(later[:REPORT_LIMIT])}" if later else "")))

    # Each mode's SDC reads back onto the design with every name matched
    for mode in MODES:
        try:
            path = view(f"{DESIGN}_{mode}.sdc")
        except Unreadable as error:
            results.append((False, f"SDC {mode} could not be read: {error}"))
            continue
        failed = design.evalTclString(f"catch {{read_constraints {path}}} message; set message")
        results.append((failed == "", f"SDC {mode} read back" + (f": {failed.splitlines()[0]}" if failed else ", no warning")))

    for passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'}  {text}")
    sys.exit(0 if results and all(passed for passed, _ in results) else 1)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"FAIL  views could not be checked: {error}")
        sys.exit(1)
