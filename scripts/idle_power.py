#!/usr/bin/env python3
"""Idle over full-load standard-cell power of an mtu netlist, from the workload run."""
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLAVOURS = ("L", "R", "SL")
LIMIT = 0.15
MIN_ANNOTATED = 0.95
SCOPE = "idle_power_tb/bench/dut"
BOUNDARIES = ("load_from_ns", "load_to_ns", "idle_from_ns", "idle_to_ns")


def fail(message):
    print(f"FAIL  idle power: {message}")
    sys.exit(1)


def run(command, log, timeout, env=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, env=env)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s (log {log})")
    Path(log).write_text(result.stdout + result.stderr)
    return result


# Cell models for Verilator: the kit's combinational views, renamed for each
# threshold flavour, and plain models of the sequential cells, whose kit
# views are tables that Verilator does not read.
SEQUENTIAL = {
    "DFFHQN": "  always @(posedge CLK) QN <= ~D;",
    "DFFHQ": "  always @(posedge CLK) Q <= D;",
    "SDFH": "  always @(posedge CLK) QN <= ~(SE ? SI : D);",
    "ICG": "  reg open;\n  always_latch if (!CLK) open = ENA | SE;\n  assign GCLK = CLK & open;",
}


def write_cell_models(netlist, path):
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    sources = sorted(source for source in kit.glob("asap7sc7p5t_*_RVT_TT_*.v") if "_SEQ_" not in source.name)
    if len(sources) != 4:
        fail(f"expected four combinational model files in {kit}, found {len(sources)}")
    used = set(re.findall(r"^\s*((?:DFF|SDF|ICG|DHL|DLL)\w*_ASAP7_75t_(?:L|R|SL))\s", Path(netlist).read_text(), re.M))
    with open(path, "w") as out:
        for flavour in FLAVOURS:
            for source in sources:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", source.read_text()) + "\n")
            for cell in ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"):
                out.write(f"module {cell}_ASAP7_75t_{flavour};\nendmodule\n")
        for cell in sorted(used):
            kind = next((kind for kind in ("SDFH", "DFFHQN", "DFFHQ", "ICG") if cell.startswith(kind)), None)
            if kind is None:
                fail(f"no simulation model for {cell}")
            ports = {"DFFHQN": "output reg QN, input D, input CLK", "DFFHQ": "output reg Q, input D, input CLK",
                     "SDFH": "output reg QN, input D, input SE, input SI, input CLK",
                     "ICG": "output GCLK, input ENA, input SE, input CLK"}[kind]
            out.write(f"module {cell} ({ports});\n{SEQUENTIAL[kind]}\nendmodule\n")
    return sorted(used)


# SAIF of one window: the difference of the dumps at its two ends
def saif_window(early, late, output, duration_ps):
    number = re.compile(r"\((T0|T1|TZ|TX|TB|TC) (\d+)\)")
    early_lines = Path(early).read_text().splitlines()
    late_lines = Path(late).read_text().splitlines()
    if len(early_lines) != len(late_lines):
        fail(f"{early} and {late} do not hold the same nets")
    nets = 0
    with open(output, "w") as out:
        for first, second in zip(early_lines, late_lines):
            if second.startswith("(DURATION"):
                out.write(f"(DURATION {duration_ps})\n")
                continue
            if number.search(second) is None:
                if first != second:
                    fail(f"{early} and {late} differ in structure: {first!r} against {second!r}")
                # Flat instance names hold brackets that are not bus indices
                if second.lstrip().startswith("(INSTANCE"):
                    second = second.replace("[", "\\[").replace("]", "\\]")
                out.write(second + "\n")
                continue
            if number.sub("", first) != number.sub("", second):
                fail(f"{early} and {late} differ at {second.strip()[:80]}")
            before = dict(number.findall(first))
            after = {key: int(value) - int(before[key]) for key, value in number.findall(second)}
            if any(value < 0 for value in after.values()):
                fail(f"a count falls between {early} and {late} at {second.strip()[:80]}")
            nets += 1
            out.write(number.sub(lambda found: f"({found.group(1)} {after[found.group(1)]})", second) + "\n")
    return nets


def clock_toggles(saif, name):
    # The port nets of the dut, one level below the bench
    inside = False
    for line in Path(saif).read_text().splitlines():
        if re.match(r"\s*\(INSTANCE dut\b", line):
            inside = True
        elif inside:
            found = re.match(rf"\s*\({re.escape(name)} \(T0 \d+\).*\(TC (\d+)\)\)", line)
            if found:
                return int(found.group(1))
    fail(f"{saif} has no net {name} in the dut")


def power_figures(log):
    text = Path(log).read_text()
    total = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
    count = re.search(r"^MACRO_COUNT (\d+)$", text, re.M)
    annotated = re.search(r"^saif\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not (total and count and annotated and unannotated):
        fail(f"{log}: the power or annotation report is incomplete")

    # Macro rows after the count: internal, switching, leakage, total, name
    value = r"[-+0-9.]+e[-+]\d+"
    rows = re.findall(rf"^\s*{value}\s+{value}\s+{value}\s+({value})\s+(\S+)$", text[count.end():], re.M)
    if len(rows) != int(count.group(1)) or int(count.group(1)) == 0:
        fail(f"{log}: {len(rows)} macro rows for {count.group(1)} macros")
    return {
        "total_w": float(total.group(4)),
        "macro_w": sum(float(row[0]) for row in rows),
        "annotated": int(annotated.group(1)),
        "pins": int(annotated.group(1)) + int(unannotated.group(1)),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--odb", default="", help="placed or routed database that matches the netlist")
    parser.add_argument("--spef", default="")
    parser.add_argument("--work", default="build/idle_power/run")
    parser.add_argument("--load-saif", help="skip the simulation: activity of the load window")
    parser.add_argument("--idle-saif", help="skip the simulation: activity of the idle window")
    parser.add_argument("--timeout", type=int, default=3600)
    options = parser.parse_args()
    os.chdir(ROOT)

    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in (options.netlist, options.odb, options.spef):
        if path and not Path(path).is_file():
            fail(f"{path} is missing")
    for tool in ("verilator", "openroad"):
        if subprocess.run(["which", tool], capture_output=True).returncode != 0:
            fail(f"{tool} is not on PATH")
    if not os.environ.get("TYPICAL_LIBS"):
        fail("TYPICAL_LIBS is not set: run through make idle-power")
    missing = [lib for lib in os.environ["TYPICAL_LIBS"].split() if not Path(lib).is_file()]
    if missing:
        fail(f"typical Liberty is missing, for example {missing[0]}")

    design = json.loads(Path("design.json").read_text())
    clock_ns = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    workload = next(entry for entry in design["bench"]["plusargs"] if "test=workload" in entry)

    if options.load_saif or options.idle_saif:
        if not (options.load_saif and options.idle_saif):
            fail("give both --load-saif and --idle-saif")
        saifs = {"load": options.load_saif, "idle": options.idle_saif}
        for saif in saifs.values():
            if not Path(saif).is_file():
                fail(f"{saif} is missing")
        windows = {}
        for name, saif in saifs.items():
            found = re.search(r"^\(DURATION (\d+)\)", Path(saif).read_text(), re.M)
            if not found:
                fail(f"{saif} has no DURATION")
            windows[name] = int(found.group(1)) / 1000.0
    else:
        # Bench on the netlist
        cells = write_cell_models(options.netlist, work / "cells.v")
        print(f"sequential cell models: {', '.join(cells)}")
        bench_files = design["bench"]["files"]
        models = sorted(str(path) for path in Path("tb/models").glob("fakeram_*.v"))
        build = ["verilator", "--binary", "--timing", "-j", "2", "--trace-saif", "--trace-underscore", "-Wno-fatal", "-Wno-lint",
                 "-Wno-style", "--x-assign", "unique", "--x-initial", "unique", "--timescale", "1ns/1ps",
                 "--top-module", "idle_power_tb", "--Mdir", str(work / "obj"), "-o", "idle_power_tb",
                 str(work / "cells.v"), *models, options.netlist, *bench_files, "scripts/idle_power_tb.sv"]
        result = run(build, work / "build.log", options.timeout)
        if result.returncode != 0:
            print((result.stdout + result.stderr)[-3000:])
            fail("Verilator could not build the bench on the netlist")
        binary = str(work / "obj/idle_power_tb")
        period = f"+period_ns={clock_ns['clk']}"
        plusargs = workload.split()

        # The whole workload run must pass on the netlist and gives the windows
        result = run([binary, *plusargs, period, "+verilator+rand+reset+2", "+verilator+seed+1", "+verilator+quiet"],
                     work / "workload.log", options.timeout)
        lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
        if result.returncode != 0 or not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in result.stdout:
            print("\n".join(lines[-10:]))
            fail("the workload run does not pass on the netlist")
        figures = dict(re.findall(r"^FIGURE (\S+) (\S+)", result.stdout, re.M))
        if any(name not in figures for name in BOUNDARIES):
            fail("the workload run printed no load or idle window")
        edges = {name: float(figures[name]) for name in BOUNDARIES}
        for name in BOUNDARIES:
            print(f"{name} {edges[name]:.1f}")

        # One dump from time 0 to each window edge, two at a time. The same
        # random start is used, so that every dump follows the same run.
        def dump(name):
            saif = work / f"{name}.saif"
            result = run([binary, *plusargs, period, "+verilator+rand+reset+2", "+verilator+seed+1",
                          "+verilator+quiet", f"+dump_to_ns={edges[name]}", f"+dump_file={saif}"],
                         work / f"{name}.log", options.timeout)
            if f"DUMP END {edges[name]:.1f}" not in result.stdout or not saif.is_file():
                fail(f"the dump to {name} did not finish (log {work / (name + '.log')})")
            return saif

        with ThreadPoolExecutor(max_workers=2) as pool:
            dumps = dict(zip(BOUNDARIES, pool.map(dump, BOUNDARIES)))
        saifs = {}
        windows = {}
        for window in ("load", "idle"):
            start, end = edges[f"{window}_from_ns"], edges[f"{window}_to_ns"]
            windows[window] = end - start
            saifs[window] = work / f"{window}.saif"
            nets = saif_window(dumps[f"{window}_from_ns"], dumps[f"{window}_to_ns"], saifs[window],
                               round((end - start) * 1000))
            print(f"{window} window {start:.1f} to {end:.1f} ns, {nets} nets")

    # Both clocks must run through each window, at their periods
    for window, saif in saifs.items():
        for clock, period_ns in clock_ns.items():
            toggles = clock_toggles(saif, clock)
            expected = 2.0 * windows[window] / period_ns
            print(f"{window} {clock} toggles {toggles}, expected {expected:.0f}")
            if abs(toggles - expected) > 0.01 * expected + 2:
                fail(f"{clock} does not run through the {window} window ({toggles} toggles, expected {expected:.0f})")

    # Power at TT, one OpenROAD session per window so that no annotation
    # carries over from the other
    environment = dict(os.environ, SIGNOFF_ROLE="typical", FLOW_BUILD=str(work), THREADS="1",
                       POWER_ODB=options.odb, POWER_NETLIST=options.netlist, POWER_SPEF=options.spef,
                       POWER_SCOPE=SCOPE)

    def power(window):
        log = work / f"power_{window}.log"
        result = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", "scripts/idle_power.tcl"],
                     log, options.timeout, dict(environment, POWER_SAIF=str(saifs[window])))
        if result.returncode != 0:
            print((result.stdout + result.stderr)[-2000:])
            fail(f"OpenROAD failed on the {window} window (log {log})")
        return log

    with ThreadPoolExecutor(max_workers=2) as pool:
        logs = dict(zip(("load", "idle"), pool.map(power, ("load", "idle"))))
    results = {}
    for window, log in logs.items():
        figures = power_figures(log)
        share = figures["annotated"] / figures["pins"]
        cells_mw = (figures["total_w"] - figures["macro_w"]) * 1000.0
        results[window] = cells_mw
        parasitics = re.search(r"^PARASITICS (.*)$", Path(log).read_text(), re.M)
        print(f"{window}: standard cells {cells_mw:.3f} mW, macros {figures['macro_w'] * 1000.0:.3f} mW, "
              f"{figures['annotated']} of {figures['pins']} pins annotated ({100 * share:.1f}%), "
              f"parasitics {parasitics.group(1) if parasitics else 'unknown'}")
        if share < MIN_ANNOTATED:
            fail(f"the {window} activity annotates {100 * share:.1f}% of the pins, below {100 * MIN_ANNOTATED:.0f}%")
    if results["load"] <= 0.0:
        fail("no full-load power")

    ratio = results["idle"] / results["load"]
    print(f"FIGURE idle_mw {results['idle']:.3f}")
    print(f"FIGURE load_mw {results['load']:.3f}")
    print(f"FIGURE idle_over_load {ratio:.4f}")
    if ratio > LIMIT:
        fail(f"idle is {100 * ratio:.1f}% of full load, above {100 * LIMIT:.0f}%")
    print(f"PASS  idle power: idle is {100 * ratio:.1f}% of full load (at most {100 * LIMIT:.0f}%)")


if __name__ == "__main__":
    main()
