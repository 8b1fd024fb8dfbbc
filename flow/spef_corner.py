#!/usr/bin/env python3
"""Corner parasitics from the nominal extraction"""

import sys

# The kit has one OpenRCX model, the nominal one. Sign-off times the slow corner with 12% more capacitance and the
# fast corner with 12% less, resistance unchanged, so the corner files are scaled the same way.
CAPACITANCE_SCALE = {"slow": 1.12, "fast": 0.88}


def scale(value, factor):
    return "%.6g" % (float(value) * factor)


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in CAPACITANCE_SCALE:
        sys.exit("usage: spef_corner.py slow|fast NOMINAL.spef OUT.spef")
    corner, nominal, out = sys.argv[1:]
    factor = CAPACITANCE_SCALE[corner]
    print(f"spef_corner: {nominal} to {out}, capacitance x{factor}", flush=True)

    nets = 0
    values = 0
    section = None
    with open(nominal) as source, open(out, "w") as target:
        for line in source:
            words = line.split()
            if not words:
                target.write(line)
                continue
            head = words[0]
            if head == "*D_NET":
                if len(words) != 3:
                    sys.exit(f"spef_corner: cannot read {line.strip()}")
                line = f"*D_NET {words[1]} {scale(words[2], factor)}\n"
                nets += 1
                section = None
            elif head in ("*CONN", "*CAP", "*RES", "*INDUC", "*END"):
                section = head
            elif section == "*CAP":
                # a ground capacitance has one node, a coupling two
                if len(words) not in (3, 4):
                    sys.exit(f"spef_corner: cannot read {line.strip()}")
                line = " ".join(words[:-1] + [scale(words[-1], factor)]) + "\n"
                values += 1
            target.write(line)

    if nets == 0:
        sys.exit(f"spef_corner: no nets in {nominal}")
    print(f"spef_corner: {nets} nets, {values} capacitances scaled", flush=True)


if __name__ == "__main__":
    main()
