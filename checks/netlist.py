# Netlist and Liberty reading for the checks

import re

LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{')


def read_liberty(path):
    """Return each cell's input and output pins, its output functions and its kind (flop, latch, clock gate, other)."""
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as handle:
        for line in handle:
            match = LIBERTY_CELL.match(line)
            if match and cell is None:
                cell = {"inputs": [], "outputs": [], "function": {}, "flop": False, "latch": False, "clock_gate": False,
                        "clock": None}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                pin_match = re.match(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if pin_match and pin is None:
                    pin = pin_match.group(1)
                    pin_depth = depth
                if re.match(r'^\s*(ff|ff_bank)\s*\(', line):
                    cell["flop"] = True
                if re.match(r'^\s*(latch|latch_bank)\s*\(', line):
                    cell["latch"] = True
                if "clock_gating_integrated_cell" in line:
                    cell["clock_gate"] = True
                clocked = re.search(r'clocked_on\s*:\s*"([^"]+)"', line)
                if clocked:
                    cell["clock"] = clocked.group(1).strip()
                if pin is not None:
                    direction = re.search(r'direction\s*:\s*"?(\w+)"?', line)
                    if direction and direction.group(1) == "input":
                        cell["inputs"].append(pin)
                    elif direction and direction.group(1) == "output":
                        cell["outputs"].append(pin)
                    function = re.search(r'\bfunction\s*:\s*"([^"]*)"', line)
                    if function:
                        cell["function"][pin] = function.group(1).replace(" ", "")
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    for cell in cells.values():
        single = len(cell["inputs"]) == 1 and len(cell["outputs"]) == 1
        function = cell["function"].get(cell["outputs"][0], "") if single else ""
        name = cell["inputs"][0] if single else None
        cell["buffer"] = single and function in (name, "(%s)" % name)
        cell["inverter"] = single and function in ("!%s" % name, "!(%s)" % name, "%s'" % name, "(!%s)" % name)
    return cells


NAME = r'(?:\\\S+\s|[A-Za-z_][\w$]*)'
INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(' + NAME + r')\s*\((.*)\)\s*;\s*$', re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(' + NAME + r'(?:\s*\[\d+\])?)?\s*\)')


def read_netlist(path):
    """Return the instances of a flat netlist as (cell, name, {pin: net}), for single-bit connections."""
    instances = []
    statement = []
    declaration = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not statement and not declaration:
                if not stripped or stripped.startswith(("endmodule", "//", "`")):
                    continue
                if stripped.startswith(("module", "input", "output", "wire", "inout", "assign", "supply")):
                    declaration = True
            if declaration:
                declaration = not stripped.endswith(";")
                continue
            statement.append(line)
            if stripped.endswith(";"):
                text = " ".join(part.rstrip("\n") for part in statement)
                statement = []
                match = INSTANCE.match(text)
                if not match:
                    raise ValueError("unparsed statement: %s" % text[:200])
                pins = {}
                for pin, net in CONNECTION.findall(match.group(3)):
                    if net:
                        pins[pin] = net.strip()
                instances.append((match.group(1), match.group(2).strip(), pins))
    if statement:
        raise ValueError("statement without its end: %s" % " ".join(statement)[:200])
    return instances
