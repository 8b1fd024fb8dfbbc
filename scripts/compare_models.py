#!/usr/bin/env python3
# Hand-off timing models of two releases, port by port

import argparse
import fnmatch
import os
import re
import sys
import tomllib

MODES = ("func", "capture", "shift")
CORNERS = ("slow", "typical", "fast")


def fail(message):
    print("compare_models: FAIL: %s" % message)
    sys.exit(2)


# Liberty reader

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def tokens(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(items, start, path):
    """Read the body of a group from the token after its '{' to its '}'."""
    group = {"attributes": {}, "complex": {}, "groups": []}
    index = start
    while index < len(items):
        word = items[index]
        if word == "}":
            return group, index + 1
        following = items[index + 1] if index + 1 < len(items) else ""
        if following == ":":
            end = items.index(";", index + 2)
            group["attributes"][word] = " ".join(items[index + 2:end]).strip('"')
            index = end + 1
        elif following == "(":
            close = items.index(")", index + 2)
            arguments = [item.strip('"') for item in items[index + 2:close] if item != ","]
            after = items[close + 1] if close + 1 < len(items) else ""
            if after == "{":
                child, index = parse_group(items, close + 2, path)
                child["type"] = word
                child["arguments"] = arguments
                group["groups"].append(child)
            else:
                group["complex"].setdefault(word, []).append(arguments)
                index = close + 2 if after == ";" else close + 1
        else:
            fail("unparsed Liberty at '%s %s' in %s" % (word, following, path))
    fail("unterminated group in %s" % path)


def read_liberty(path):
    items = tokens(path)
    if len(items) < 5 or items[0] != "library" or items[1] != "(":
        fail("%s does not start with a library group" % path)
    close = items.index(")")
    library, end = parse_group(items, close + 2, path)
    library["arguments"] = [items[2].strip('"')]
    return library


def numbers(text):
    return [float(value) for value in text.split(",") if value.strip()]


class Table:
    """One lookup table with its index points, linearly interpolated and extrapolated."""

    def __init__(self, group, templates, path):
        template = templates.get(group["arguments"][0] if group["arguments"] else "scalar", {})
        complex_attributes = dict(template.get("complex", {}))
        complex_attributes.update(group["complex"])
        self.variables = [template.get("attributes", {}).get("variable_%d" % axis) for axis in (1, 2)]
        self.indexes = [numbers(complex_attributes["index_%d" % axis][0][0])
                        if "index_%d" % axis in complex_attributes else [] for axis in (1, 2)]
        if "values" not in group["complex"]:
            fail("table %s without values in %s" % (group["type"], path))
        self.rows = [numbers(row) for row in group["complex"]["values"][0]]

    def value(self, point):
        rows = self.rows
        if len(rows) == 1 and len(rows[0]) == 1:
            return rows[0][0]
        if len(rows) == 1:
            return interpolate(self.indexes[0], rows[0], point.get(self.variables[0], 0.0))
        column = [interpolate(self.indexes[1], row, point.get(self.variables[1], 0.0)) for row in rows]
        return interpolate(self.indexes[0], column, point.get(self.variables[0], 0.0))


def interpolate(index, values, x):
    if len(index) != len(values):
        fail("table of %d values on an index of %d points" % (len(values), len(index)))
    if len(index) == 1:
        return values[0]
    upper = 1
    while upper < len(index) - 1 and x > index[upper]:
        upper += 1
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


# model figures

CHECKS = {
    "setup_rising": "setup", "setup_falling": "setup",
    "hold_rising": "hold", "hold_falling": "hold",
    "recovery_rising": "recovery", "removal_rising": "removal",
    "min_pulse_width": "min_pulse_width", "minimum_period": "minimum_period",
}


class Budgets:
    """Clocks and port budgets of the specification's limits file."""

    def __init__(self, path):
        try:
            limits = tomllib.load(open(path, "rb"))
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail("cannot read %s (%s)" % (path, error))
        timing = limits.get("timing", {})
        self.clocks = timing.get("clock", [])
        self.ports = timing.get("port", [])
        if not self.clocks or not self.ports:
            fail("%s has no [[timing.clock]] or [[timing.port]] entries" % path)

    @staticmethod
    def applies(entry, name, mode):
        return fnmatch.fnmatchcase(name, entry["name"]) and ("modes" not in entry or mode in entry["modes"])

    def port(self, name, mode, key):
        for entry in self.ports:
            if key in entry and self.applies(entry, name, mode):
                return entry[key]
        return None

    def clock(self, name, mode):
        for entry in self.clocks:
            if self.applies(entry, name, mode):
                return entry
        return None


def model_figures(path, design, mode, budgets):
    """Return {(port, kind, clock): (value, unit)} of one model."""
    library = read_liberty(path)
    templates = {}
    for group in library["groups"]:
        if group["type"] == "lu_table_template":
            templates[group["arguments"][0]] = group
    cells = [group for group in library["groups"] if group["type"] == "cell" and group["arguments"] == [design]]
    if len(cells) != 1:
        fail("%s holds %d cells named %s" % (path, len(cells), design))

    pins = []
    for group in cells[0]["groups"]:
        if group["type"] == "pin":
            pins.append(group)
        elif group["type"] == "bus":
            pins.extend(child for child in group["groups"] if child["type"] == "pin")
    if not pins:
        fail("%s has no pins" % path)

    figures = {}
    directions = {}
    latency = {}
    for pin in pins:
        name = pin["arguments"][0]
        attributes = pin["attributes"]
        directions[name] = attributes.get("direction")
        if "capacitance" in attributes:
            figures[(name, "capacitance", "")] = (float(attributes["capacitance"]), "pF")
        load = (budgets.port(name, mode, "load_ff") or 0.0) / 1000.0
        point = {"total_output_net_capacitance": float(attributes.get("capacitance", 0.0)) + load}

        for arc in pin["groups"]:
            if arc["type"] != "timing":
                continue
            kind = arc["attributes"].get("timing_type", "combinational")
            clock = arc["attributes"].get("related_pin", "")
            tables = {group["type"]: Table(group, templates, path) for group in arc["groups"]}
            if kind in CHECKS:
                values = [tables[side].value({}) for side in ("rise_constraint", "fall_constraint") if side in tables]
                if values:
                    figures[(name, CHECKS[kind], clock)] = (max(values), "ns")
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                values = [tables[side].value({}) for side in ("cell_rise", "cell_fall") if side in tables]
                pick = min if kind.startswith("min") else max
                figures[(name, kind, "")] = (pick(values), "ns")
                if "cell_rise" in tables:
                    latency.setdefault(name, {})[kind] = tables["cell_rise"].value({})
            elif kind in ("rising_edge", "falling_edge", "combinational"):
                values = [tables[side].value(point) for side in ("cell_rise", "cell_fall") if side in tables]
                if not values:
                    continue
                # An arc with an sdf_cond holds the early delays, the plain one the late delays.
                if "sdf_cond" in arc["attributes"]:
                    figures[(name, "output_early", clock)] = (min(values), "ns")
                else:
                    figures[(name, "output_late", clock)] = (max(values), "ns")
            else:
                fail("arc %s of %s in %s is not read by this script" % (kind, name, path))

    # Margins against the budgets, counted from the mean clock arrival at the registers as the constraints count
    # them. The model gives the earliest and latest clock tree path, so their mean stands for that arrival.
    for (name, kind, clock), (value, unit) in list(figures.items()):
        if kind not in ("setup", "hold", "output_late", "output_early") or not clock:
            continue
        entry = budgets.clock(clock, mode)
        paths = latency.get(clock, {})
        delays = budgets.port(name, mode, "input_ns" if kind in ("setup", "hold") else "output_ns")
        if entry is None or delays is None or len(paths) != 2:
            continue
        period = entry["period_ns"]
        hold_uncertainty, setup_uncertainty = entry["uncertainty_ns"]
        arrival = (paths["min_clock_tree_path"] + paths["max_clock_tree_path"]) / 2.0
        low, high = delays
        if kind == "setup":
            margin = period - setup_uncertainty - (arrival + high) - value
        elif kind == "hold":
            margin = arrival + low - value - hold_uncertainty
        elif kind == "output_late":
            margin = period + arrival - high - value - setup_uncertainty
        else:
            margin = value - arrival + low - hold_uncertainty
        figures[(name, "budget_" + kind, clock)] = (margin, "ns")
    return figures, directions


def find_models(folder, design):
    """Return {(mode, corner): path}; a model without a mode in its name is the functional one."""
    if not os.path.isdir(folder):
        fail("no folder %s" % folder)
    pattern = re.compile(r"^%s_(?:(%s)_)?(%s)\.lib$" % (re.escape(design), "|".join(MODES), "|".join(CORNERS)))
    models = {}
    for name in sorted(os.listdir(folder)):
        match = pattern.match(name)
        if not match:
            continue
        key = (match.group(1) or "func", match.group(2))
        if key in models:
            fail("%s holds two %s %s models (%s, %s)" % (folder, key[0], key[1], os.path.basename(models[key]), name))
        models[key] = os.path.join(folder, name)
    if not models:
        fail("no timing model %s_*.lib in %s" % (design, folder))
    return models


def number(value, unit):
    return "%.6f" % value if unit == "ns" else "%.7f" % value


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off timing models of two releases port by port.")
    parser.add_argument("base", help="hand-off folder of the earlier release")
    parser.add_argument("new", help="hand-off folder of the later release")
    parser.add_argument("--design", default="jabbah_irc")
    parser.add_argument("--limits", default="signoff/jabbah_irc.limits.toml")
    parser.add_argument("--out", required=True, help="table of every figure of both releases and their difference")
    parser.add_argument("--bound", type=float, help="exit 1 where a figure moves by more (ps, or fF for capacitance)")
    args = parser.parse_args()

    budgets = Budgets(args.limits)
    base_models = find_models(args.base, args.design)
    new_models = find_models(args.new, args.design)
    print("compare_models: %s (%d models) against %s (%d models)" % (args.new, len(new_models), args.base,
                                                                    len(base_models)))

    rows = []
    failures = []
    for key in sorted(set(base_models) | set(new_models), key=lambda key: (MODES.index(key[0]), CORNERS.index(key[1]))):
        mode, corner = key
        if key not in base_models or key not in new_models:
            side = "new" if key in new_models else "base"
            path = new_models.get(key) or base_models.get(key)
            print("compare_models: %s %s model only in the %s release (%s)" % (mode, corner, side, path))
            rows.append([mode, corner, "*", "model", "", "none" if side == "new" else path,
                         path if side == "new" else "none", "", "", ""])
            continue
        print("compare_models: %s %s: %s against %s" % (mode, corner, new_models[key], base_models[key]))
        base, base_directions = model_figures(base_models[key], args.design, mode, budgets)
        new, new_directions = model_figures(new_models[key], args.design, mode, budgets)
        for name in sorted(set(base_directions) | set(new_directions)):
            if base_directions.get(name) != new_directions.get(name):
                rows.append([mode, corner, name, "direction", "", base_directions.get(name, "none"),
                             new_directions.get(name, "none"), "", "", ""])
                failures.append("%s_%s %s direction %s, was %s" % (mode, corner, name, new_directions.get(name),
                                                                   base_directions.get(name)))

        summary = {}
        for figure in sorted(set(base) | set(new)):
            name, kind, clock = figure
            unit = (base.get(figure) or new.get(figure))[1]
            shown = "ps" if unit == "ns" else "fF"
            if figure not in base or figure not in new:
                old_text = number(base[figure][0], unit) if figure in base else "none"
                new_text = number(new[figure][0], unit) if figure in new else "none"
                rows.append([mode, corner, name, kind, clock, old_text, new_text, unit, "one side only", ""])
                failures.append("%s_%s %s %s %s only on one side" % (mode, corner, name, kind, clock))
                continue
            difference = (new[figure][0] - base[figure][0]) * 1000.0
            rows.append([mode, corner, name, kind, clock, number(base[figure][0], unit), number(new[figure][0], unit),
                         unit, "%+.2f" % difference, shown])
            count, moved, largest = summary.get(kind, (0, 0, (0.0, "")))
            if abs(difference) > abs(largest[0]):
                largest = (difference, name)
            summary[kind] = (count + 1, moved + (difference != 0.0), largest)
            if args.bound is not None and abs(difference) > args.bound:
                failures.append("%s_%s %s %s %s %+.2f %s" % (mode, corner, name, kind, clock, difference, shown))
        for kind in sorted(summary):
            count, moved, (largest, name) = summary[kind]
            unit = "fF" if kind == "capacitance" else "ps"
            print("  %-20s %4d figures, %4d moved, largest %+8.2f %s %s" % (kind, count, moved, largest, unit, name))

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as table:
        table.write("\t".join(["mode", "corner", "port", "figure", "clock", "base", "new", "unit", "difference",
                               "difference_unit"]) + "\n")
        for row in rows:
            table.write("\t".join(str(cell) for cell in row) + "\n")
    moved = sum(1 for row in rows if row[3] in ("model", "direction") or row[8] not in ("+0.00", "-0.00"))
    print("compare_models: %d figures in %s, %d of them moved or on one side only" % (len(rows), args.out, moved))

    if args.bound is not None:
        for failure in failures[:40]:
            print("FAIL: %s" % failure)
        if failures:
            print("compare_models: %d figures beyond %.2f (ps, fF)" % (len(failures), args.bound))
            sys.exit(1)
        print("PASS: every figure within %.2f (ps, fF) of the base release" % args.bound)


if __name__ == "__main__":
    # A file cut short or out of form ends here, so that it fails as unreadable (2) rather than as a difference (1).
    try:
        main()
    except (ValueError, IndexError, KeyError, ZeroDivisionError) as error:
        fail("unreadable input (%s: %s)" % (type(error).__name__, error))
