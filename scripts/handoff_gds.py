#!/usr/bin/env python3
"""GDS against the abstract"""

import re
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        print("usage: handoff_gds.py GDS LEF")
        sys.exit(2)
    gds, lef = sys.argv[1:]
    print("gds: %s against %s" % (gds, lef), flush=True)

    text = open(lef).read()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not macro or not size:
        print("FAIL: no macro or size in %s" % lef)
        sys.exit(2)
    pins = set(re.findall(r"^\s*PIN (\S+)", text, re.M))

    layout = db.Layout()
    layout.read(gds)
    failures = 0

    def check(ok, what):
        nonlocal failures
        print("%s: %s" % ("PASS" if ok else "FAIL", what), flush=True)
        failures += 0 if ok else 1

    # top cell and outline
    tops = [cell.name for cell in layout.top_cells()]
    check(tops == [macro.group(1)], "one top cell %s (%s)" % (macro.group(1), ", ".join(tops)))
    top = layout.cell(macro.group(1))
    if top is None:
        sys.exit(1)
    box = top.dbbox()
    width, height = float(size.group(1)), float(size.group(2))
    check(abs(box.left) < 1e-6 and abs(box.bottom) < 1e-6
          and abs(box.width() - width) < 1e-6 and abs(box.height() - height) < 1e-6,
          "outline %.3f x %.3f um from (%.3f, %.3f), the abstract's %.3f x %.3f um"
          % (box.width(), box.height(), box.left, box.bottom, width, height))

    # a label for every pin of the abstract, and none besides
    labels = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text_string)
    check(labels == pins, "%d pin labels for the abstract's %d pins%s" % (
        len(labels), len(pins),
        "" if labels == pins else ", differing " + " ".join(sorted(labels ^ pins)[:10])))

    if failures:
        print("gds: %d failure(s)" % failures)
        sys.exit(1)
    print("gds: all checks passed")


if __name__ == "__main__":
    main()
