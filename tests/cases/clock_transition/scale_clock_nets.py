"""Copy of an extraction with the nets into clock pins scaled.

    python3 tests/cases/clock_transition/scale_clock_nets.py FACTOR IN.spef OUT.spef

The clock pins are those of registers, latches and clock gates (CLK) and of
macros (clk). Ground and coupling capacitances and the net's total are scaled
alike, and resistances are kept.
"""
import re
import sys

CLOCK_PINS = ("CLK", "clk")
CAP_LINE = re.compile(r"^(\d+\s+\S+(?:\s+\S+)?\s+)([-+]?[\d.]+(?:[eE][-+]?\d+)?)\s*$")


def scale_net(lines, factor):
    name, total = lines[0].split()[1:]
    scaled = [f"*D_NET {name} {float(total) * factor:g}\n"]
    section = None
    for line in lines[1:]:
        words = line.split()
        if words[:1] in (["*CONN"], ["*CAP"], ["*RES"], ["*END"]):
            section = words[0]
        elif section == "*CAP" and words:
            match = CAP_LINE.match(line)
            line = f"{match.group(1)}{float(match.group(2)) * factor:g}\n"
        scaled.append(line)
    return scaled


def scale(factor, source, target):
    delimiter = None
    nets = 0
    scaled = 0
    net = None
    with open(source) as spef, open(target, "w") as out:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if net is None:
                if words[:1] == ["*DELIMITER"]:
                    delimiter = words[1]
                if words[:1] == ["*D_NET"]:
                    if len(words) != 3 or delimiter is None:
                        raise RuntimeError(f"{source}:{number}: net header not understood: {line.strip()}")
                    net = [line]
                    section = None
                    clock = False
                else:
                    out.write(line)
                continue

            net.append(line)
            if words[:1] == ["*D_NET"]:
                raise RuntimeError(f"{source}:{number}: net starts inside another: {line.strip()}")
            if words[:1] == ["*END"]:
                nets += 1
                if clock:
                    scaled += 1
                    net = scale_net(net, factor)
                out.writelines(net)
                net = None
            elif words[:1] in (["*CONN"], ["*CAP"], ["*RES"]):
                section = words[0]
            elif not words or section == "*RES":
                continue
            elif section == "*CONN":
                if words[0] not in ("*I", "*P") or len(words) < 3 or words[2] not in ("I", "O", "B"):
                    raise RuntimeError(f"{source}:{number}: connection not understood: {line.strip()}")
                if words[0] == "*I" and words[2] == "I" and words[1].rsplit(delimiter, 1)[-1] in CLOCK_PINS:
                    clock = True
            elif section != "*CAP" or not CAP_LINE.match(line):
                raise RuntimeError(f"{source}:{number}: line not understood: {line.strip()}")
    if net is not None:
        raise RuntimeError(f"{source} ends inside a net")
    if scaled == 0:
        raise RuntimeError(f"{source} has no net into a clock pin among {nets} nets")
    print(f"{target}: {scaled} nets into clock pins, of {nets}, with capacitance times {factor:g}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(2)
    try:
        scale(float(sys.argv[1]), sys.argv[2], sys.argv[3])
    except Exception as error:
        print(f"cannot scale {sys.argv[2]}: {error}")
        sys.exit(1)
