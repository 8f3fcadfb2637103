#!/usr/bin/env python3
"""Write the spare-cell map of a finished layout: each group with its cells, their tie cells and the reach of the groups."""
import argparse
import math
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SRAM_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef" / "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"

SPARE = re.compile(r"^spare_(.+)_(\d+)$")
TIE = re.compile(r"^spare_(.+)_tie(\d+)$")
PHYSICAL = re.compile(r"^sg13g2_(decap|fill)_")
GRID_STEP = 5.0


class InputError(Exception):
    pass


def read_lef(path):
    """Sizes of macros and sites, and the signal input pins of each macro."""
    sizes = {}
    inputs = {}
    macro = None
    pin = None
    direction = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if len(words) == 2 and words[0] in ("MACRO", "SITE"):
            macro = words[1]
            inputs.setdefault(macro, [])
        elif words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and macro:
            pin = words[1]
            direction = None
        elif words[0] == "DIRECTION" and pin:
            direction = words[1]
        elif words[0] == "USE" and pin and direction == "INPUT" and words[1] in ("SIGNAL", "CLOCK"):
            inputs[macro].append(pin)
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
    return sizes, inputs


def read_def(path):
    layout = {"units": None, "rows": [], "components": {}, "nets": {}}
    section = None
    statement = []
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if section == "COMPONENTS":
                if text.startswith("END COMPONENTS"):
                    section = None
                    continue
                statement.append(text)
                if not text.endswith(";"):
                    continue
                words = " ".join(statement).replace("(", " ").replace(")", " ").split()
                statement = []
                if words[0] != "-":
                    continue
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "FIRM"):
                        layout["components"][words[1].replace("\\", "")] = (
                            words[2], float(words[index + 1]), float(words[index + 2]), words[index + 3])
                        break
            elif section == "NETS":
                # only the connections, which come ahead of the first '+'
                if text.startswith("END NETS"):
                    section = None
                    continue
                if text.startswith("- "):
                    words = text.split()
                    net, tokens, connections, open_net = words[1], words[2:], [], True
                elif open_net:
                    tokens = text.split()
                else:
                    continue
                for token in tokens:
                    if token in ("+", ";"):
                        open_net = False
                        break
                    connections.append(token)
                if not open_net and any(word.startswith("spare_") for word in connections):
                    pairs = " ".join(connections).replace("(", " ").replace(")", " ").split()
                    layout["nets"][net] = list(zip(pairs[0::2], pairs[1::2]))
            elif text.startswith("UNITS DISTANCE MICRONS"):
                layout["units"] = float(text.split()[3])
            elif text.startswith("ROW "):
                words = text.split()
                layout["rows"].append((words[2], float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif text.startswith("COMPONENTS "):
                section = "COMPONENTS"
            elif text.startswith("NETS "):
                section = "NETS"
                open_net = False
    if layout["units"] is None or not layout["rows"] or not layout["components"]:
        raise InputError(f"{path}: no units, rows or placed components")
    return layout


def farthest_point(rows, sizes, macros, centres, units):
    """The point of the rows' extent outside every macro that lies farthest from its nearest centre."""
    x0 = min(x for _, x, _, _, _ in rows) / units
    y0 = min(y for _, _, y, _, _ in rows) / units
    x1 = max((x + count * step) / units for _, x, _, count, step in rows)
    y1 = max(y / units + sizes[site][1] for site, _, y, _, _ in rows)
    worst = (math.inf, None, None) if not centres else (0.0, None, None)
    if not centres:
        return worst
    y = y0
    while y <= y1 + 1e-9:
        x = x0
        while x <= x1 + 1e-9:
            if not any(mx0 <= x <= mx1 and my0 <= y <= my1 for mx0, my0, mx1, my1 in macros):
                distance, name = min((math.hypot(x - cx, y - cy), name) for name, (cx, cy) in centres.items())
                if distance > worst[0]:
                    worst = (distance, (x, y), name)
            x += GRID_STEP
        y += GRID_STEP
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", action="append", default=[], help="abstract of a hardened block placed in the layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        sizes, inputs = read_lef(PLATFORM / "lef" / "sg13g2_tech.lef")
        cell_sizes, cell_inputs = read_lef(PLATFORM / "lef" / "sg13g2_stdcell.lef")
        sizes |= cell_sizes
        inputs |= cell_inputs
        macro_sizes, _ = read_lef(SRAM_LEF)
        for path in arguments.lef:
            macro_sizes |= read_lef(Path(path))[0]
        layout = read_def(Path(arguments.def_file))
    except (OSError, InputError, ValueError, IndexError) as error:
        print(f"ERROR {error}")
        return 2
    units = layout["units"]
    components = layout["components"]

    # what drives each input pin of a spare cell
    driver = {}
    for net, pins in layout["nets"].items():
        ties = [name for name, _ in pins if TIE.match(name)]
        source = f"{ties[0]}:{components[ties[0]][0]}" if ties and ties[0] in components else f"net {net}"
        for name, pin in pins:
            driver[(name, pin)] = source

    groups = {}
    for name, (master, x, y, orient) in components.items():
        match = SPARE.match(name)
        if not match:
            continue
        if master not in sizes:
            print(f"ERROR {name}: master {master} is not in the cell library")
            return 2
        width, height = sizes[master]
        tied = sorted({driver.get((name, pin), "open") for pin in inputs.get(master, [])})
        groups.setdefault(match.group(1), []).append(
            (name, master, x / units, y / units, orient, x / units + width / 2, y / units + height / 2, tied))
    tie_cells = {}
    for name, (master, _, _, _) in components.items():
        match = TIE.match(name)
        if match:
            tie_cells.setdefault(match.group(1), []).append(master)
    if not groups:
        print(f"ERROR {arguments.def_file}: no spare cells")
        return 2

    instances = sum(1 for master, _, _, _ in components.values() if not PHYSICAL.match(master))
    spares = sum(len(cells) for cells in groups.values())
    centres = {group: (sum(cell[5] for cell in cells) / len(cells), sum(cell[6] for cell in cells) / len(cells))
               for group, cells in groups.items()}
    macros = []
    for master, x, y, _ in components.values():
        if master in macro_sizes:
            width, height = macro_sizes[master]
            macros.append((x / units, y / units, x / units + width, y / units + height))
    distance, point, nearest = farthest_point(layout["rows"], sizes, macros, centres, units)

    def order(group):
        return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", group)]

    lines = [
        f"level {arguments.level}",
        f"spare cells {spares} in {len(groups)} groups, {100 * spares / instances:.2f}% of {instances} instances without fill and decap",
        f"farthest point of the rows outside the macros ({point[0]:.0f}, {point[1]:.0f}) um, "
        f"{distance:.1f} um from group {nearest}",
        "",
        "groups",
        "group x_um y_um cells tie_cells",
    ]
    for group in sorted(groups, key=order):
        ties = tie_cells.get(group, [])
        tie_text = f"{len(ties)}x{ties[0]}" if ties and len(set(ties)) == 1 else ",".join(ties) or "none"
        lines.append(f"{group} {centres[group][0]:.2f} {centres[group][1]:.2f} {len(groups[group])} {tie_text}")
    lines += ["", "cells", "group instance master x_um y_um orient inputs_from"]
    for group in sorted(groups, key=order):
        for name, master, x, y, orient, _, _, tied in sorted(groups[group], key=lambda cell: order(cell[0])):
            lines.append(f"{group} {name} {master} {x:.2f} {y:.2f} {orient} {';'.join(tied) if tied else '-'}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(lines[1])
    print(lines[2])
    return 0


if __name__ == "__main__":
    sys.exit(main())
