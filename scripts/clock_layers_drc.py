"""Routing violations that the clock layer repair added: those of the
repaired database's check (flow/clock_layers_drc.tcl) that the routed input's
check does not have.

    python3 scripts/clock_layers_drc.py INPUT.rpt REPAIRED.rpt REROUTED.txt NETS_OUT.txt KEEPOUT_OUT.txt PAIRS_OUT.txt

Every added violation must involve a rerouted net. Those nets go to
NETS_OUT.txt, each violation's box, widened by the keep-out margin, to
KEEPOUT_OUT.txt as "layer x0 y0 x1 y1" in um, to be blocked when they are
routed again, and each rerouted net with the other nets of its violations
to PAIRS_OUT.txt. The script exits 1 when a violation was added.
"""
import collections
import re
import sys

KEEPOUT_MARGIN_UM = 0.04
BOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")


def violations(path):
    """Each violation as (type, sources, layer, box), counted."""
    found = collections.Counter()
    kind = sources = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                kind, sources = text.split(":", 1)[1].strip(), None
            elif text.startswith("srcs:") and kind is not None:
                sources = tuple(sorted(set(re.findall(r"net:(\S+)", text)) | ({"obstruction"} if "obstruction" in text else set())))
            elif BOX.match(text) and kind is not None and sources is not None:
                x0, y0, x1, y1, layer = BOX.match(text).groups()
                found[(kind, sources, layer, tuple(round(float(value), 4) for value in (x0, y0, x1, y1)))] += 1
                kind = sources = None
            else:
                raise RuntimeError(f"{path}: line not understood: {text}")
    if kind is not None:
        raise RuntimeError(f"{path}: the last violation is cut off")
    return found


def main(before, after, rerouted_list, nets_out, keepout_out, pairs_out):
    with open(rerouted_list) as stream:
        rerouted = {line.strip() for line in stream if line.strip()}
    added = violations(after) - violations(before)
    nets = set()
    partners = collections.defaultdict(set)
    keepouts = []
    for (kind, sources, layer, box), count in sorted(added.items()):
        involved = rerouted.intersection(sources)
        print(f"added: {kind} on {layer} at {box[0]:.3f} {box[1]:.3f} between {' '.join(sources)} ({count})")
        if not involved:
            raise RuntimeError(f"added violation without a rerouted net: {kind} {' '.join(sources)}")
        nets |= involved
        for name in involved:
            partners[name] |= set(sources) - rerouted - {"obstruction"}
        keepouts.append((layer, box[0] - KEEPOUT_MARGIN_UM, box[1] - KEEPOUT_MARGIN_UM,
                         box[2] + KEEPOUT_MARGIN_UM, box[3] + KEEPOUT_MARGIN_UM))
    with open(nets_out, "w") as stream:
        stream.write("".join(name + "\n" for name in sorted(nets)))
    with open(keepout_out, "w") as stream:
        stream.write("".join(f"{layer} {x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f}\n" for layer, x0, y0, x1, y1 in keepouts))
    with open(pairs_out, "w") as stream:
        stream.write("".join(" ".join([name] + sorted(partners[name])) + "\n" for name in sorted(nets)))
    print(f"violations added {sum(added.values())}, on {len(nets)} rerouted nets")
    return 1 if added else 0


if __name__ == "__main__":
    if len(sys.argv) != 7:
        print(__doc__)
        sys.exit(2)
    try:
        sys.exit(main(*sys.argv[1:]))
    except Exception as error:
        print(f"FAIL  clock layer repair check: {error}")
        sys.exit(2)
