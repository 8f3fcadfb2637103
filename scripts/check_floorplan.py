#!/usr/bin/env python3
"""Hold a placed level to its floorplan and scan targets; exit 1 on a miss, 2 on an input that cannot be read."""
import argparse
import fnmatch
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SRAM_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# targets of the specification
PARTITION_UTILISATION = 62.0
UTILISATION_TOLERANCE = 1.0
MAX_CHANNEL = 50.0
ASPECT = 5.0
MAX_DIE_AREA_MM2 = 7.0
CHAIN_BALANCE = 0.10


class InputError(Exception):
    pass


def read_settings(path):
    settings = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.fullmatch(r"set\s+(\w+)\s+(\{[^{}]*\}|\S+)", text)
        if not match:
            raise InputError(f"{path}:{number}: cannot read '{text}'")
        value = match.group(2)
        settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return settings


def read_lef(path, masters):
    macro = None
    pin = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("MACRO", "SITE") and len(words) == 2:
            macro = {"class": "", "size": None, "pins": []}
            masters[words[1] if words[0] == "MACRO" else f"SITE {words[1]}"] = macro
        elif macro is None:
            continue
        elif words[0] == "CLASS" and not macro["class"]:
            macro["class"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "direction": "INPUT", "rects": []}
            macro["pins"].append(pin)
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "RECT" and pin is not None:
            pin["rects"].append(tuple(float(value) for value in words[1:5]))
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
            pin = None
        elif words[0] == "OBS":
            pin = None
        elif words[0] == "END" and len(words) > 1 and (words[1] in masters or f"SITE {words[1]}" in masters):
            macro = None


def tokens(path):
    for line in path.read_text().splitlines():
        if line.lstrip().startswith("#"):
            continue
        yield from line.replace("(", " ( ").replace(")", " ) ").split()


def statements(path):
    """DEF statements as word lists, with the section each belongs to."""
    section = None
    words = []
    for token in tokens(path):
        if token == ";":
            if words:
                yield section, words
            words = []
            continue
        if not words and token == "END" and section is None:
            words.append(token)
            continue
        if words == ["END"] and section is not None and token == section:
            section = None
            words = []
            continue
        if not words and section is None and token in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS"):
            section = token
            words = []
            continue
        words.append(token)
    if words and words != ["END", "DESIGN"] and words != ["END"]:
        raise InputError(f"{path}: the file ends inside a statement")


def read_def(path):
    layout = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": {}, "units": None, "die": None}
    for section, words in statements(path):
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                points = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                layout["die"] = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif words[0] == "ROW":
                # ROW name site x y orient DO nx BY ny STEP sx sy
                layout["rows"].append((words[2], float(words[3]), float(words[4]), int(words[7]), int(words[9]),
                                       float(words[11]), float(words[12])))
        elif section == "COMPONENTS" and words[0] == "-":
            component = {"master": words[2], "status": None, "location": None, "orient": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    component["status"] = word
                    component["location"] = (float(words[index + 2]), float(words[index + 3]))
                    component["orient"] = words[index + 5]
            layout["components"][words[1].replace("\\", "")] = component
        elif section == "PINS" and words[0] == "-":
            pin = {"net": None, "use": "SIGNAL", "layer": None, "rect": None, "location": None, "orient": None}
            for index, word in enumerate(words):
                if word == "NET":
                    pin["net"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER" and pin["layer"] is None:
                    pin["layer"] = words[index + 1]
                    pin["rect"] = tuple(float(words[index + offset]) for offset in (3, 4, 7, 8))
                elif word in ("PLACED", "FIXED", "FIRM") and pin["location"] is None:
                    pin["location"] = (float(words[index + 2]), float(words[index + 3]))
                    pin["orient"] = words[index + 5]
            layout["pins"].setdefault(words[1].replace("\\", ""), []).append(pin)
        elif section == "NETS" and words[0] == "-":
            connections = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
                index += 4
            layout["nets"][words[1].replace("\\", "")] = connections
        elif section == "SPECIALNETS" and words[0] == "-":
            used = layout["special_layers"].setdefault(words[1], set())
            for index, word in enumerate(words[:-1]):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and words[index + 1] in LAYERS:
                    used.add(words[index + 1])
    for key in ("units", "die"):
        if layout[key] is None:
            raise InputError(f"{path}: no {key} found")
    return layout


def box_of(component, masters, units):
    width, height = masters[component["master"]]["size"]
    x, y = (value / units for value in component["location"])
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


class Report:
    def __init__(self, pending):
        self.misses = 0
        self.pending = pending

    def line(self, verdict, name, figure):
        print(f"{verdict} {name}: {figure}")
        if verdict == "MISS":
            self.misses += 1

    def check(self, passed, name, figure, key=None):
        # a miss that the pending list names stays open and is printed, but fails nothing
        if not passed and key in self.pending:
            self.line("OPEN", name, f"{figure}; listed as {key}")
        else:
            self.line("PASS" if passed else "MISS", name, figure)


def read_pending(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#") and ":" not in words[0]:
                keys.add(words[0])
    return keys


def edge_of(pin, die, units):
    x0, y0, x1, y1 = (value / units for value in pin["rect"])
    px, py = (value / units for value in pin["location"])
    left, bottom, right, top = (value / units for value in die)
    box = (px + x0, py + y0, px + x1, py + y1)
    if abs(box[1] - bottom) < 1e-3:
        return "south", (box[0] + box[2]) / 2
    if abs(box[3] - top) < 1e-3:
        return "north", (box[0] + box[2]) / 2
    if abs(box[0] - left) < 1e-3:
        return "west", (box[1] + box[3]) / 2
    if abs(box[2] - right) < 1e-3:
        return "east", (box[1] + box[3]) / 2
    return "inside", None


def facing(master, orient):
    """Side that a macro's pins face, where they all lie along one edge of its LEF view."""
    width, height = master["size"]
    rects = [rect for pin in master["pins"] if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    if rects and all(rect[1] < 1.0 for rect in rects):
        side = "south"
    elif rects and all(rect[3] > height - 1.0 for rect in rects):
        side = "north"
    else:
        return None
    flipped = orient in ("FS", "S")
    if flipped:
        side = "north" if side == "south" else "south"
    return side


def layer_rank(name):
    if name not in LAYERS:
        raise InputError(f"unknown layer {name}")
    return LAYERS.index(name)


# cells that a chain passes through: buffers from placement and lockup latches
PASS_THROUGH = {"sg13g2_buf_1": "A", "sg13g2_buf_2": "A", "sg13g2_buf_4": "A", "sg13g2_buf_8": "A",
                "sg13g2_buf_16": "A", "sg13g2_dlygate4sd1_1": "A", "sg13g2_dlygate4sd2_1": "A",
                "sg13g2_dlygate4sd3_1": "A", "sg13g2_dllrq_1": "D", "sg13g2_inv_1": "A", "sg13g2_inv_2": "A",
                "sg13g2_inv_4": "A", "sg13g2_inv_8": "A", "sg13g2_inv_16": "A"}


def trace_chains(layout, masters):
    """Scan chains as flop counts, or None while no SCD is fed from a scan input or another flop."""
    components = layout["components"]
    flops = {name for name, component in components.items() if component["master"].startswith("sg13g2_sdf")}
    outputs = {master_name: {pin["name"] for pin in master["pins"] if pin["direction"] == "OUTPUT"}
               for master_name, master in masters.items()}
    driver = {}
    inputs = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                driver.setdefault(net, ("PIN", pin))
            elif instance not in components:
                raise InputError(f"net {net} names {instance}, which is no component")
            elif pin in outputs.get(components[instance]["master"], ()):
                driver[net] = (instance, pin)
            else:
                inputs[(instance, pin)] = net

    def source(instance, pin):
        for _ in range(1000):
            net = inputs.get((instance, pin))
            if net is None or net not in driver:
                return None
            instance, pin = driver[net]
            if instance == "PIN":
                return "PIN:" + pin
            if instance in flops:
                return instance
            through = PASS_THROUGH.get(components[instance]["master"])
            if through is None:
                return None
            pin = through
        return None

    previous = {flop: source(flop, "SCD") for flop in flops}
    # before stitching each SCD reads its own Q, which repairs may have buffered or inverted
    if all(previous[flop] in (flop, None) for flop in flops):
        return None, flops
    following = {}
    for flop, before in previous.items():
        following.setdefault(before, []).append(flop)
    chains = []
    for start in sorted(key for key in following if key and key.startswith("PIN:")):
        length = 0
        current = start
        seen = set()
        while len(following.get(current, [])) == 1 and following[current][0] not in seen:
            current = following[current][0]
            seen.add(current)
            length += 1
        chains.append(length)
    return chains, flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["kf_partition", "brolga_kf"])
    parser.add_argument("--def", dest="def_path", help="placed DEF; default build/LEVEL/placed.def")
    parser.add_argument("--start-def", help="DEF before any repair, for the starting utilisation; "
                        "default build/LEVEL/pnr/4_global_place.def when --def is not given, else --def")
    parser.add_argument("--block-lef", action="append", default=[], help="abstract of a hardened block")
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"),
                        help="list of open items whose misses fail nothing")
    arguments = parser.parse_args()
    level = arguments.level
    def_path = Path(arguments.def_path) if arguments.def_path else ROOT / "build" / level / "placed.def"
    if arguments.start_def:
        start_path = Path(arguments.start_def)
    elif arguments.def_path:
        start_path = def_path
    else:
        start_path = ROOT / "build" / level / "pnr" / "4_global_place.def"
    block_lefs = [Path(path) for path in arguments.block_lef]
    if level == "brolga_kf" and not block_lefs:
        block_lefs = [ROOT / "build/kf_partition/views/kf_partition.lef"]

    settings = read_settings(ROOT / "flow" / level / "settings.tcl")
    limits = tomllib.loads((ROOT / "signoff" / f"{level}.limits.toml").read_text())
    masters = {}
    for lef in [PLATFORM / "lef/sg13g2_stdcell.lef", SRAM_LEF / "RM_IHPSG13_1P_256x32_c2_bm_bist.lef", *block_lefs]:
        if not lef.exists():
            raise InputError(f"{lef} is missing")
        read_lef(lef, masters)
    if not def_path.exists():
        raise InputError(f"{def_path} is missing")
    layout = read_def(def_path)
    units = layout["units"]
    for name, component in layout["components"].items():
        if component["master"] not in masters:
            raise InputError(f"{name}: master {component['master']} is in no LEF")
        if component["location"] is None:
            raise InputError(f"{name} is not placed")
    report = Report(read_pending(Path(arguments.pending)))
    die = tuple(value / units for value in layout["die"])
    die_width, die_height = die[2] - die[0], die[3] - die[1]

    cells = {name: component for name, component in layout["components"].items()
             if masters[component["master"]]["class"] == "CORE"}
    blocks = {name: component for name, component in layout["components"].items()
              if masters[component["master"]]["class"] == "BLOCK"}

    # starting utilisation over the rows, which leave out macros and their halos, before repair grows the cells
    if start_path != def_path:
        if not start_path.exists():
            raise InputError(f"{start_path} is missing")
        start = read_def(start_path)
        for name, component in start["components"].items():
            if component["master"] not in masters:
                raise InputError(f"{name}: master {component['master']} is in no LEF")
        start_cells = [component for component in start["components"].values()
                       if masters[component["master"]]["class"] == "CORE"]
    else:
        start = layout
        start_cells = list(cells.values())
    row_area = 0.0
    for site, _, _, count_x, count_y, step_x, _ in start["rows"]:
        site_width, site_height = masters[f"SITE {site}"]["size"]
        row_area += count_x * count_y * site_width * site_height
    cell_area = sum(masters[component["master"]]["size"][0] * masters[component["master"]]["size"][1]
                    for component in start_cells)
    if row_area <= 0:
        raise InputError(f"{start_path}: no rows")
    utilisation = 100 * cell_area / row_area
    figure = f"{utilisation:.1f}% ({cell_area:.0f} um2 of cells over {row_area:.0f} um2 of rows)"
    if level == "kf_partition":
        report.check(abs(utilisation - PARTITION_UTILISATION) <= UTILISATION_TOLERANCE,
                     f"starting utilisation within {UTILISATION_TOLERANCE:g} point of {PARTITION_UTILISATION:g}%",
                     figure, key=f"floorplan_utilisation_{level}")
    else:
        report.line("SKIP", "utilisation", f"{figure}; no starting target at this level")

    # keep-outs around the SRAMs, and no cell over any block
    halo = [float(value) for value in settings["macro_halo"]]
    intruders = []
    for name, block in blocks.items():
        box = box_of(block, masters, units)
        keepout = box
        if block["master"].startswith("RM_IHPSG13"):
            keepout = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])
        for cell_name, cell in cells.items():
            if overlap(keepout, box_of(cell, masters, units)):
                intruders.append(f"{cell_name} in the keep-out of {name}")
    report.check(not intruders, f"macro keep-outs (SRAM halo {' '.join(settings['macro_halo'])} um)",
                 f"{len(intruders)} cells inside" + (f", first {intruders[0]}" if intruders else ""))

    # pins on their planned edges
    plans = {edge: settings.get(f"{edge}_pins", []) for edge in ("south", "north", "west", "east")}
    misplaced = []
    unplanned = []
    count = 0
    clock_x = None
    for name, shapes in layout["pins"].items():
        pin = shapes[0]
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        planned = [edge for edge, patterns in plans.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if pin["location"] is None or pin["rect"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        edge, position = edge_of(pin, layout["die"], units)
        if not planned:
            unplanned.append(name)
        elif edge != planned[0]:
            misplaced.append(f"{name} on the {edge} edge, planned {planned[0]}")
        if name == "clk_core":
            clock_x = position
    report.check(not misplaced and not unplanned and count > 0, "pins on their planned edges",
                 f"{count - len(misplaced) - len(unplanned)} of {count}"
                 + (f", first {misplaced[0]}" if misplaced else "")
                 + (f", no edge planned for {unplanned[0]}" if unplanned else ""))
    middle = (die[0] + die[2]) / 2
    report.check(clock_x is not None and abs(clock_x - middle) <= 0.01 * die_width,
                 "clk_core at the middle of the south edge",
                 "no clk_core pin" if clock_x is None else f"{clock_x - middle:+.2f} um from the middle")
    span = float(settings["north_pin_span"])
    north = [edge_of(shapes[0], layout["die"], units) for name, shapes in layout["pins"].items()
             if any(fnmatch.fnmatchcase(name, p) for p in plans["north"])]
    outside = [position for edge, position in north if edge != "north" or abs(position - middle) > span / 2]
    report.check(north and not outside, f"north pins within {span:g} um at the middle",
                 f"{len(north) - len(outside)} of {len(north)}")

    # macro orientation: SRAM pins face the logic, blocks stand upright
    wrong = []
    for name, block in blocks.items():
        master = masters[block["master"]]
        side = facing(master, block["orient"])
        box = box_of(block, masters, units)
        if side is None:
            if block["orient"] != "N":
                wrong.append(f"{name} is {block['orient']}, not R0")
            continue
        wanted = "north" if (box[1] + box[3]) / 2 < (die[1] + die[3]) / 2 else "south"
        if side != wanted:
            wrong.append(f"{name} faces {side}, not {wanted}")
    report.check(blocks and not wrong, "macro orientation", f"{len(blocks) - len(wrong)} of {len(blocks)} right"
                 + (f", first {wrong[0]}" if wrong else ""))

    # routing layers against the locked limits
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    signal_top = settings["signal_layers"][-1]
    signal_pins = [pin["layer"] for shapes in layout["pins"].values() for pin in shapes
                   if pin["use"] not in ("POWER", "GROUND") and pin["layer"]]
    highest_pin = max(signal_pins, key=layer_rank) if signal_pins else "none"
    supply_layers = set().union(*layout["special_layers"].values()) if layout["special_layers"] else set()
    highest_supply = max(supply_layers, key=layer_rank) if supply_layers else "none"
    supply_pins = {pin["layer"] for shapes in layout["pins"].values() for pin in shapes
                   if pin["use"] in ("POWER", "GROUND")}
    report.check(layer_rank(signal_top) <= layer_rank(top_layer) and settings["top_signal_layer"] == top_layer
                 and (not signal_pins or layer_rank(highest_pin) <= layer_rank(top_layer)),
                 f"signal layers up to {top_layer}",
                 f"settings route {'-'.join(settings['signal_layers'])}, highest signal pin on {highest_pin}")
    report.check(settings["top_supply_layer"] == supply_layer and highest_supply == supply_layer
                 and supply_pins == {supply_layer if level == "kf_partition" else highest_supply},
                 f"supply up to {supply_layer}",
                 f"grid up to {highest_supply}, supply pins on {' '.join(sorted(supply_pins)) or 'none'}")

    # outline and channels of the top
    if level == "brolga_kf":
        partitions = sorted(box_of(block, masters, units) for block in blocks.values()
                            if not block["master"].startswith("RM_IHPSG13"))
        channels = [second[0] - first[2] for first, second in zip(partitions, partitions[1:])]
        report.check(len(partitions) > 1 and max(channels) <= MAX_CHANNEL,
                     f"channels at most {MAX_CHANNEL:g} um",
                     " ".join(f"{width:.2f}" for width in channels) + " um" if channels else "no channels")
        aspect = die_width / die_height
        area = die_width * die_height / 1e6
        report.check(abs(aspect - ASPECT) <= 0.005 and area <= MAX_DIE_AREA_MM2,
                     f"outline {ASPECT:g}:1 within {MAX_DIE_AREA_MM2:g} mm2",
                     f"{die_width:.2f} x {die_height:.2f} um, {aspect:.3f}:1, {area:.3f} mm2")
    else:
        report.line("SKIP", "channels and outline", "set by the top level")

    # scan
    plain = [name for name, cell in cells.items() if re.match(r"sg13g2_df", cell["master"])]
    chains, flops = trace_chains(layout, masters)
    report.check(not plain and flops, "every flop a scan flop",
                 f"{len(flops)} scan flops, {len(plain)} plain" + (f", first {plain[0]}" if plain else ""))
    if chains is None:
        report.line("SKIP", "scan chain balance", "chains are not stitched yet")
    else:
        mean = sum(chains) / len(chains) if chains else 0
        worst = max((abs(length - mean) / mean for length in chains), default=1.0) if mean else 1.0
        stitched = sum(chains)
        report.check(chains and worst <= CHAIN_BALANCE and stitched == len(flops),
                     f"scan chains within {100 * CHAIN_BALANCE:g}% of their mean",
                     f"{len(chains)} chains of {' '.join(str(length) for length in chains)} flops, "
                     f"worst {100 * worst:.1f}% from the mean, {stitched} of {len(flops)} flops on a chain")

    print(f"{report.misses} missed")
    return 1 if report.misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"ERROR {type(error).__name__}: {error}")
        sys.exit(2)
