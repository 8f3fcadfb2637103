#!/usr/bin/env python3
"""Hold a finished layout and its spare-cell map to the spare-cell and decap targets; exit 1 on a miss, 2 on an input that cannot be read."""
import argparse
import math
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SRAM_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef" / "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"

# targets of the specification
SPARE_SHARE = 0.01
SPARE_REACH = 200.0
DECAP_SHARE = 0.60

DECAP = re.compile(r"^sg13g2_decap_")
FILL = re.compile(r"^sg13g2_fill_")
SPARE = re.compile(r"^spare_(.+)_(\d+)$")
PLACE_TOLERANCE = 0.005


class InputError(Exception):
    pass


def read_sizes(path):
    sizes = {}
    macro = None
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] in ("MACRO", "SITE"):
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            sizes[macro] = (float(words[1]), float(words[3]))
            macro = None
    return sizes


def read_def(path):
    layout = {"units": None, "die": None, "rows": [], "components": []}
    in_components = False
    statement = ""
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if in_components:
                if text.startswith("END COMPONENTS"):
                    in_components = False
                    continue
                statement += " " + text
                if not text.endswith(";"):
                    continue
                words = statement.replace("(", " ").replace(")", " ").split()
                statement = ""
                if words[0] != "-":
                    continue
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "FIRM"):
                        layout["components"].append((words[1].replace("\\", ""), words[2],
                                                     float(words[index + 1]), float(words[index + 2])))
                        break
            elif text.startswith("UNITS DISTANCE MICRONS"):
                layout["units"] = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                points = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", text)]
                layout["die"] = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif text.startswith("ROW "):
                # ROW name site x y orient DO nx BY ny STEP sx sy
                words = text.split()
                layout["rows"].append((words[2], float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif text.startswith("COMPONENTS "):
                in_components = True
    for key in ("units", "die"):
        if layout[key] is None:
            raise InputError(f"{path}: no {key} found")
    if not layout["rows"] or not layout["components"]:
        raise InputError(f"{path}: no rows or no placed components")
    return layout


def read_map(path):
    """The cells table of a spare-cell map: instance, group, master, lower-left corner in um and whether it is taken."""
    cells = {}
    in_cells = False
    for text in path.read_text().splitlines():
        words = text.split()
        if words == ["cells"]:
            in_cells = True
        elif in_cells and words and words[0] != "group":
            if len(words) < 5:
                raise InputError(f"{path}: short line in the cells table: {text}")
            # a cell with an input on a functional net has been taken by a change and is no longer spare
            taken = len(words) > 6 and any(not source.startswith("spare_") for source in words[6].split(";"))
            cells[words[1]] = (words[0], words[2], float(words[3]), float(words[4]), taken)
    if not in_cells:
        raise InputError(f"{path}: no cells table")
    return cells


def line(verdict, name, figure):
    print(f"{verdict} {name}: {figure}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default=str(ROOT / "build" / "kf_partition" / "final.def"))
    parser.add_argument("--level", default="kf_partition")
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"))
    parser.add_argument("--map", required=True, help="spare-cell map of the same layout")
    parser.add_argument("--lef", action="append", default=[], help="abstract of a hardened block placed in the layout")
    arguments = parser.parse_args()

    try:
        sizes = read_sizes(PLATFORM / "lef" / "sg13g2_tech.lef") | read_sizes(PLATFORM / "lef" / "sg13g2_stdcell.lef")
        macro_sizes = read_sizes(SRAM_LEF)
        for path in arguments.lef:
            macro_sizes |= read_sizes(Path(path))
        layout = read_def(Path(arguments.def_file))
        spare_map = read_map(Path(arguments.map))
    except (OSError, InputError, ValueError, IndexError) as error:
        print(f"ERROR {error}")
        return 2
    units = layout["units"]
    pending = set()
    if Path(arguments.pending).exists():
        pending = {words[0] for words in map(str.split, Path(arguments.pending).read_text().splitlines())
                   if words and ":" not in words[0]}
    misses = 0

    def check(passed, name, figure):
        nonlocal misses
        key = f"{name}_{arguments.level}"
        if passed:
            line("PASS", name, figure)
        elif key in pending:
            line("OPEN", name, f"{figure}; listed as {key}")
        else:
            line("MISS", name, figure)
            misses += 1

    # spare cells: the map against the layout, their share of the instances, and the reach of the groups
    instances = [component for component in layout["components"]
                 if not DECAP.match(component[1]) and not FILL.match(component[1])]
    placed = {name: (master, x / units, y / units) for name, master, x, y in layout["components"]}
    groups = {}
    wrong = []
    taken = 0
    for name, (group, master, x, y, used) in spare_map.items():
        found = placed.get(name)
        if found is None or found[0] != master or master not in sizes \
                or abs(found[1] - x) > PLACE_TOLERANCE or abs(found[2] - y) > PLACE_TOLERANCE:
            wrong.append(name)
            continue
        if used:
            taken += 1
            continue
        width, height = sizes[master]
        groups.setdefault(group, []).append((x + width / 2, y + height / 2))
    unlisted = [name for name, master, _, _ in instances if SPARE.match(name) and name not in spare_map]
    example = (wrong + unlisted)[:1]
    check(not wrong and not unlisted, "spare_map",
          f"{len(spare_map)} cells in the map, {len(wrong)} of them not in the layout as listed, "
          f"{len(unlisted)} spare cells of the layout not listed" + (f", such as {example[0]}" if example else ""))

    spares = sum(len(cells) for cells in groups.values())
    share = spares / len(instances)
    check(share >= SPARE_SHARE, "spare_share",
          f"{spares} mapped spare cells in {len(groups)} groups and {taken} taken, {100 * share:.2f}% of {len(instances)} instances, "
          f"against {100 * SPARE_SHARE:.0f}%")

    centres = [(sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells)) for cells in groups.values()]

    # every point of the rows' extent that no macro covers, since no cell can stand under one
    rows = layout["rows"]
    x0 = min(x for _, x, _, _, _ in rows) / units
    y0 = min(y for _, _, y, _, _ in rows) / units
    x1 = max((x + count * step) / units for _, x, _, count, step in rows)
    y1 = max(y / units + sizes[site][1] for site, _, y, _, _ in rows)
    macros = []
    for name, master, x, y in layout["components"]:
        if master in macro_sizes:
            width, height = macro_sizes[master]
            macros.append((x / units, y / units, x / units + width, y / units + height))
    worst = (math.inf, None) if not centres else (0.0, None)
    step = 5.0
    if centres:
        y = y0
        while y <= y1 + 1e-9:
            x = x0
            while x <= x1 + 1e-9:
                if any(mx0 <= x <= mx1 and my0 <= y <= my1 for mx0, my0, mx1, my1 in macros):
                    x += step
                    continue
                nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
                if nearest > worst[0]:
                    worst = (nearest, (x, y))
                x += step
            y += step
    where = f" at ({worst[1][0]:.0f}, {worst[1][1]:.0f}) um" if worst[1] else ""
    check(worst[0] <= SPARE_REACH, "spare_distance",
          f"farthest point of the rows outside the macros {worst[0]:.1f} um from a spare group{where}, against {SPARE_REACH:.0f} um")

    # decap: its share of the row sites that no logic cell takes
    row_area = sum(count * step / units * sizes[site][1] for site, _, _, count, step in layout["rows"])
    logic_area = 0.0
    decap_area = 0.0
    for name, master, x, y in layout["components"]:
        if master not in sizes:
            continue
        width, height = sizes[master]
        if DECAP.match(master):
            decap_area += width * height
        elif not FILL.match(master):
            logic_area += width * height
    free_area = row_area - logic_area
    decap_share = decap_area / free_area if free_area > 0 else 0.0
    check(decap_share >= DECAP_SHARE, "decap_share",
          f"decap in {100 * decap_share:.1f}% of the free row sites ({decap_area:.0f} of {free_area:.0f} um2), against {100 * DECAP_SHARE:.0f}%")

    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
