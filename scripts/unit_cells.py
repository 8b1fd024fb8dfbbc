#!/usr/bin/env python3
# Cells of each unit in a netlist that keeps its modules

import argparse
import re
import sys

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "wand", "wor"}
REGISTER = re.compile(r"^sg13g2_(s?df|dl)")
MACRO = re.compile(r"^RM_")


def fail(message):
    print("unit_cells: FAIL: %s" % message)
    sys.exit(2)


def read_modules(path):
    """Return {module: [(cell or module, instance)]} of a structural netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.group(1), match.group(2)
        instances = []
        # Skip the port list, which ends at the first ');'.
        for statement in body.split(");", 1)[1].split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] in DECLARATIONS or words[0].startswith("`"):
                continue
            if "(" not in statement:
                fail("unparsed statement in module %s: %s" % (name, " ".join(words[:4])))
            instances.append((words[0], words[1]))
        modules[name] = instances
    if not modules:
        fail("no module in %s" % path)
    return modules


def count(modules, module, memo):
    """Return (cells, registers, macros) below one module, kept submodules included."""
    if module in memo:
        return memo[module]
    cells = registers = macros = 0
    for kind, _ in modules[module]:
        if kind in modules:
            below = count(modules, kind, memo)
            cells, registers, macros = cells + below[0], registers + below[1], macros + below[2]
        else:
            cells += 1
            registers += bool(REGISTER.match(kind))
            macros += bool(MACRO.match(kind))
    memo[module] = (cells, registers, macros)
    return memo[module]


def main():
    parser = argparse.ArgumentParser(description="Count the cells of each instance of a hierarchical netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="jabbah_irc")
    parser.add_argument("--depth", type=int, default=3, help="levels of instances to list below the top")
    parser.add_argument("--least", type=int, default=100, help="smallest instance to list, in cells")
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if args.top not in modules:
        fail("no module %s in %s" % (args.top, args.netlist))
    memo = {}

    print("%-44s %-28s %8s %8s %9s %6s" % ("instance", "module", "cells", "own", "registers", "macros"))

    def show(path, module, level):
        cells, registers, macros = count(modules, module, memo)
        own = sum(1 for kind, _ in modules[module] if kind not in modules)
        print("%-44s %-28s %8d %8d %9d %6d" % ("  " * level + path, module, cells, own, registers, macros))
        if level >= args.depth:
            return
        children = [(name.lstrip("\\"), kind) for kind, name in modules[module] if kind in modules]
        for name, kind in sorted(children, key=lambda child: -count(modules, child[1], memo)[0]):
            if count(modules, kind, memo)[0] >= args.least:
                show(name, kind, level + 1)

    show(args.top, args.top, 0)
    print("unit_cells: %d modules in %s; instances under %d cells are counted in their parent's total only"
          % (len(modules), args.netlist, args.least))


if __name__ == "__main__":
    main()
