#!/usr/bin/env python3
# Port cells of a layout

import argparse
import math
import os
import re
import sys

# DEF orientations as (x, y) -> rotated offset, and whether they swap width and height
ORIENTS = {
    "N": (lambda x, y: (x, y), False),
    "S": (lambda x, y: (-x, -y), False),
    "W": (lambda x, y: (-y, x), True),
    "E": (lambda x, y: (y, -x), True),
    "FN": (lambda x, y: (-x, y), False),
    "FS": (lambda x, y: (x, -y), False),
    "FW": (lambda x, y: (y, x), True),
    "FE": (lambda x, y: (-y, -x), True),
}


class CannotRun(Exception):
    pass


def read_lef(paths):
    """Return each macro's size in microns and the names of its output pins."""
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CannotRun("no LEF %s" % path)
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": None, "outputs": set()}
            elif macro and words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                macros[macro]["outputs"].add(pin)
            elif macro and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return macros


def read_def(path, skip):
    """Return the signal ports with their pin centres and nets, and the cells on those nets."""
    if not os.path.isfile(path):
        raise CannotRun("no DEF %s" % path)
    units = None
    section = None
    ports = {}
    components = {}
    nets = {}
    entry = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
                continue
            if re.match(r"(COMPONENTS|PINS|NETS) \d+ ;", stripped):
                section = stripped.split()[0]
                entry = ""
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            if stripped.startswith("- "):
                entry = stripped
            elif entry:
                entry += " " + stripped
            else:
                continue

            # take a net's connections alone, ahead of its wiring
            if section == "NETS" and (" + " in entry or entry.endswith(";")):
                head = re.split(r" \+ |;", entry, maxsplit=1)[0]
                name = head.split()[1]
                if name in nets:
                    nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                entry = ""
                continue
            if not entry.endswith(";"):
                continue

            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient)
            elif section == "PINS":
                match = re.match(r"- (\S+) \+ NET (\S+)", entry)
                direction = re.search(r"\+ DIRECTION (\w+)", entry)
                use = re.search(r"\+ USE (\w+)", entry)
                if match and (use is None or use.group(1) == "SIGNAL") and match.group(1) not in skip:
                    layer = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
                    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
                    centre = None
                    if layer and place:
                        x0, y0, x1, y1 = (int(value) for value in layer.groups())
                        dx, dy = ORIENTS[place.group(3)][0]((x0 + x1) / 2, (y0 + y1) / 2)
                        centre = (int(place.group(1)) + dx, int(place.group(2)) + dy)
                    ports[match.group(1)] = {
                        "net": match.group(2),
                        "direction": direction.group(1) if direction else "?",
                        "centre": centre,
                    }
                    nets[match.group(2)] = None
            entry = ""
    if units is None:
        raise CannotRun("no UNITS in %s" % path)
    if not ports:
        raise CannotRun("no signal pins in %s" % path)
    for port in ports.values():
        port["cells"] = [(inst, pin) for inst, pin in (nets.get(port["net"]) or []) if inst != "PIN"]
    return units, ports, components


def read_liberty(path):
    """Return the largest capacitance of every pin of a timing model, by name."""
    if not os.path.isfile(path):
        raise CannotRun("no model %s" % path)
    pins = {}
    stack = []
    for line in open(path):
        group = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if group:
            kind, name = group.groups()
            if kind == "pin" and "[" not in name:
                bus = [entry for entry in stack if entry[0] == "bus"]
                if bus:
                    name = "%s[%s]" % (bus[-1][1], name)
            stack.append((kind, name))
            if kind == "pin":
                pins[name] = None
        elif stack and stack[-1][0] == "pin":
            value = re.match(r"\s*(capacitance|rise_capacitance|fall_capacitance)\s*:\s*([-0-9.eE+]+)", line)
            ranges = re.match(r"\s*(?:rise|fall)_capacitance_range\s*\(\s*([-0-9.eE+]+)\s*,\s*([-0-9.eE+]+)", line)
            numbers = [float(value.group(2))] if value else [float(ranges.group(1)), float(ranges.group(2))] if ranges else []
            for number in numbers:
                name = stack[-1][1]
                pins[name] = number if pins[name] is None else max(pins[name], number)
        depth = line.count("{") - (1 if group else 0)
        for _ in range(depth):
            stack.append(("", ""))
        for _ in range(line.count("}")):
            if not stack:
                raise CannotRun("unbalanced braces in %s" % path)
            stack.pop()
    if not pins:
        raise CannotRun("no pins in %s" % path)
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--model", action="append", required=True, help="NAME=LIBERTY")
    parser.add_argument("--skip", nargs="*", default=["clk", "hclk"])
    parser.add_argument("--distance", type=float, default=50.0, help="um")
    parser.add_argument("--capacitance", type=float, default=0.02, help="pF")
    parser.add_argument("--out")
    args = parser.parse_args()

    # read the layout and the cell sizes
    print("port_cells: reading %s" % args.def_file, flush=True)
    macros = read_lef(args.lef)
    units, ports, components = read_def(args.def_file, set(args.skip))
    print("port_cells: %d signal ports" % len(ports), flush=True)

    # read every model
    models = []
    for item in args.model:
        name, _, path = item.partition("=")
        print("port_cells: reading model %s from %s" % (name, path), flush=True)
        models.append((name, read_liberty(path)))

    # measure each port's cell and capacitance
    failures = []
    rows = []
    for port in sorted(ports, key=lambda name: (ports[name]["direction"], name)):
        info = ports[port]
        direction = info["direction"]
        if info["centre"] is None:
            failures.append("%s has no placed pin" % port)
            continue
        cells = info["cells"]
        if direction == "OUTPUT":
            cells = [(inst, pin) for inst, pin in cells
                     if inst in components and pin in macros.get(components[inst][0], {"outputs": ()})["outputs"]]
        if not cells:
            failures.append("%s reaches no cell" % port)
        worst = None
        for inst, pin in cells:
            if inst not in components:
                failures.append("%s: cell %s is not placed" % (port, inst))
                continue
            master, x, y, orient = components[inst]
            if master not in macros or macros[master]["size"] is None:
                raise CannotRun("no LEF size of %s" % master)
            width, height = macros[master]["size"]
            if ORIENTS[orient][1]:
                width, height = height, width
            centre_x = x / units + width / 2
            centre_y = y / units + height / 2
            distance = abs(centre_x - info["centre"][0] / units) + abs(centre_y - info["centre"][1] / units)
            if worst is None or distance > worst[2]:
                worst = (inst, master, distance)
        capacitances = []
        for name, pins in models:
            value = pins.get(port)
            if value is None:
                failures.append("%s is missing from the %s model" % (port, name))
            elif direction == "INPUT" and value > args.capacitance:
                failures.append("%s has %.4f pF in the %s model, over %.3f pF" % (port, value, name, args.capacitance))
            capacitances.append(value)
        if worst and worst[2] > args.distance:
            failures.append("%s: %s is %.1f um from its pin, over %.0f um" % (port, worst[0], worst[2], args.distance))
        rows.append([port, direction.lower(), len(cells)] + list(worst or ("-", "-", None)) + capacitances)

    # a port that a model has and the layout lacks
    for name, pins in models:
        for pin in sorted(set(pins) - set(ports) - set(args.skip)):
            failures.append("%s is in the %s model but has no pin in the layout" % (pin, name))

    # print the table
    header = ["port", "direction", "cells", "cell", "master", "distance_um"] + ["%s_pF" % name for name, _ in models]
    lines = ["\t".join(header)]
    for row in rows:
        lines.append("\t".join("-" if value is None else "%.1f" % value if index == 5 else
                               "%.4f" % value if index > 5 else str(value) for index, value in enumerate(row)))
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        open(args.out, "w").write("\n".join(lines) + "\n")
        print("port_cells: table in %s" % args.out)

    # sum up by direction
    for direction in ("input", "output"):
        group = [row for row in rows if row[1] == direction]
        placed = [row for row in group if row[5] is not None]
        if not placed:
            continue
        far = max(placed, key=lambda row: row[5])
        over = sum(1 for row in placed if row[5] > args.distance)
        print("port_cells: %d %ss, farthest cell %.1f um (%s, %s), %d over %.0f um"
              % (len(group), direction, far[5], far[0], far[3], over, args.distance))
        if direction == "input":
            for index, (name, _) in enumerate(models):
                values = [(row[6 + index], row[0]) for row in group if row[6 + index] is not None]
                if values:
                    top = max(values)
                    over = sum(1 for value, _ in values if value > args.capacitance)
                    print("port_cells: %s model, largest input capacitance %.4f pF (%s), %d over %.3f pF"
                          % (name, top[0], top[1], over, args.capacitance))

    for failure in failures:
        print("FAIL: %s" % failure)
    if failures:
        print("port_cells: FAIL, %d findings" % len(failures))
        return 1
    print("port_cells: PASS, %d ports within %.0f um and %.3f pF" % (len(rows), args.distance, args.capacitance))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print("port_cells: cannot run: %s" % error)
        sys.exit(2)
