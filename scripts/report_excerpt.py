"""Short excerpt of the hand-off reports for a run record: report_excerpt.py HANDOFF_FOLDER"""
import pathlib
import re
import sys

TIMING = [("setup", "func", "SS"), ("hold", "func", "FF"), ("setup", "shift", "SS"), ("hold", "shift", "FF")]
CLOCKS = ("clk", "hclk")
SINKS = [("clk", "registers"), ("clk", "macros"), ("hclk", "registers")]
NUMBER = r"-?\d+\.\d+"


class ReportError(Exception):
    pass


def read(folder, name):
    path = folder / name
    if not path.is_file():
        raise ReportError(f"{name} is missing")
    lines = path.read_text(errors="replace").splitlines()
    if not any(line.strip() for line in lines):
        raise ReportError(f"{name} is empty")
    return lines


def ended(name, lines):
    if [line for line in lines if line.strip()][-1] != "End of report":
        raise ReportError(f"{name} ends early: its last line is not 'End of report'")


def field(name, lines, pattern, what):
    for line in lines:
        found = re.fullmatch(pattern, line)
        if found:
            return found
    raise ReportError(f"{name} has no {what}")


def timing(folder, check, mode, corner):
    name = f"{check}_{mode}_{corner}.rpt"
    lines = read(folder, name)
    ended(name, lines)
    field(name, lines[:1], rf"Hand-off timing of \S+: {check}, mode {mode}, corner {corner} \(\w+ role\)",
          f"title line for {check} in {mode} at {corner}")
    parasitics = field(name, lines, r"Parasitics (.+)", "parasitics line").group(1)
    database = field(name, lines, r"Database (.+)", "database line").group(1)

    # Summary table
    try:
        start = lines.index("Summary by path group (ps)")
        end = lines.index("End of summary")
    except ValueError:
        raise ReportError(f"{name} has no complete summary by path group") from None
    groups = {}
    for number, line in enumerate(lines[start + 2:end], start + 3):
        row = re.fullmatch(rf"(\S.*?)\s+({NUMBER})\s+({NUMBER})\s+(\d+)\s+(\d+)", line)
        if not row:
            raise ReportError(f"{name} line {number} cannot be read: {line!r}")
        groups[row.group(1)] = [float(row.group(2)), float(row.group(3)), int(row.group(4))]
    for clock in CLOCKS:
        if clock not in groups:
            raise ReportError(f"{name} has no path group {clock} in its summary")

    # Worst path of each group, which must give the group's worst slack
    for group, row in groups.items():
        title = re.compile(rf"Worst {check} paths of path group {re.escape(group)}, \d+ at most")
        heads = [number for number, line in enumerate(lines) if title.fullmatch(line)]
        if len(heads) != 1:
            raise ReportError(f"{name} has {len(heads)} path sections for path group {group}")
        path = []
        for line in lines[heads[0] + 1:]:
            path.append(line)
            if "slack (" in line:
                break
        start_point = field(name, path, r"Startpoint: (\S+).*", f"startpoint for path group {group}").group(1)
        end_point = field(name, path, r"Endpoint: (\S+).*", f"endpoint for path group {group}").group(1)
        field(name, path, rf"Path Group: {re.escape(group)}", f"worst path in path group {group}")
        slack = float(field(name, path, rf"\s*({NUMBER})\s+slack \((MET|VIOLATED)\)",
                            f"slack of the worst path in path group {group}").group(1))
        if abs(slack - row[0]) > 0.0015:
            raise ReportError(f"{name}: the worst path of {group} has slack {slack:.3f}, the summary {row[0]:.3f}")
        row.append(f"{start_point} -> {end_point}")
    return database, parasitics, groups


def clock_tree(folder):
    lines = read(folder, "clock_tree.rpt")
    failed = [line for line in lines if line.startswith("FAIL")]
    if failed:
        raise ReportError(f"clock_tree.rpt: {failed[0]}")
    field("clock_tree.rpt", lines, r"PASS  clock tree measured.*", "PASS line")
    parasitics = field("clock_tree.rpt", lines, r"parasitics: (.+)", "parasitics line").group(1)
    figures = {}
    for line in lines:
        found = re.fullmatch(rf"FIGURE (\w+?)_(registers|macros)_(insertion|skew)_ps ({NUMBER})", line)
        if found:
            figures[found.group(1, 2, 3)] = float(found.group(4))
    rows = []
    for clock, sinks in SINKS:
        for kind in ("insertion", "skew"):
            if (clock, sinks, kind) not in figures:
                raise ReportError(f"clock_tree.rpt has no {kind} of {clock} at its {sinks}")
        rows.append((clock, sinks, figures[clock, sinks, "insertion"], figures[clock, sinks, "skew"]))
    return parasitics, rows


def clock_transition(folder):
    name = "clock_transition_SS.rpt"
    lines = read(folder, name)
    ended(name, lines)
    database = field(name, lines, r"Database (.+)", "database line").group(1)
    limit = float(field(name, lines, rf"Limit ({NUMBER}) ps .*", "limit line").group(1))
    count = field(name, lines, rf"Pins (\d+), over the limit (\d+), worst ({NUMBER}) ps", "count line")
    pins, over, worst = int(count.group(1)), int(count.group(2)), float(count.group(3))
    head = lines.index(field(name, lines, r"\s*Slew \(ps\)\s+Slack\s+Kind\s+Pin", "table head").group(0))
    rows = []
    for number, line in enumerate(lines[head + 1:], head + 2):
        if line == "End of report":
            break
        row = re.fullmatch(rf"\s*({NUMBER})\s+({NUMBER})\s+(\w+)\s+(\S+)", line)
        if not row:
            raise ReportError(f"{name} line {number} cannot be read: {line!r}")
        rows.append((float(row.group(1)), row.group(3), row.group(4)))
    if len(rows) != pins or not rows:
        raise ReportError(f"{name} lists {len(rows)} pins, and its count line {pins}")
    if abs(rows[0][0] - worst) > 0.0015 or sum(slew > limit for slew, _, _ in rows) != over:
        raise ReportError(f"{name}: the list does not give the worst slew or the count over the limit")
    return database, limit, pins, over, rows[0]


def clock_layers(folder):
    name = "clock_layers.rpt"
    lines = read(folder, name)
    unjudged = [line for line in lines if line.startswith("FAIL  clock layers could not be judged")]
    if unjudged:
        raise ReportError(f"{name}: {unjudged[0]}")
    database = field(name, lines, r"design (.+)", "design line").group(1)
    below = int(field(name, lines, r"FIGURE clock_segments_below_m5 (\d+)", "segment count").group(1))
    verdict = field(name, lines, r"(PASS|FAIL)  (\d+) non-leaf clock segments below M5", "verdict line")
    if int(verdict.group(2)) != below:
        raise ReportError(f"{name}: the verdict line and the segment count differ")
    nets = field(name, lines, r"clock nets (\d+): non-leaf (\d+), leaf (\d+)", "net count").group(0)
    return database, below, verdict.group(1), nets


def excerpt(folder):
    out = [f"Hand-off reports in {folder}"]
    sources = {}
    rows = []
    for check, mode, corner in TIMING:
        database, parasitics, groups = timing(folder, check, mode, corner)
        sources.setdefault(database, []).append(parasitics)
        for group, (worst, total, failing, path) in groups.items():
            rows.append(f"{mode:<6} {corner:<6} {check:<6} {group:<14} {worst:>10.3f} {total:>12.3f} "
                        f"{failing:>7}  {path}")
    if len(sources) != 1:
        raise ReportError(f"the timing reports come from {len(sources)} databases: {', '.join(sources)}")
    database, parasitics = next(iter(sources.items()))
    out.append(f"Database {database}")
    out.append(f"Parasitics {', '.join(dict.fromkeys(parasitics))}")
    out.append("")
    out.append("Timing by mode, corner and path group (ps)")
    out.append(f"{'Mode':<6} {'Corner':<6} {'Check':<6} {'Path group':<14} {'WNS':>10} {'TNS':>12} {'Failing':>7}  "
               "Worst path")
    out.extend(rows)

    tree_parasitics, tree = clock_tree(folder)
    out.append("")
    out.append(f"Clock tree at SS with the aging derate ({tree_parasitics})")
    out.append(f"{'Clock':<6} {'Sinks':<10} {'Insertion':>10} {'Skew':>8}")
    out.extend(f"{clock:<6} {sinks:<10} {insertion:>10.1f} {skew:>8.1f}" for clock, sinks, insertion, skew in tree)

    transition_database, limit, pins, over, (slew, kind, pin) = clock_transition(folder)
    out.append("")
    out.append(f"Clock transition at SS: worst {slew:.3f} ps at {pin} ({kind}), {over} of {pins} clock pins "
               f"over {limit:g} ps")

    layer_database, below, verdict, nets = clock_layers(folder)
    out.append(f"Clock layers: {below} non-leaf segments below M5 ({verdict}), {nets}")

    for other, name in ((transition_database, "clock_transition_SS.rpt"), (layer_database, "clock_layers.rpt")):
        if other != database:
            raise ReportError(f"{name} comes from {other}, the timing reports from {database}")
    return out


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    folder = pathlib.Path(sys.argv[1])
    try:
        if not folder.is_dir():
            raise ReportError(f"{folder} is not a folder")
        lines = excerpt(folder)
    except ReportError as error:
        print(f"FAIL  report excerpt: {error}")
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
