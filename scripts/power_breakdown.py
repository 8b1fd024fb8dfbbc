#!/usr/bin/env python3
# Standard-cell power by unit and class

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "checks"))
import common
import netlist as netlist_reader

CORNERS = ("typical", "slow")
CLASSES = ("clock_root", "clock_gated", "register", "logic", "leakage")
CLASS_TITLES = {
    "clock_root": "clock, root to gates",
    "clock_gated": "clock, gates to leaves",
    "register": "register internal",
    "logic": "logic",
    "leakage": "leakage",
}

# Units by instance name, first match wins. A register keeps its RTL path; the cells around it take the unit of
# the nearest register or port that they feed.
UNIT_PATTERNS = [
    (r"u_lane(\d)\.u_chan_est\.", "lane {0} channel estimator"),
    (r"u_lane(\d)\.u_cov\.", "lane {0} covariance estimator"),
    (r"u_lane(\d)\.u_weight\.", "lane {0} weight unit"),
    (r"u_lane(\d)\.u_combiner\.", "lane {0} combiner and demapper"),
    (r"u_lane(\d)\.(line_|gen_line)", "lane {0} decision delay line"),
    (r"u_lane(\d)\.u_(sym|cov|chan)(_hi|_lo)?\.", "lane {0} SRAM wrappers"),
    (r"u_lane(\d)\.(u_sched|u_arrival_map)\.", "lane {0} pass scheduler"),
    (r"u_lane(\d)\.", "lane {0} other"),
    (r"u_collision\.", "collision detector"),
    (r"u_tone_in\.", "tone input"),
    (r"u_queue\.", "pass queue and trackers"),
    (r"u_llr_out\.", "LLR output"),
    (r"u_regs\.", "AHB-Lite registers"),
    (r"u_(clk|hclk)_reset\.", "reset synchronizers"),
]
PORT_UNITS = [
    (r"llr_", "LLR output"),
    (r"h(rdata|ready|resp)", "AHB-Lite registers"),
    (r"tone_ready|tone_", "tone input"),
    (r"scan_out", "scan outputs"),
]
CLOCK_ROOTS = ("clk", "hclk")
SHARED_TREE = "clock trunk (shared)"
UNPLACED = "other (ties, antenna, unreached)"

parser = argparse.ArgumentParser()
parser.add_argument("--layout", required=True, help="folder with the measured netlist, DEF and SPEF")
parser.add_argument("--activity", required=True, help="folder of the power traces")
parser.add_argument("--runs", nargs="+", default=["workload", "idle", "qpsk4"], help="testbench runs of the traces")
parser.add_argument("--window", nargs=2, type=float, default=(16000.0, 23000.0), metavar=("FROM_NS", "TO_NS"))
parser.add_argument("--liberty", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--label", required=True, help="name of the layout in the tables")
parser.add_argument("--reuse", action="store_true", help="keep cell reports already in the work folder")
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()

os.makedirs(args.work, exist_ok=True)
netlist_path = common.need(os.path.join(args.layout, common.DESIGN + ".v"), "netlist")
layout_path = common.need(os.path.join(args.layout, common.DESIGN + ".def"), "DEF")
# Before routing the power check estimates the wires from placement, and so does the breakdown.
spef_path = os.path.join(args.layout, common.DESIGN + ".spef")
spef_path = spef_path if os.path.isfile(spef_path) else ""
print("breakdown: %s, netlist %s, %s" % (args.label, common.fingerprint(netlist_path),
                                         "wires from %s" % spef_path if spef_path else "wires estimated from placement"),
      flush=True)


def plain(name):
    """Return an instance name without the escapes of Verilog or of the power report."""
    return name.lstrip("\\").replace("\\", "")


def unit_of_name(name):
    for pattern, unit in UNIT_PATTERNS:
        match = re.match(pattern, name)
        if match:
            return unit.format(*match.groups())
    return None


# connectivity
cells = netlist_reader.read_liberty(args.liberty)
instances = netlist_reader.read_netlist(netlist_path)
print("breakdown: %d instances in the netlist" % len(instances), flush=True)
drivers = {}
loads = collections.defaultdict(list)
kind = {}

# The reader keeps single-bit connections only, so take the SRAMs' buses from the text.
with open(netlist_path) as handle:
    text = handle.read()
macro_pins = {}
for match in re.finditer(r"^\s*(RM_IHPSG13\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    pins = {}
    for pin, nets in re.findall(r"\.(\w+)\s*\(\s*\{([^}]*)\}\s*\)", match.group(3)):
        for index, net in enumerate(nets.split(",")):
            pins["%s.%d" % (pin, index)] = net.strip()
    macro_pins[match.group(2).strip()] = pins
instances = [(cell, plain(name), dict(pins, **macro_pins.get(name, {}))) for cell, name, pins in instances]
print("breakdown: %d SRAMs" % len(macro_pins), flush=True)
for cell, name, pins in instances:
    model = cells.get(cell)
    for pin, net in pins.items():
        if model is None:
            direction = "output" if re.match(r"^(A|B)_DOUT", pin) else "input"
        else:
            direction = "output" if pin in model["outputs"] else "input" if pin in model["inputs"] else None
        if direction == "output":
            drivers[net] = (name, pin)
        elif direction == "input":
            loads[net].append((name, pin))
    if model is None:
        kind[name] = "macro"
    elif model["clock_gate"]:
        kind[name] = "gate"
    elif model["flop"]:
        kind[name] = "flop"
    elif model["buffer"] or model["inverter"]:
        kind[name] = "buffer"
    else:
        kind[name] = "logic"
cell_of = {name: cell for cell, name, pins in instances}
pins_of = {name: pins for cell, name, pins in instances}


def outputs(name):
    model = cells.get(cell_of[name])
    if model is None:
        return []
    return [net for pin, net in pins_of[name].items() if pin in model["outputs"]]


# Walk each clock from its port: buffers above any gate are the shared tree, a gate and all below it are gated.
clock_class = {}
clock_unit = {}
below = collections.defaultdict(list)
for root in CLOCK_ROOTS:
    stack = [(root, None)]
    seen = set()
    while stack:
        net, gate = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            what = kind.get(name)
            if what == "buffer":
                clock_class[name] = "clock_gated" if gate else "clock_root"
                if gate:
                    below[gate].append(name)
                stack.extend((output, gate) for output in outputs(name))
            elif what == "gate" and pin in ("CLK", "GATE_CLK", "CK"):
                clock_class[name] = "clock_gated"
                stack.extend((output, name) for output in outputs(name))
print("breakdown: %d clock cells, %d of them at or below a gate"
      % (len(clock_class), sum(1 for value in clock_class.values() if value == "clock_gated")), flush=True)
for name in clock_class:
    if clock_class[name] == "clock_gated" and kind[name] == "gate":
        unit = unit_of_name(name) or UNPLACED
        clock_unit[name] = unit
        for buffer in below[name]:
            clock_unit[buffer] = unit
    elif clock_class[name] == "clock_root":
        clock_unit[name] = SHARED_TREE

# Give each other cell the unit of the nearest register, SRAM or port that it feeds, level by level.
unit_of = {}
frontier = []
for name, what in kind.items():
    if name in clock_class:
        continue
    unit = unit_of_name(name)
    if unit:
        unit_of[name] = unit
        frontier.append(name)
port_nets = {}
with open(netlist_path) as handle:
    for line in handle:
        match = re.match(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line)
        if match:
            port = match.group(3)
            for pattern, unit in PORT_UNITS:
                if re.match(pattern, port):
                    if match.group(1) is None:
                        port_nets[port] = unit
                    else:
                        high, low = int(match.group(1)), int(match.group(2))
                        for bit in range(min(high, low), max(high, low) + 1):
                            port_nets["%s[%d]" % (port, bit)] = unit
                    break
for net, unit in sorted(port_nets.items()):
    driver = drivers.get(net)
    if driver and driver[0] not in unit_of and driver[0] not in clock_class:
        unit_of[driver[0]] = unit
        frontier.append(driver[0])
while frontier:
    next_frontier = []
    for name in frontier:
        unit = unit_of[name]
        model = cells.get(cell_of[name])
        for pin, net in sorted(pins_of[name].items()):
            if model is not None and pin not in model["inputs"] or model is None and re.match(r"^(A|B)_DOUT", pin):
                continue
            driver = drivers.get(net)
            if driver is None:
                continue
            source = driver[0]
            if source in unit_of or source in clock_class:
                continue
            unit_of[source] = unit
            next_frontier.append(source)
    frontier = next_frontier
for name in clock_class:
    unit_of[name] = clock_unit.get(name, UNPLACED)


def classify(name, figures):
    """Split one cell's power into the classes."""
    parts = dict.fromkeys(CLASSES, 0.0)
    parts["leakage"] = figures["leakage"]
    dynamic = figures["internal"] + figures["switching"]
    if name in clock_class:
        parts[clock_class[name]] = dynamic
    elif kind.get(name) == "flop":
        parts["register"] = figures["internal"]
        parts["logic"] = figures["switching"]
    else:
        parts["logic"] = dynamic
    return parts


# cell power of each run, from the power check's own script
first, last = args.window
tables = {}
for run in args.runs:
    vcd = common.need(os.path.join(args.activity, run + ".vcd"), "trace")
    prefix = os.path.join(args.work, run)
    reports = ["%s_%s.json" % (prefix, corner) for corner in CORNERS]
    if not (args.reuse and all(os.path.isfile(path) for path in reports)):
        environment = {"CHECK_DEF": layout_path, "CHECK_SPEF": spef_path, "CHECK_VCD": vcd,
                       "CHECK_SCOPE": "power_trace/bench/dut", "CHECK_FROM_PS": str(int(round(first * 1000))),
                       "CHECK_TO_PS": str(int(round(last * 1000))), "BREAKDOWN_OUT": prefix}
        words, settings = common.tool("CHECK_LAYOUT")
        environment.update(settings)
        code, lines, seconds = common.run(words + ["scripts/power_breakdown.tcl"], prefix + "_power.log",
                                          args.timeout, env=environment)
        if code != 0:
            common.fail_to_run("the cell power of %s did not finish, see %s_power.log" % (run, prefix))
        print("breakdown: %s reported in %.0f s" % (run, seconds), flush=True)
    for corner, path in zip(CORNERS, reports):
        with open(common.need(path, "cell report")) as handle:
            rows = json.load(handle)
        table = collections.defaultdict(lambda: dict.fromkeys(CLASSES, 0.0))
        macros = 0.0
        for row in rows:
            name = plain(row["name"])
            if name not in kind:
                if row["total"] > 0:
                    common.fail_to_run("cell %s of the report is not in the netlist" % row["name"])
                continue
            if kind[name] == "macro":
                macros += row["total"]
                continue
            unit = unit_of.get(name, UNPLACED)
            for part, value in classify(name, row).items():
                table[unit][part] += value * 1e3
        tables[run, corner] = {"units": dict(table), "sram_mw": macros * 1e3}

# tables
with open(os.path.join(args.work, "breakdown.json"), "w") as handle:
    json.dump({"label": args.label, "netlist": common.fingerprint(netlist_path),
               "tables": {"%s/%s" % key: value for key, value in tables.items()}}, handle, indent=1, sort_keys=True)
for (run, corner), table in tables.items():
    units = table["units"]
    total = sum(sum(parts.values()) for parts in units.values())
    print("\nbreakdown: %s, %s at the %s corner, standard cells %.2f mW, SRAMs %.2f mW"
          % (args.label, run, corner, total, table["sram_mw"]))
    print("%-36s %9s %9s %9s %9s %9s %9s" % ("unit", "root", "gated", "register", "logic", "leakage", "total"))
    for unit in sorted(units, key=lambda unit: -sum(units[unit].values())):
        parts = units[unit]
        print("%-36s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f"
              % ((unit,) + tuple(parts[part] for part in CLASSES) + (sum(parts.values()),)))
    sums = [sum(units[unit][part] for unit in units) for part in CLASSES]
    print("%-36s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" % (("all",) + tuple(sums) + (total,)))
