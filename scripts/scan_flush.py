#!/usr/bin/env python3
"""Scan flush of a stitched mtu netlist in Icarus with the kit's cell models."""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLAVOURS = ("L", "R", "SL")
HEAD_BITS = 96
SNAPSHOTS = 16


def fail(message):
    print(f"FAIL  scan flush: {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        header = re.match(r"chain (\d+) clock (\S+) length (\d+)$", line)
        if header:
            current = int(header.group(1))
            chains[current] = {"clock": header.group(2), "length": int(header.group(3)), "flops": []}
        elif line.startswith("  ") and current is not None:
            chains[current]["flops"].append(line.strip().replace("\\", ""))
        elif line.strip():
            fail(f"{path} line {number} is not understood: {line!r}")
    return chains


def netlist_instances(path):
    masters = {}
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?(\S+)\s*\(")
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line)
            if found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
                masters[found.group(2)] = found.group(1)
    return masters


# Kit models, renamed for each threshold flavour. The kit ships the RVT
# views only, and the flavours share their function.
def write_cell_models(path):
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(sources) != 5:
        fail(f"expected five cell model files in {kit}, found {len(sources)}")
    with open(path, "w") as out:
        for flavour in FLAVOURS:
            for source in sources:
                in_flop = False
                for line in source.read_text().splitlines():
                    line = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", line)
                    if re.match(r"module (DFF|SDF)", line):
                        in_flop = True
                    elif line.startswith("endmodule"):
                        in_flop = False
                    # Flop outputs get 10 ps, so that a flop behind a deeper
                    # zero-delay clock branch still takes the old value of
                    # its neighbour.
                    if in_flop and re.match(r"\s*buf \(QN?, ", line):
                        line = line.replace("buf (", "buf #(0.01) (", 1)
                    out.write(line + "\n")
            for cell in ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"):
                out.write(f"module {cell}_ASAP7_75t_{flavour};\nendmodule\n")


# Shift data per chain: a walking 1, an alternating run, then a pseudo-random
# tail. The tails are one maximal 16-bit LFSR sequence, 4,096 steps apart
# from one chain to the next, so that no two chains carry the same bits.
# Every other tail bit is inverted, counted from the end, which cancels the
# inversion at each stage. Every flop of the design then holds its own
# window of the sequence.
def chain_pattern(chain, total):
    bits = [0] * 8 + [1] + [0] * 23 + [1, 0] * 32
    state = 0xACE1
    for step in range(chain * 4096 + total - len(bits)):
        bit = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        if step >= chain * 4096:
            bits.append(bit ^ ((total - len(bits)) & 1))
    return bits[:total]


# State of every flop before each of the last SNAPSHOTS rising edges, as
# predicted from its position (0 next to scan_in). A flop takes SI and shows
# it inverted on QN.
def expected_states(pattern, length, total):
    codes = []
    for position in range(length):
        code = ""
        for edge in range(total - SNAPSHOTS, total):
            code += str(pattern[edge - 1 - position] ^ ((position + 1) & 1))
        codes.append(code)
    return codes


def write_state_reader(path, chains):
    with open(path, "w") as out:
        out.write("task automatic read_flops(int handle);\n")
        for number in range(16):
            flops = ",\n      ".join(f"dut.\\{flop} .QN" for flop in chains[number]["flops"])
            out.write(f"  $fdisplay(handle, \"{number} %b\",\n    {{{flops}}});\n")
        out.write("endtask\n")


def matches(received, sent, delay, inverted):
    for t in range(delay, len(received)):
        if received[t] != str(sent[t - delay] ^ inverted):
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", default="build/flow/reports/scan_chains.txt")
    parser.add_argument("--excluded", default="build/flow/reports/scan_excluded.txt")
    parser.add_argument("--work", default="build/scan_flush/run")
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    os.chdir(ROOT)

    for path in (options.netlist, options.chains, options.excluded):
        if not Path(path).is_file():
            fail(f"{path} is missing")
    for tool in ("iverilog", "vvp"):
        if subprocess.run(["which", tool], capture_output=True).returncode != 0:
            fail(f"{tool} is not on PATH")

    chains = read_chains(options.chains)
    if sorted(chains) != list(range(16)):
        fail(f"{options.chains} lists chains {sorted(chains)}, not 0 to 15")
    for number, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {number} lists {len(chain['flops'])} flip-flops against length {chain['length']}")
        expected_clock = "hclk" if number == 15 else "clk"
        if chain["clock"] != expected_clock:
            fail(f"chain {number} is on {chain['clock']}, not {expected_clock}")

    # Every scan flop on exactly one chain, no synchronizer on any
    masters = netlist_instances(options.netlist)
    on_chains = [flop for chain in chains.values() for flop in chain["flops"]]
    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    excluded = [line.strip().replace("\\", "") for line in Path(options.excluded).read_text().splitlines() if line.strip()]
    print(f"netlist {options.netlist}: {len(scan_flops)} scan flip-flops, {len(excluded)} listed synchronizer flip-flops")
    if len(set(on_chains)) != len(on_chains):
        fail("a flip-flop is listed on two chains")
    if set(on_chains) != scan_flops:
        missing = sorted(scan_flops - set(on_chains))[:3]
        unknown = sorted(set(on_chains) - scan_flops)[:3]
        fail(f"chains and netlist disagree: off the chains {missing}, not scan flops in the netlist {unknown}")
    for name in excluded:
        if name not in masters:
            fail(f"listed synchronizer {name} is not in the netlist")
        if masters[name].startswith("SDF"):
            fail(f"listed synchronizer {name} is a scan flop")

    # Stimulus, state reader and models
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    longest = max(chain["length"] for chain in chains.values())
    total = longest + HEAD_BITS + 64
    patterns = {number: chain_pattern(number, total) for number in chains}
    with open(work / "stimulus.txt", "w") as handle:
        for t in range(total):
            handle.write("".join(str(patterns[number][t]) for number in range(15, -1, -1)) + "\n")
    expected = {number: expected_states(patterns[number], chains[number]["length"], total) for number in chains}
    places = {code: (number, position) for number, codes in expected.items() for position, code in enumerate(codes)}
    if len(places) != len(on_chains):
        fail("the patterns give two flip-flops the same states")
    write_state_reader(work / "read_flops.svh", chains)
    write_cell_models(work / "cells.v")
    models = sorted(str(path) for path in (ROOT / "tb/models").glob("fakeram_*.v"))

    # Build and run
    build = ["iverilog", "-g2012", "-o", str(work / "scan_flush.vvp"), "-s", "scan_flush_tb", "-I", str(work),
             "scripts/scan_flush_tb.sv", options.netlist, str(work / "cells.v"), *models]
    try:
        result = subprocess.run(build, capture_output=True, text=True, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        fail("iverilog timed out")
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print("\n".join(line for line in (result.stdout + result.stderr).splitlines() if "sorry: ifnone" not in line)[-3000:])
        fail("iverilog could not build the bench")
    for stale in ("response.txt", "states.txt"):
        (work / stale).unlink(missing_ok=True)
    run = ["vvp", "-n", str(work / "scan_flush.vvp"), f"+cycles={total}", f"+snapshots={SNAPSHOTS}",
           f"+stimulus={work / 'stimulus.txt'}", f"+response={work / 'response.txt'}",
           f"+states={work / 'states.txt'}"]
    try:
        result = subprocess.run(run, capture_output=True, text=True, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        fail("vvp timed out")
    (work / "run.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or f"SCAN BENCH DONE {total} cycles" not in result.stdout:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail("the simulation did not finish")
    if not (work / "response.txt").is_file():
        fail("the simulation wrote no response")
    rows = (work / "response.txt").read_text().split()
    if len(rows) != total or any(len(row) != 16 for row in rows):
        fail(f"response has {len(rows)} rows, expected {total} of 16 bits")

    # Flop states, one line per chain and snapshot, in list order
    if not (work / "states.txt").is_file():
        fail("the simulation wrote no flop states")
    states = {number: [] for number in range(16)}
    for line in (work / "states.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit() or int(fields[0]) not in states:
            fail(f"states line is not understood: {line[:80]!r}")
        number = int(fields[0])
        if len(fields[1]) != chains[number]["length"]:
            fail(f"states of chain {number} have {len(fields[1])} bits, expected {chains[number]['length']}")
        states[number].append(fields[1])
    if any(len(snapshots) != SNAPSHOTS for snapshots in states.values()):
        fail(f"states hold {sorted(len(snapshots) for snapshots in states.values())} snapshots per chain, "
             f"expected {SNAPSHOTS}")

    # Judge each chain on its output, then on the states of its flops
    messages = []
    print(f"{total} shift cycles at 10 ns on clk and hclk, flop states read before each of the last {SNAPSHOTS} edges")
    print("chain  clock  length  inverted  measured  flush  order")
    for number in range(16):
        chain = chains[number]
        received = [row[15 - number] for row in rows]
        length = chain["length"]
        inverted = length % 2
        if matches(received, patterns[number], length, inverted):
            measured = str(length)
            flush = "pass"
        else:
            measured = "none"
            for delay in range(1, total - HEAD_BITS):
                for flip in (0, 1):
                    if matches(received, patterns[number], delay, flip):
                        measured = f"{delay}{' inv' if flip else ''}"
                        break
                if measured != "none":
                    break
            flush = "FAIL"
            messages.append(f"chain {number} did not deliver the pattern with the expected length and inversion")

        order = "pass"
        for position in range(length):
            seen = "".join(snapshot[position] for snapshot in states[number])
            if seen != expected[number][position]:
                order = f"FAIL {position + 1}"
                if seen in places:
                    other, place = places[seen]
                    holds = f"the states of {'chain ' + str(other) + ' ' if other != number else ''}position {place + 1}"
                else:
                    holds = f"{seen}, the states of no position"
                messages.append(f"chain {number} out of order at position {position + 1} of {length}, "
                                f"where {chain['flops'][position]} holds {holds}")
                break
        print(f"{number:5d}  {chain['clock']:5s}  {length:6d}  {'yes' if inverted else 'no':8s}  {measured:8s}  "
              f"{flush:5s}  {order}")

    if messages:
        for message in messages:
            print(f"FAIL  scan flush: {message}")
        sys.exit(1)
    print(f"PASS  scan flush: 16 chains, {len(on_chains)} flip-flops, every pattern out with its length and inversion, "
          f"every flop in its listed place")


if __name__ == "__main__":
    main()
