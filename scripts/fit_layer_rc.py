#!/usr/bin/env python3
"""Fit per-layer wire resistance and capacitance, and cut resistance, to an extraction.

Every routed net of a DEF gives its length on each routing layer and its cuts on each cut
layer. The net's total resistance and total capacitance in a SPEF of the same layout are then
fitted by least squares, one fit per corner, and written as set_layer_rc and set_wire_rc lines.
"""

import argparse
import gzip
import math
import os
import re
import sys
from collections import defaultdict

import numpy as np

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUT_LAYERS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
# a layer with less routed length than this across all nets is not fitted
MIN_FIT_LENGTH = 1000.0


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def plain_name(name):
    return name.replace("\\", "")


def read_lef_vias(paths):
    """Fixed vias of the LEF files: name -> (bottom, cut, top, cuts)."""
    vias = {}
    for path in paths:
        name = None
        layers = []
        current = None
        rects = defaultdict(int)
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                keyword = words[0].upper()
                if keyword == "VIA" and len(words) >= 2 and name is None:
                    name = words[1]
                    layers = []
                    rects = defaultdict(int)
                elif name is not None and keyword == "LAYER":
                    current = words[1].rstrip(";")
                    layers.append(current)
                elif name is not None and keyword in ("RECT", "POLYGON"):
                    rects[current] += 1
                elif name is not None and keyword == "END" and len(words) >= 2 and words[1] == name:
                    cut = [layer for layer in layers if layer in CUT_LAYERS or layer == "Cont"]
                    metals = [layer for layer in layers if layer in ROUTING_LAYERS]
                    if cut and len(metals) == 2:
                        ordered = sorted(metals, key=ROUTING_LAYERS.index)
                        vias[name] = (ordered[0], cut[0], ordered[1], max(rects[cut[0]], 1))
                    name = None
    return vias


def read_def(path, vias):
    """Routed length per layer (um) and cuts per cut layer, for every net of the NETS section."""
    with open_text(path) as handle:
        text = handle.read()

    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not match:
        raise SystemExit(f"{path}: no UNITS DISTANCE MICRONS line")
    units = float(match.group(1))

    # generated vias of the DEF
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        for statement in section.group(1).split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1]
            if "LAYERS" in words:
                index = words.index("LAYERS")
                bottom, cut, top = words[index + 1:index + 4]
                rows, columns = 1, 1
                if "ROWCOL" in words:
                    index = words.index("ROWCOL")
                    rows, columns = int(words[index + 1]), int(words[index + 2])
                ordered = sorted([bottom, top], key=ROUTING_LAYERS.index)
                vias[name] = (ordered[0], cut, ordered[1], rows * columns)
            else:
                layers = re.findall(r"RECT\s+(\S+)", statement)
                cut = [layer for layer in layers if layer in CUT_LAYERS]
                metals = sorted({layer for layer in layers if layer in ROUTING_LAYERS}, key=ROUTING_LAYERS.index)
                if cut and len(metals) == 2:
                    vias[name] = (metals[0], cut[0], metals[1], layers.count(cut[0]))

    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"{path}: no NETS section")

    nets = {}
    unknown_vias = set()
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = plain_name(words[1])
        lengths = defaultdict(float)
        cuts = defaultdict(float)
        via_count = defaultdict(int)
        clock = False
        rule = False
        layer = None
        last = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words):
                keyword = words[index + 1]
                if keyword == "USE" and index + 2 < len(words) and words[index + 2] == "CLOCK":
                    clock = True
                if keyword == "NONDEFAULTRULE":
                    rule = True
                if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    layer = words[index + 2]
                    last = None
                    index += 3
                    continue
                index += 2
                continue
            if word == "NEW":
                layer = words[index + 1]
                last = None
                index += 2
                continue
            if word == "(":
                close = words.index(")", index)
                if layer is None:
                    index = close + 1
                    continue
                point = words[index + 1:close]
                x = last[0] if point[0] == "*" else float(point[0])
                y = last[1] if point[1] == "*" else float(point[1])
                if last is not None and layer in ROUTING_LAYERS:
                    lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
                index = close + 1
                continue
            if word == "RECT":
                close = words.index(")", index)
                index = close + 1
                continue
            if word == "TAPER":
                index += 1
                continue
            if word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
                continue
            if word == "VIRTUAL":
                # a virtual point joins without metal
                close = words.index(")", index)
                point = words[index + 2:close]
                x = last[0] if point[0] == "*" else float(point[0])
                y = last[1] if point[1] == "*" else float(point[1])
                last = (x, y)
                index = close + 1
                continue
            if layer is not None and word in vias:
                bottom, cut, top, count = vias[word]
                cuts[cut] += 1.0 / count
                via_count[cut] += 1
                layer = top if layer == bottom else bottom
                index += 1
                continue
            if layer is not None and last is not None and re.match(r"^[A-Za-z]", word) and word not in ROUTING_LAYERS:
                unknown_vias.add(word)
            index += 1
        if lengths or cuts:
            nets[name] = {"lengths": dict(lengths), "cuts": dict(cuts), "vias": dict(via_count),
                          "clock": clock, "rule": rule}
    if unknown_vias:
        print(f"warning: {len(unknown_vias)} names in routes are no known via, such as {sorted(unknown_vias)[:5]}",
              file=sys.stderr)
    return nets


def read_spef(path):
    """Total resistance (ohm) and total capacitance (fF) of every net."""
    names = {}
    c_scale = None
    r_scale = None
    nets = {}
    current = None
    section = None
    with open_text(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                c_scale = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
            elif line.startswith("*R_UNIT"):
                words = line.split()
                r_scale = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            elif line.startswith("*D_NET"):
                words = line.split()
                key = words[1]
                name = plain_name(names.get(key, key))
                current = [0.0, float(words[2]) * c_scale]
                nets[name] = current
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                section = None
                current = None
            elif section == "res" and current is not None:
                words = line.split()
                if len(words) >= 4:
                    current[0] += float(words[3]) * r_scale
            elif line.startswith("*") and not line.startswith("*NAME_MAP"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
    if c_scale is None or r_scale is None:
        raise SystemExit(f"{path}: no C_UNIT or R_UNIT in the header")
    return nets


def least_squares(matrix, target):
    """Least squares with every coefficient 0 or more, by dropping negative ones in turn."""
    active = list(range(matrix.shape[1]))
    while True:
        coefficients, *_ = np.linalg.lstsq(matrix[:, active], target, rcond=None)
        negative = [active[i] for i, value in enumerate(coefficients) if value < 0]
        if not negative:
            result = np.zeros(matrix.shape[1])
            result[active] = coefficients
            return result
        worst = min(negative, key=lambda column: coefficients[active.index(column)])
        active.remove(worst)


def fit_corner(nets, spef, layers, cut_layers):
    names = [name for name in nets if name in spef and not nets[name]["rule"]]
    length = np.array([[nets[name]["lengths"].get(layer, 0.0) for layer in layers] for name in names])
    cuts = np.array([[nets[name]["cuts"].get(cut, 0.0) for cut in cut_layers] for name in names])
    resistance = np.array([spef[name][0] for name in names])
    capacitance = np.array([spef[name][1] for name in names])

    r_fit = least_squares(np.hstack([length, cuts]), resistance)
    c_fit = least_squares(length, capacitance)

    r_model = np.hstack([length, cuts]) @ r_fit
    c_model = length @ c_fit
    long = length.sum(axis=1) > 100.0
    quality = {
        "nets": len(names),
        "r_r2": 1.0 - np.sum((resistance - r_model) ** 2) / np.sum((resistance - resistance.mean()) ** 2),
        "c_r2": 1.0 - np.sum((capacitance - c_model) ** 2) / np.sum((capacitance - capacitance.mean()) ** 2),
        "r_error_long": np.median(np.abs(r_model[long] / resistance[long] - 1.0)) if long.any() else math.nan,
        "c_error_long": np.median(np.abs(c_model[long] / capacitance[long] - 1.0)) if long.any() else math.nan,
    }
    return dict(zip(layers, r_fit[:len(layers)])), dict(zip(layers, c_fit)), \
        dict(zip(cut_layers, r_fit[len(layers):])), quality


def wire_averages(nets, layers, cut_layers, r_layer, c_layer, r_cut, clock):
    """Resistance and capacitance per um over all routed nets of one kind, vias included."""
    total_length = total_r = total_c = 0.0
    for net in nets.values():
        if net["clock"] != clock:
            continue
        for layer in layers:
            value = net["lengths"].get(layer, 0.0)
            total_length += value
            total_r += value * r_layer[layer]
            total_c += value * c_layer[layer]
        for cut in cut_layers:
            total_r += net["cuts"].get(cut, 0.0) * r_cut[cut]
    if total_length == 0.0:
        return None
    return total_r / total_length, total_c / total_length


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the fixed vias, repeatable")
    parser.add_argument("--spef", action="append", default=[], required=True, metavar="CORNER=FILE",
                        help="extraction of the same layout at one corner, repeatable")
    parser.add_argument("--output", help="settings file of set_layer_rc lines")
    parser.add_argument("--table", help="fit table as CSV")
    parser.add_argument("--nets", help="per-net lengths, cuts and extracted values as CSV")
    args = parser.parse_args()

    vias = read_lef_vias(args.lef)
    nets = read_def(args.def_file, vias)
    if not nets:
        raise SystemExit(f"{args.def_file}: no routed nets")
    totals = defaultdict(float)
    cut_totals = defaultdict(float)
    for net in nets.values():
        for layer, value in net["lengths"].items():
            totals[layer] += value
        for cut, value in net["cuts"].items():
            cut_totals[cut] += value
    layers = [layer for layer in ROUTING_LAYERS if totals[layer] >= MIN_FIT_LENGTH]
    cut_layers = [cut for cut in CUT_LAYERS if cut_totals[cut] >= 10]
    print(f"{len(nets)} routed nets; length by layer (um): "
          + ", ".join(f"{layer} {totals[layer]:.0f}" for layer in ROUTING_LAYERS if totals[layer] > 0))
    print("cuts by layer: " + ", ".join(f"{cut} {cut_totals[cut]:.0f}" for cut in CUT_LAYERS if cut_totals[cut] > 0))

    fits = {}
    for item in args.spef:
        corner, path = item.split("=", 1)
        spef = read_spef(path)
        missing = len([name for name in nets if name not in spef])
        if missing > len(nets) // 100:
            raise SystemExit(f"{path}: {missing} of {len(nets)} routed nets are missing")
        fits[corner] = fit_corner(nets, spef, layers, cut_layers)
        r_layer, c_layer, r_cut, quality = fits[corner]
        print(f"{corner}: {quality['nets']} nets, R r2 {quality['r_r2']:.4f}, C r2 {quality['c_r2']:.4f}, "
              f"median error over 100 um: R {100 * quality['r_error_long']:.1f} %, "
              f"C {100 * quality['c_error_long']:.1f} %")
        for layer in layers:
            print(f"  {layer:10s} {r_layer[layer]:8.4f} ohm/um {c_layer[layer] * 1e3:8.2f} aF/um")
        for cut in cut_layers:
            print(f"  {cut:10s} {r_cut[cut]:8.2f} ohm per cut")

        if args.nets and corner == args.spef[0].split("=", 1)[0]:
            with open(args.nets, "w") as handle:
                handle.write("net,clock," + ",".join(ROUTING_LAYERS) + "," + ",".join(CUT_LAYERS)
                             + ",resistance_ohm,capacitance_ff\n")
                for name, net in nets.items():
                    if name not in spef:
                        continue
                    handle.write(f"\"{name}\",{int(net['clock'])},"
                                 + ",".join(f"{net['lengths'].get(layer, 0.0):.3f}" for layer in ROUTING_LAYERS) + ","
                                 + ",".join(f"{net['vias'].get(cut, 0)}" for cut in CUT_LAYERS) + ","
                                 + f"{spef[name][0]:.3f},{spef[name][1]:.4f}\n")

    if args.table:
        with open(args.table, "w") as handle:
            handle.write("corner,layer,resistance_ohm_per_um,capacitance_ff_per_um,cut_resistance_ohm\n")
            for corner, (r_layer, c_layer, r_cut, _) in fits.items():
                for layer in layers:
                    handle.write(f"{corner},{layer},{r_layer[layer]:.5f},{c_layer[layer]:.6f},\n")
                for cut in cut_layers:
                    handle.write(f"{corner},{cut},,,{r_cut[cut]:.3f}\n")

    if args.output:
        paths = [args.def_file] + [item.split("=", 1)[1] for item in args.spef]
        common = os.path.commonpath([os.path.abspath(path) for path in paths])
        inputs = " ".join(os.path.relpath(os.path.abspath(path), os.path.dirname(common)) for path in paths)
        with open(args.output, "w") as handle:
            handle.write(f"# generated by scripts/fit_layer_rc.py from {inputs}\n")
            for corner, (r_layer, c_layer, r_cut, _) in fits.items():
                handle.write("\n")
                # the liberty units are kohm and pF, per um for layers
                for layer in layers:
                    handle.write(f"set_layer_rc -layer {layer} -resistance {r_layer[layer] * 1e-3:.5e} "
                                 f"-capacitance {c_layer[layer] * 1e-3:.5e} -corner {corner}\n")
                for cut in cut_layers:
                    handle.write(f"set_layer_rc -via {cut} -resistance {r_cut[cut] * 1e-3:.5e} -corner {corner}\n")
                for kind, clock in (("-signal", False), ("-clock", True)):
                    average = wire_averages(nets, layers, cut_layers, r_layer, c_layer, r_cut, clock)
                    if average is not None:
                        handle.write(f"set_wire_rc {kind} -resistance {average[0] * 1e-3:.5e} "
                                     f"-capacitance {average[1] * 1e-3:.5e} -corner {corner}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
