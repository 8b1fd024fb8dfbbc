#!/usr/bin/env python3
"""Endpoint slacks of two extractions side by side"""

import argparse
import csv
import statistics
import sys


def read_slacks(path, check):
    slacks = {}
    with open(path) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            if row["check"] == check:
                end = row["endpoint"]
                slacks[end] = min(float(row["slack"]), slacks.get(end, float("inf")))
    if not slacks:
        sys.exit(f"extraction_compare: no {check} ends in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="slacks on sign-off's extraction (extraction_timing.tcl)")
    parser.add_argument("other", help="slacks on the layout tool's extraction")
    parser.add_argument("--check", choices=["setup", "hold"], required=True)
    parser.add_argument("--ends", type=int, default=1000)
    parser.add_argument("--label", default="")
    parser.add_argument("--limit", type=float,
                        help="fail when the worst end, or the worst slack, differs by more than this (ns)")
    args = parser.parse_args()

    reference = read_slacks(args.reference, args.check)
    other = read_slacks(args.other, args.check)
    worst = sorted(reference, key=reference.get)[:args.ends]
    if len(worst) < args.ends:
        sys.exit(f"extraction_compare: {args.reference} holds only {len(worst)} {args.check} ends")

    # An end that the other file lacks lies past its own listed ends, so its slack there is unknown.
    missing = [end for end in worst if end not in other]
    if missing:
        sys.exit(f"extraction_compare: {len(missing)} of the worst ends are not in {args.other}, such as {missing[0]}")

    differences = [other[end] - reference[end] for end in worst]
    worst_index = max(range(len(worst)), key=lambda index: abs(differences[index]))
    mean = statistics.fmean(differences)
    spread = statistics.pstdev(differences)
    print(f"extraction_compare: {args.label or args.other} {args.check}, worst {args.ends} ends of the reference: "
          f"difference mean {1e3 * mean:+.1f} ps, sd {1e3 * spread:.1f} ps, "
          f"range {1e3 * min(differences):+.1f} to {1e3 * max(differences):+.1f} ps, "
          f"largest at {worst[worst_index]}; "
          f"worst slack {min(reference.values()):+.4f} ns against {min(other.values()):+.4f} ns", flush=True)
    # Judge the reference's worst end and the two worst slacks. The other ends are reported, not judged, because a
    # factor per layer cannot follow each net's neighbours (run record "Extraction calibration").
    at_worst = differences[0]
    of_worst = min(other.values()) - min(reference.values())
    print(f"extraction_compare: {args.label or args.other} {args.check}, at the worst end {worst[0]} "
          f"{1e3 * at_worst:+.1f} ps, worst slacks {1e3 * of_worst:+.1f} ps apart", flush=True)
    if args.limit is not None and max(abs(at_worst), abs(of_worst)) > args.limit:
        print(f"extraction_compare: FAIL, {1e3 * max(abs(at_worst), abs(of_worst)):.1f} ps over the "
              f"{1e3 * args.limit:.0f} ps limit at the worst end", flush=True)
        sys.exit(1)


if __name__ == "__main__":
    main()
