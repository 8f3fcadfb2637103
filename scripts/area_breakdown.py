#!/usr/bin/env python3
"""Area breakdown of a synthesized partition by unit and by cell class.

Reads a flat netlist whose cells carry the path of the module that holds them (synthesis with the units
kept, written flat with paths), the standard cells' LEF for the areas, as the floorplan check counts them,
and their Liberty file for the pin directions. Every flop is counted at the area of its scan twin, since
the scan swap follows the floorplan. The classes of combinational cells come from where they sit in the
logic, traced through combinational cells only:

- in a multiply-add unit, the cells in the input cone of the product registers are the multiplier with its
  operand windows; of the cells behind those registers, the ones that the registered addend reaches are the
  adder with its saturation, and the rest are the product sum and the shifter with its amount;
- in the lane, the cells from which a multiply-add unit's input is reached are the operand selection;
- in the configuration table, the cells from which the lane is reached are the lane's selection, those from
  which the read data register is reached are the read-back selection (a cell on both counts as the lane's).

Writes a reStructuredText table to stdout, or fails with a message on any line or cell that it cannot place.
"""

import argparse
import re
import sys
from collections import defaultdict, deque
from pathlib import Path


class InputError(Exception):
    pass


def read_lef_sizes(path):
    sizes = {}
    macro = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro is not None:
            sizes[macro] = float(words[1]) * float(words[3])
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None
    if not sizes:
        raise InputError(f"{path}: no MACRO with a SIZE")
    return sizes


def read_liberty_pins(paths):
    """cell -> (set of output pins, is_sequential)"""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                character = text[index]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            outputs = set()
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                window = body[pin.end():pin.end() + 400]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", window)
                if direction and direction.group(1) == "output":
                    outputs.add(pin.group(1))
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                window = body[bus.end():bus.end() + 400]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", window)
                if direction and direction.group(1) == "output":
                    outputs.add(bus.group(1))
            sequential = bool(re.search(r"\b(ff|latch|clock_gating_integrated_cell|statetable)\b", body))
            cells[name] = (outputs, sequential)
    if not cells:
        raise InputError("no cell in the Liberty files")
    return cells


INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
CONNECTION = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*)\),?$")


def read_netlist(path):
    instances = {}
    lines = Path(path).read_text().splitlines()
    index = 0
    while index < len(lines):
        match = INSTANCE.match(lines[index])
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            master, name = match.group(1), match.group(2).lstrip("\\")
            pins = {}
            index += 1
            while not lines[index].strip().startswith(");"):
                connection = CONNECTION.match(lines[index])
                if not connection:
                    raise InputError(f"{path}:{index + 1}: unparsed pin line: {lines[index].strip()}")
                pins[connection.group(1)] = connection.group(2).strip()
                index += 1
            instances[name] = (master, pins)
        index += 1
    if not instances:
        raise InputError(f"{path}: no instance")
    return instances


def net_names(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        parts = [part.strip() for part in expression.strip("{}").split(",")]
        return [name for part in parts for name in net_names(part)]
    if re.fullmatch(r"\d+'[bhd][0-9a-fA-FxzXZ_]+", expression):
        return []
    return [expression.lstrip("\\").strip()]


UNITS = [
    (re.compile(r"^g_lane\[\d+\]\.u_lane\.g_unit\[(\d+)\]\.u_mac\."), "lane, multiply-add unit {0}"),
    (re.compile(r"^g_lane\[\d+\]\.u_lane\.u_recip\."), "lane, reciprocal"),
    (re.compile(r"^g_lane\[\d+\]\.u_lane\."), "lane, control, registers and write-back"),
    (re.compile(r"^u_layer_table\."), "configuration table"),
    (re.compile(r"^u_map\."), "map (bank access)"),
    (re.compile(r"^u_mbist\."), "memory BIST"),
    (re.compile(r"^u_egress\."), "egress"),
    (re.compile(r"^u_ingress\."), "ingress"),
    (re.compile(r"^u_reset_sync\."), "reset synchroniser"),
]


def unit_of(name):
    for pattern, label in UNITS:
        match = pattern.match(name)
        if match:
            return label.format(*match.groups())
    return "partition glue (configuration access, pins)"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--title", default="Partition area by unit and class")
    arguments = parser.parse_args()

    sizes = read_lef_sizes(arguments.lef)
    library = read_liberty_pins(arguments.liberty)
    instances = read_netlist(arguments.netlist)

    driver = {}
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        if master not in library:
            raise InputError(f"{name}: master {master} is in no Liberty file")
        outputs, _ = library[master]
        for pin, expression in pins.items():
            for net in net_names(expression):
                if pin in outputs:
                    driver[net] = name
                else:
                    loads[net].append((name, pin))

    def sequential(name):
        return library[instances[name][0]][1] or instances[name][0].startswith("RM_")

    def fanin(name):
        master, pins = instances[name]
        outputs = library[master][0]
        for pin, expression in pins.items():
            if pin not in outputs:
                for net in net_names(expression):
                    if net in driver:
                        yield driver[net]

    def fanout(name):
        master, pins = instances[name]
        outputs = library[master][0]
        for pin, expression in pins.items():
            if pin in outputs:
                for net in net_names(expression):
                    for load, _ in loads[net]:
                        yield load

    def backward(seeds, keep):
        """combinational cells from which a seed's inputs are reached, among those that keep accepts"""
        found = set()
        queue = deque()
        for seed in seeds:
            for source in fanin(seed):
                queue.append(source)
        while queue:
            cell = queue.popleft()
            if cell in found or sequential(cell) or not keep(cell):
                continue
            found.add(cell)
            queue.extend(fanin(cell))
        return found

    def forward(seeds, keep):
        found = set()
        queue = deque()
        for seed in seeds:
            queue.extend(fanout(seed))
        while queue:
            cell = queue.popleft()
            if cell in found or sequential(cell) or not keep(cell):
                continue
            found.add(cell)
            queue.extend(fanout(cell))
        return found

    classes = {}
    for name, (master, _) in instances.items():
        if master.startswith("RM_"):
            classes[name] = "SRAM"
        elif master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp"):
            classes[name] = "clock gates"
        elif library[master][1]:
            classes[name] = "flops (at scan twin)"
        elif master.startswith("sg13g2_tie"):
            classes[name] = "ties"

    # multiply-add units
    mac_prefixes = sorted({re.match(r"^(.*\.u_mac\.)", name).group(1) for name in instances if ".u_mac." in name})
    for prefix in mac_prefixes:
        inside = lambda cell, prefix=prefix: cell.startswith(prefix)
        products = [name for name in instances if name.startswith(prefix) and sequential(name)
                    and re.search(r"\.(low|high)_product\[", name)]
        addends = [name for name in instances if name.startswith(prefix) and sequential(name)
                   and ".addend_q[" in name]
        if not products or not addends:
            raise InputError(f"{prefix}: no product or addend registers found")
        stage_one = backward(products, inside)
        adder = forward(addends, inside)
        for name in instances:
            if name.startswith(prefix) and name not in classes:
                if name in stage_one:
                    classes[name] = "multipliers (with operand windows)"
                elif name in adder:
                    classes[name] = "adders and saturation"
                else:
                    classes[name] = "product sum and shifters"

    # the lane's operand selection
    lane_prefixes = sorted({re.match(r"^(g_lane\[\d+\]\.u_lane\.)", name).group(1)
                            for name in instances if re.match(r"^g_lane\[\d+\]\.u_lane\.", name)})
    for prefix in lane_prefixes:
        mac_cells = [name for name in instances if name.startswith(prefix) and ".u_mac." in name]
        lane_only = lambda cell, prefix=prefix: cell.startswith(prefix) and ".u_mac." not in cell and ".u_recip." not in cell
        selection = backward(mac_cells, lane_only)
        for name in selection:
            classes.setdefault(name, "operand selection")

    # the configuration table's selections
    table = lambda cell: cell.startswith("u_layer_table.")
    lane_cells = [name for name in instances if name.startswith("g_lane[")]
    read_flops = [name for name in instances if name.startswith("u_layer_table.cfg_rdata[") and sequential(name)]
    if not read_flops:
        raise InputError("u_layer_table: no read data register found")
    for name in backward(lane_cells, table):
        classes.setdefault(name, "table selection for the lane")
    for name in backward(read_flops, table):
        classes.setdefault(name, "table read-back selection")

    for name in instances:
        classes.setdefault(name, "other logic")

    def area(name):
        master = instances[name][0]
        if classes[name] == "SRAM":
            return 0.0
        if classes[name] == "flops (at scan twin)":
            twin = "sg13g2_s" + master[len("sg13g2_"):]
            if twin not in sizes:
                raise InputError(f"{name}: no scan twin {twin} in the LEF")
            return sizes[twin]
        if master not in sizes:
            raise InputError(f"{name}: master {master} is in no LEF")
        return sizes[master]

    by_unit = defaultdict(lambda: defaultdict(float))
    flops = defaultdict(int)
    cells = defaultdict(int)
    for name in instances:
        unit = unit_of(name)
        by_unit[unit][classes[name]] += area(name)
        cells[unit] += 1
        if classes[name] == "flops (at scan twin)":
            flops[unit] += 1

    class_order = ["flops (at scan twin)", "clock gates", "multipliers (with operand windows)",
                   "product sum and shifters", "adders and saturation", "operand selection",
                   "table selection for the lane", "table read-back selection", "other logic", "ties"]
    seen = {cls for unit in by_unit.values() for cls in unit}
    unknown = seen - set(class_order) - {"SRAM"}
    if unknown:
        raise InputError(f"unclassified: {sorted(unknown)}")
    columns = [cls for cls in class_order if cls in seen]

    def short(cls):
        return cls.replace(" (at scan twin)", "").replace(" (with operand windows)", "")

    units = sorted(by_unit, key=lambda unit: -sum(v for k, v in by_unit[unit].items() if k != "SRAM"))
    print(arguments.title)
    print("-" * len(arguments.title))
    print()
    print(".. list-table:: um2; flops at their scan twin's area, SRAMs left out")
    print("   :header-rows: 1")
    print()
    header = ["Unit", "Cells", "Flops"] + [short(cls) for cls in columns] + ["Total"]
    print("   * - " + "\n     - ".join(header))
    totals = defaultdict(float)
    total_cells = 0
    total_flops = 0
    for unit in units:
        row = by_unit[unit]
        logic_cells = cells[unit] - sum(1 for name in instances if unit_of(name) == unit and classes[name] == "SRAM")
        values = [row.get(cls, 0.0) for cls in columns]
        for cls, value in zip(columns, values):
            totals[cls] += value
        total_cells += logic_cells
        total_flops += flops[unit]
        print("   * - " + "\n     - ".join([unit, f"{logic_cells:,}", f"{flops[unit]:,}"]
                                         + [f"{value:,.0f}" for value in values] + [f"{sum(values):,.0f}"]))
    print("   * - " + "\n     - ".join(["total", f"{total_cells:,}", f"{total_flops:,}"]
                                     + [f"{totals[cls]:,.0f}" for cls in columns]
                                     + [f"{sum(totals.values()):,.0f}"]))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"area_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
