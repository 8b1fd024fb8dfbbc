#!/usr/bin/env python3
"""Layer and via RC fitted on the nets of a routed layout"""

import argparse
import json
import re
import sys

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
# A net counts as one layer's when that layer holds this share of its length or more.
DOMINANT_SHARE = 0.9
# Cut layers that no signal net uses keep sign-off's cut resistance (ohm).
UNFITTED_CUTS = {"TopVia1": 4.0, "TopVia2": 2.2}
# Nets shorter than this (um) are left out: their pins and patches outweigh the wire.
MIN_LENGTH = 20.0


def cut_of(via):
    """Cut layer of a via master (Via2_YX, via4_5_2810_..., TopVia1_...)."""
    match = re.match(r"(TopVia\d|Via\d)", via)
    if match:
        return match.group(1)
    match = re.match(r"via(\d)_(\d)_", via)
    if match:
        low = int(match.group(1))
        return "Via%d" % low if low < 5 else "TopVia%d" % (low - 4)
    return None


def read_def(path):
    """Per net: centre-line length by layer (um), vias by cut, its use and whether a non-default rule applies."""
    units = None
    nets = {}
    name = None
    record = None
    in_nets = False
    layer = None
    point = None
    with open(path) as source:
        for line in source:
            if not in_nets:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "-":
                name = words[1].replace("\\", "")
                record = {"length": dict.fromkeys(LAYERS, 0.0), "vias": dict.fromkeys(CUTS, 0), "rule": False,
                          "special": False, "clock": False}
                nets[name] = record
                layer = None
                point = None
                words = words[2:]
            if record is None:
                continue
            index = 0
            while index < len(words):
                word = words[index]
                if word == "+":
                    key = words[index + 1] if index + 1 < len(words) else ""
                    if key == "NONDEFAULTRULE":
                        record["rule"] = True
                    elif key == "USE":
                        record["special"] = words[index + 2] in ("POWER", "GROUND")
                        record["clock"] = words[index + 2] == "CLOCK"
                    elif key in ("ROUTED", "FIXED", "COVER"):
                        layer = words[index + 2]
                        point = None
                        index += 3
                        continue
                    index += 2
                    continue
                if word == "NEW":
                    layer = words[index + 1]
                    point = None
                    index += 2
                    continue
                if word == "RECT":
                    index = words.index(")", index) + 1
                    continue
                if word == "(":
                    close = words.index(")", index)
                    if layer is None:
                        index = close + 1
                        continue
                    x, y = words[index + 1], words[index + 2]
                    if point is None:
                        point = (float(x), float(y))
                    else:
                        new = (point[0] if x == "*" else float(x), point[1] if y == "*" else float(y))
                        if layer in record["length"]:
                            record["length"][layer] += (abs(new[0] - point[0]) + abs(new[1] - point[1])) / units
                        point = new
                    index = close + 1
                    continue
                if word == ";":
                    index += 1
                    continue
                if layer is not None and point is not None and not word.isdigit():
                    cut = cut_of(word)
                    if cut is None:
                        sys.exit(f"rc_fit: unknown via {word} on net {name}")
                    record["vias"][cut] += 1
                index += 1
    if units is None or not nets:
        sys.exit(f"rc_fit: no units or no nets in {path}")
    return nets


def read_spef(path):
    """Per net: total capacitance (fF, ground and coupling) and the sum of its resistors (ohm)."""
    names = {}
    nets = {}
    c_scale = r_scale = None
    section = None
    current = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                c_scale = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
            elif head == "*R_UNIT":
                r_scale = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            elif head.startswith("*") and section == "map" and len(words) == 2 and head[1:].isdigit():
                names[head] = words[1].replace("\\", "")
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*D_NET":
                current = [0.0, 0.0]
                nets[names.get(words[1], words[1]).replace("\\", "")] = current
                section = None
            elif head in ("*CONN", "*CAP", "*RES", "*END"):
                section = head
            elif section == "*CAP":
                current[0] += float(words[-1])
            elif section == "*RES":
                current[1] += float(words[-1])
    if c_scale is None or r_scale is None or not nets:
        sys.exit(f"rc_fit: no units or no nets in {path}")
    for values in nets.values():
        values[0] *= c_scale
        values[1] *= r_scale
    return nets, c_scale


def spef_unit(path):
    """Capacitance unit of a SPEF header, in pF."""
    with open(path) as source:
        for number, line in enumerate(source):
            words = line.split()
            if words[:1] == ["*C_UNIT"] and words[2].upper() == "PF":
                return float(words[1])
            if number > 50:
                break
    sys.exit(f"rc_fit: no *C_UNIT in pF in the header of {path}")


def fit(features, values):
    """Least squares without intercept, and the relative error of each net."""
    coefficients, *_ = np.linalg.lstsq(features, values, rcond=None)
    predicted = features @ coefficients
    return coefficients, (predicted - values) / np.maximum(values, 1e-12)


def measure(label, path, layout, plain, clocks, layers, cuts):
    """Fit one extraction and print the per-layer table."""
    print(f"rc_fit: reading {label} from {path}", flush=True)
    parasitics, unit = read_spef(path)
    names = [name for name in plain if name in parasitics]
    if len(names) < 0.99 * len(plain):
        sys.exit(f"rc_fit: {path} holds only {len(names)} of {len(plain)} nets")
    lengths = np.array([[layout[n]["length"][layer] for layer in layers] for n in names])
    vias = np.array([[layout[n]["vias"][cut] for cut in cuts] for n in names], dtype=float)
    capacitance = np.array([parasitics[n][0] for n in names])
    resistance = np.array([parasitics[n][1] for n in names])

    # joint fits over every plain signal net
    c_fit, c_error = fit(lengths, capacitance)
    r_fit, r_error = fit(np.hstack([lengths, vias]), resistance)
    entry = {
        "file": path, "c_unit_pf": unit / 1e3,
        "c_per_um": dict(zip(layers, c_fit.tolist())),
        "r_per_um": dict(zip(layers, r_fit[:len(layers)].tolist())),
        "r_per_cut": dict(zip(cuts, r_fit[len(layers):].tolist())),
        "c_error": [float(np.mean(c_error)), float(np.std(c_error))],
        "r_error": [float(np.mean(r_error)), float(np.std(r_error))],
        "net_c": dict(zip(names, capacitance.tolist())), "net_r": dict(zip(names, resistance.tolist())),
        "dominant": {}, "wire": {},
    }

    # Check the joint fit on nets that run mostly on one layer, with the vias' share taken off their resistance.
    total = lengths.sum(axis=1)
    via_part = vias @ r_fit[len(layers):]
    for column, layer in enumerate(layers):
        mask = lengths[:, column] >= DOMINANT_SHARE * total
        if mask.sum() < 20:
            continue
        entry["dominant"][layer] = {
            "nets": int(mask.sum()),
            "c_per_um": float(np.median(capacitance[mask] / total[mask])),
            "r_per_um": float(np.median((resistance[mask] - via_part[mask]) / total[mask])),
        }

    # averages per length over signal and clock nets, vias included, for estimates without layers
    for group, members in (("signal", names), ("clock", [n for n in clocks if n in parasitics])):
        length = sum(sum(layout[n]["length"].values()) for n in members)
        entry["wire"][group] = {
            "nets": len(members), "length_um": length,
            "c_per_um": sum(parasitics[n][0] for n in members) / length,
            "r_per_um": sum(parasitics[n][1] for n in members) / length,
        }

    print(f"rc_fit: {label}: {len(names)} nets, C {capacitance.sum() / 1e3:.1f} pF, R {resistance.sum() / 1e6:.2f} Mohm, "
          f"fit error per net C {entry['c_error'][0]:+.3f} sd {entry['c_error'][1]:.3f}, "
          f"R {entry['r_error'][0]:+.3f} sd {entry['r_error'][1]:.3f}", flush=True)
    for layer in layers:
        dominant = entry["dominant"].get(layer, {})
        print(f"rc_fit:   {layer:9s} C {entry['c_per_um'][layer]:.4f} fF/um R {entry['r_per_um'][layer]:.4f} ohm/um"
              f"   one-layer nets {dominant.get('nets', 0):6d} C {dominant.get('c_per_um', float('nan')):.4f}"
              f" R {dominant.get('r_per_um', float('nan')):.4f}", flush=True)
    for cut in cuts:
        print(f"rc_fit:   {cut:9s} R {entry['r_per_cut'][cut]:.3f} ohm per cut", flush=True)
    for group, wire in entry["wire"].items():
        print(f"rc_fit:   {group} nets {wire['nets']}, {wire['length_um'] / 1e3:.0f} mm, "
              f"C {wire['c_per_um']:.4f} fF/um R {wire['r_per_um']:.4f} ohm/um", flush=True)
    return entry


def write_tcl(path, signoff, layout, scales):
    """The layout flow's RC file: estimates per corner and the routed extraction's corner scaling."""
    names = list(signoff["net_c"])
    ratio = sum(layout["net_c"][n] for n in names) / sum(signoff["net_c"][n] for n in names)
    lines = [
        "# Layer and via RC of the layout flow",
        "",
        "# Generated by scripts/rc_fit.py (make rc-calibration) from release 1.1's final layout and sign-off's extraction",
        "# of it. Do not edit: run the generator again.",
        "",
    ]
    unfitted = [(cut, value) for cut, value in UNFITTED_CUTS.items() if cut not in signoff["r_per_cut"]]
    lines.append("# layer resistance (kohm/um) and capacitance (pF/um) by corner")
    lines.append("set layer_rc {")
    for corner, scale in scales.items():
        lines.append(f"    {corner} {{")
        for layer, c_value in signoff["c_per_um"].items():
            lines.append(f"        {layer} {{{signoff['r_per_um'][layer] / 1e3:.5E} {c_value * scale / 1e3:.5E}}}")
        lines.append("    }")
    lines.append("}")
    lines.append("")
    lines.append("# via resistance (kohm per cut)")
    lines.append("set via_rc {")
    for cut, r_value in list(signoff["r_per_cut"].items()) + unfitted:
        lines.append(f"    {cut} {r_value / 1e3:.4E}")
    lines.append("}")
    lines.append("")
    lines.append("# wire RC per length of signal and clock nets, vias included, for estimates without layers")
    lines.append("set wire_rc {")
    for corner, scale in scales.items():
        values = " ".join(f"{group} {{{signoff['wire'][group]['r_per_um'] / 1e3:.5E} "
                          f"{signoff['wire'][group]['c_per_um'] * scale / 1e3:.5E}}}" for group in ("signal", "clock"))
        lines.append(f"    {corner} {{{values}}}")
    lines.append("}")
    lines += [
        "",
        "# Set the estimates of a scene, or of the one corner when none is given.",
        "proc set_scene_rc {corner {scene {}}} {",
        "    global layer_rc via_rc wire_rc",
        "    set option [expr {$scene eq {} ? {} : [list -corner $scene]}]",
        "    dict for {layer values} [dict get $layer_rc $corner] {",
        "        lassign $values resistance capacitance",
        "        set_layer_rc {*}$option -layer $layer -resistance $resistance -capacitance $capacitance",
        "    }",
        "    dict for {via resistance} $via_rc {",
        "        set_layer_rc {*}$option -via $via -resistance $resistance",
        "    }",
        "    dict for {group values} [dict get $wire_rc $corner] {",
        "        lassign $values resistance capacitance",
        "        set_wire_rc {*}$option -$group -resistance $resistance -capacitance $capacitance",
        "    }",
        "}",
        "",
        "# Give every scene its corner's values. A scene left without them gets no estimates at all.",
        "set scenes [lmap scene [get_scenes] { get_name $scene }]",
        "if {[llength $scenes] > 1} {",
        "    foreach scene $scenes {",
        '        set_scene_rc [expr {[string match *fast $scene] ? "fast" : "slow"}] $scene',
        "    }",
        "} else {",
        "    set_scene_rc slow",
        "}",
        "",
    ]
    lines += [
        "# Cut resistances for the routed extraction. Set them on the technology, as the extraction reads them there and",
        "# a saved layout keeps the lower ones of the platform's setRC.tcl.",
        "set technology [ord::get_db_tech]",
    ]
    for cut, r_value in list(signoff["r_per_cut"].items()) + unfitted:
        lines.append(f"[$technology findLayer {cut}] setResistance {float('%.2g' % r_value):g}")
    factors = {layer: signoff["c_per_um"][layer] / layout["c_per_um"][layer] for layer in signoff["c_per_um"]}
    lines += [
        "",
        "# Routed extraction on the platform's rules with each metal's capacitance scaled to sign-off's, layer by layer,",
        f"# because the layout tool reads {100 * (ratio - 1):.1f}% more capacitance than sign-off on the same rules. Each",
        "# corner then takes sign-off's own factor on the nominal capacitance.",

        "set extraction_layer_scale {" + " ".join(f"{layer} {factor:.4f}" for layer, factor in factors.items()) + "}",
        "set extraction_scale {" + " ".join(f"{corner} {scale:.4f}" for corner, scale in scales.items()) + "}",
        "",
        "# Write the rules with the capacitance of each metal scaled, times a corner factor, and the resistance left alone.",
        "proc write_calibrated_rules {rules calibrated {corner_scale 1.0}} {",
        "    global extraction_layer_scale",
        "    set source [open $rules]",
        "    set target [open $calibrated w]",
        "    set factor 1.0",
        "    while {[gets $source line] >= 0} {",
        "        if {[regexp {^Metal (\\d+) (\\S+)} $line -> metal table]} {",
        "            set layer Metal$metal",
        "            set factor [expr {$table eq \"RESOVER\" ? 1.0 : $corner_scale",
        "                * ([dict exists $extraction_layer_scale $layer] ? [dict get $extraction_layer_scale $layer] : 1.0)}]",
        "        } elseif {$factor != 1.0 && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {",
        "            lassign $line distance ground coupling resistance",
        "            set line [format \"%s %.6g %.6g %s\" $distance [expr {$ground * $factor}] \\",
        "                [expr {$coupling * $factor}] $resistance]",
        "        }",
        "        puts $target $line",
        "    }",
        "    close $source",
        "    close $target",
        "}",
        "",
        "# Write the calibrated rules into the build, since the platform's file stays as the kit gives it.",
        "file mkdir $results",
        "set extraction_rules $results/rcx_calibrated.rules",
        "write_calibrated_rules $platform/rcx_patterns.rules $extraction_rules",
        "",
        "# The routed repair extracts again in each of its rounds, with one rules file for every scene. It takes the slow",
        "# corner's capacitance, which setup needs, and hold at the fast corner then reads a little more load than",
        "# sign-off's there.",
        "set repair_rules $results/rcx_calibrated_slow.rules",
        "write_calibrated_rules $platform/rcx_patterns.rules $repair_rules [dict get $extraction_scale slow]",
        "",
        "# Write a copy of a SPEF with its capacitance unit scaled.",
        "proc write_corner_spef {spef corner_spef scale} {",
        "    set source [open $spef]",
        "    set target [open $corner_spef w]",
        "    set found 0",
        "    while {[gets $source line] >= 0} {",
        "        if {[regexp {^\*C_UNIT 1 PF$} $line]} {",
        '            puts $target "*C_UNIT $scale PF"',
        "            set found 1",
        "            break",
        "        }",
        "        puts $target $line",
        "    }",
        '    if {!$found} { error "rc: no *C_UNIT 1 PF line in the header of $spef" }',
        "    fcopy $source $target",
        "    close $source",
        "    close $target",
        "}",
        "",
        "# Extract the routed wires and give every scene its corner's copy, because read_spef -corner fills one scene.",
        "proc extract_routed {spef} {",
        "    global extraction_rules extraction_scale",
        "    extract_parasitics -ext_model_file $extraction_rules",
        "    write_spef $spef",
        "    dict for {corner scale} $extraction_scale {",
        "        write_corner_spef $spef [file rootname $spef]_$corner.spef $scale",
        "    }",
        "    foreach scene [get_scenes] {",
        "        set name [get_name $scene]",
        '        set corner [expr {[string match *fast $name] ? "fast" : "slow"}]',
        "        read_spef -corner $name [file rootname $spef]_$corner.spef",
        "    }",
        "}",
    ]
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"rc_fit: wrote {path}, nominal capacitance ratio {ratio:.4f}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed layout")
    parser.add_argument("--signoff", required=True, help="sign-off's extraction at the typical corner (nominal)")
    parser.add_argument("--corner", action="append", default=[], help="CORNER=SPEF of sign-off, for its C_UNIT")
    parser.add_argument("--layout", action="append", default=[], help="LABEL=SPEF of the layout tool, nominal")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", help="write the flow's RC file, calibrated on the first --layout")
    args = parser.parse_args()

    print(f"rc_fit: reading {args.def_file}", flush=True)
    layout = read_def(args.def_file)
    plain = [name for name, net in layout.items() if not net["rule"] and not net["special"] and not net["clock"]
             and sum(net["length"].values()) >= MIN_LENGTH]
    clocks = [name for name, net in layout.items() if net["clock"] and sum(net["length"].values()) > 0]
    print(f"rc_fit: {len(layout)} nets, {len(plain)} plain signal nets of {MIN_LENGTH} um or more, "
          f"{len(clocks)} routed clock nets", flush=True)
    layers = [layer for layer in LAYERS if sum(layout[n]["length"][layer] for n in plain) > 0]
    cuts = [cut for cut in CUTS if sum(layout[n]["vias"][cut] for n in plain) > 0]

    # corner factors of sign-off: the same body under another capacitance unit
    nominal_unit = spef_unit(args.signoff)
    scales = {}
    for item in args.corner:
        corner, path = item.split("=", 1)
        scales[corner] = spef_unit(path) / nominal_unit
        print(f"rc_fit: sign-off's {corner} corner takes {scales[corner]:.4f} of the nominal capacitance", flush=True)

    result = {"layers": layers, "cuts": cuts, "nets": len(plain), "corner_scale": scales, "extractions": {}}
    result["extractions"]["signoff"] = measure("signoff", args.signoff, layout, plain, clocks, layers, cuts)
    for item in args.layout:
        label, path = item.split("=", 1)
        result["extractions"][label] = measure(label, path, layout, plain, clocks, layers, cuts)
        names = list(result["extractions"]["signoff"]["net_c"])
        ratios = np.array([result["extractions"][label]["net_c"].get(n, np.nan) / result["extractions"]["signoff"]["net_c"][n]
                           for n in names])
        ratios = ratios[np.isfinite(ratios)]
        print(f"rc_fit: {label} over signoff, capacitance per net: median {np.median(ratios):.4f}, "
              f"mean {ratios.mean():.4f}, sd {ratios.std():.4f}", flush=True)

    if args.tcl:
        if not args.layout or not scales:
            sys.exit("rc_fit: --tcl needs --corner and --layout")
        write_tcl(args.tcl, result["extractions"]["signoff"], result["extractions"][args.layout[0].split("=", 1)[0]],
                  scales)

    with open(args.json, "w") as target:
        json.dump(result, target)
    print(f"rc_fit: wrote {args.json}", flush=True)


if __name__ == "__main__":
    main()
