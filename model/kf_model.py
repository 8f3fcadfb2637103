#!/usr/bin/env python3
"""Bit-exact reference model of the Brolga-KF fit lane (see Lane arithmetic)."""

import sys

WIDTH = 24
VALUE_MAX = (1 << (WIDTH - 1)) - 1
VALUE_MIN = -(1 << (WIDTH - 1))

LAYERS = 8
WIDTH_CLASSES = 30
WIDTH_MISMATCH = 31
STEP_CYCLES = 20
UNITS = 6
MAP_READ_CYCLE = 5
MAP_DATA_CYCLE = 8

HYP_ELECTRON, HYP_MUON, HYP_PION, HYP_RESERVED = 0, 1, 2, 3

FLAG_MISMATCH = 0
FLAG_SATURATED = 1
FLAG_CLAMPED = 2
FLAG_HYPOTHESIS = 3

GRID_Y = 16
GRID_Z = 8
FRACTION_BITS = 12
UPDATE_SHIFT = 14

# multiplier operands are 16 bits, taken from a 24-bit value at one of these offsets
OPERAND_W = 16
OPERAND_STEP = 4
OPERAND_STEPS = 3

# stored widths of the configuration table fields
CONSTANT_W = 16
OFFSET_W = 24
VARIANCE_W = 16
HYPOTHESIS_W = 16

COVARIANCE = ["C00", "C01", "C02", "C03", "C04", "C11", "C12", "C13", "C14",
              "C22", "C23", "C24", "C33", "C34", "C44"]
STATE = ["Y", "TY", "Z", "TZ", "Q"]
LAYER_CONSTANTS = ["DX", "A", "B", "IY", "OY", "IAY", "IZ", "OZ"]
LAYER_WIDTHS = [CONSTANT_W, CONSTANT_W, CONSTANT_W, CONSTANT_W, OFFSET_W, CONSTANT_W, CONSTANT_W, OFFSET_W]


class ScheduleError(Exception):
    pass


def saturate(value, bits=WIDTH):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def operand(value):
    """Operand as the multiplier sees it: the 16-bit window at the lowest offset that holds it."""
    for step in range(OPERAND_STEPS):
        offset = OPERAND_STEP * step
        window = value >> offset
        if -(1 << (OPERAND_W - 1)) <= window < (1 << (OPERAND_W - 1)) or step == OPERAND_STEPS - 1:
            return window << offset
    return value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# step schedule: cycle, unit, value, operand a, operand b, addend, shift, register
# P0..P4 stand for the propagated covariance column of the measured coordinate,
# SV for the shift that the reciprocal's normalise stage derives from S
SCHEDULE = [
    (0, 0, "AY", "DX", "TY", "Y", 15, "H00"),
    (0, 1, "BY", "IAY", "Q", "OY", 20, "H10"),
    (0, 2, "Z'", "DX", "TZ", "Z", 15, "Z"),
    (0, 3, "u", "DX", "C11", "2C01", 15, "H30"),
    (0, 4, "v1", "A", "C44", "2C04", 17, "H40"),
    (0, 5, "g", "DX", "C33", "2C23", 15, "H50"),
    (1, 0, "e1", "A", "C14", "C01", 17, "H00"),
    (1, 1, "e3", "A", "C24", "C02", 17, "H10"),
    (1, 2, "e4", "A", "C34", "C03", 17, "H20"),
    (1, 3, "D12", "B", "C24", "C12", 16, "H30"),
    (1, 4, "e2", "A", "C44", "C04", 17, "H40"),
    (1, 5, "C'13", "B", "C34", "C13", 16, "H50"),
    (2, 0, "v", "DX", "C14", "v1", 14, "H00"),
    (2, 1, "Y'", "A", "Q", "AY", 17, "Y"),
    (2, 2, "CY", "IY", "AY", "BY", 20, "H20"),
    (2, 3, "t", "DX", "u", "C00", 15, "H30"),
    (2, 4, "CZ", "IZ", "Z'", "OZ", 20, "H40"),
    (2, 5, "C'22", "DX", "g", "C22", 15, "C22"),
    (3, 0, "C'04", "DX", "C14", "e2", 15, "C04"),
    (3, 1, "D02", "DX", "C12", "e3", 15, "H10"),
    (3, 2, "C'03", "DX", "C13", "e4", 15, "C03"),
    (3, 3, "D01", "DX", "C11", "e1", 15, "H30"),
    (3, 4, "C'12", "DX", "C'13", "D12", 15, "C12"),
    (3, 5, "C'23", "DX", "C33", "C23", 15, "C23"),
    (4, 0, "C'00", "A", "v", "t", 17, "C00"),
    (4, 1, "T1", "KS", "Q", "0", 9, "H10"),
    (4, 2, "C'24", "DX", "C34", "C24", 15, "C24"),
    (4, 3, "C'14", "B", "C44", "C14", 16, "C14"),
    (4, 4, "h", "B", "C44", "2C14", 16, "H40"),
    (4, 5, "FE", "CE", "Q", "0", 14, "H51"),
    (5, 0, "C'02", "DX", "C'03", "D02", 15, "C02"),
    (5, 1, "W11", "FY", "FZ", "0", 12, "H11"),
    (5, 3, "C'01", "B", "C'04", "D01", 16, "C01"),
    (5, 5, "TY'", "B", "Q", "TY", 16, "TY"),
    (6, 0, "PP33", "P3", "P3", "0", "SV", "H00"),
    (6, 1, "PP34", "P3", "P4", "0", "SV", "H12"),
    (6, 2, "PP44", "P4", "P4", "0", "SV", "H20"),
    (6, 3, "PR3", "P3", "R", "0", "SV", "H30"),
    (6, 4, "PR4", "P4", "R", "0", "SV", "H41"),
    (6, 5, "RR", "R", "R", "0", "SV", "H52"),
    (7, 0, "PP00", "P0", "P0", "0", "SV", "H01"),
    (7, 1, "PP01", "P0", "P1", "0", "SV", "H13"),
    (7, 2, "PP02", "P0", "P2", "0", "SV", "H21"),
    (7, 3, "PP11", "P1", "P1", "0", "SV", "H31"),
    (7, 4, "PP12", "P1", "P2", "0", "SV", "H42"),
    (7, 5, "PP22", "P2", "P2", "0", "SV", "H53"),
    (8, 0, "PP03", "P0", "P3", "0", "SV", "H02"),
    (8, 1, "PP04", "P0", "P4", "0", "SV", "H11"),
    (8, 2, "PP14", "P1", "P4", "0", "SV", "H22"),
    (8, 3, "PP13", "P3", "P1", "0", "SV", "H32"),
    (8, 4, "PP24", "P4", "P2", "0", "SV", "H43"),
    (8, 5, "PP23", "P2", "P3", "0", "SV", "H54"),
    (9, 0, "MX0", "W10", "XD10", "X00", 12, "H03"),
    (9, 1, "MX1", "XD01", "FZ", "0", 12, "H10"),
    (9, 2, "MX2", "W11", "XD11", "0", 12, "H23"),
    (9, 3, "ME0", "W10", "ED10", "E00", 12, "H33"),
    (9, 4, "ME1", "FZ", "ED01", "0", 12, "H40"),
    (9, 5, "ME2", "W11", "ED11", "0", 12, "H55"),
    (10, 0, "PR0", "P0", "R", "0", "SV", "H00"),
    (10, 1, "FS", "T1", "Q", "0", 17, "H10"),
    (10, 3, "PR1", "P1", "R", "0", "SV", "H30"),
    (10, 4, "C'11", "B", "h", "C11", 16, "C11"),
    (10, 5, "PR2", "P2", "R", "0", "SV", "H52"),
    (11, 0, "N33", "WN", "PP33", "C33", 14, "C33"),
    (11, 1, "N34", "WN", "PP34", "C34", 14, "C34"),
    (11, 2, "N44", "WN", "PP44", "C44", 14, "C44"),
    (11, 3, "NTZ", "WP", "PR3", "TZ", 14, "TZ"),
    (11, 4, "NQ", "WP", "PR4", "Q", 14, "Q"),
    (11, 5, "NCHI", "WP", "RR", "CHI", 14, "CHI"),
    (12, 0, "N00", "WN", "PP00", "C'00", 14, "C00"),
    (12, 1, "N01", "WN", "PP01", "C'01", 14, "C01"),
    (12, 2, "N02", "WN", "PP02", "C'02", 14, "C02"),
    (12, 3, "SCAT", "FS", "XI", "0", 21, "H31"),
    (12, 4, "DQ", "FE", "EI", "0", 20, "H40"),
    (12, 5, "N03", "WN", "PP03", "C'03", 14, "C03"),
    (13, 0, "N04", "WN", "PP04", "C'04", 14, "C04"),
    (13, 1, "N11", "WN", "PP11", "C'11", 14, "C11"),
    (13, 2, "N12", "WN", "PP12", "C'12", 14, "C12"),
    (13, 3, "N13", "WN", "PP13", "C'13", 14, "C13"),
    (13, 4, "N14", "WN", "PP14", "C'14", 14, "C14"),
    (13, 5, "N22", "WN", "PP22", "C'22", 14, "C22"),
    (14, 0, "N23", "WN", "PP23", "C'23", 14, "C23"),
    (14, 1, "N24", "WN", "PP24", "C'24", 14, "C24"),
    (14, 3, "NY", "WP", "PR0", "Y'", 14, "Y"),
    (14, 4, "NTY", "WP", "PR1", "TY'", 14, "TY"),
    (14, 5, "NZ", "WP", "PR2", "Z'", 14, "Z"),
]

# results of the crossing do not set the saturation flag, because the clamp covers them
UNFLAGGED = {"BY", "CY", "CZ"}

# products that only matter when the layer is updated
UPDATE_ONLY = {"PP00", "PP01", "PP02", "PP03", "PP04", "PP11", "PP12", "PP13", "PP14",
               "PP22", "PP23", "PP24", "PP33", "PP34", "PP44",
               "PR0", "PR1", "PR2", "PR3", "PR4", "RR"}

# covariance column of the measured coordinate
COLUMN_Y = {"P0": "C'00", "P1": "C'01", "P2": "C'02", "P3": "C'03", "P4": "C'04"}
COLUMN_Z = {"P0": "C'02", "P1": "C'12", "P2": "C'22", "P3": "C'23", "P4": "C'24"}

# fixed stages: cycle, stage, values read, values written (register = value name)
STAGES = [
    (4, "address", ["CY", "CZ"], ["FY", "FZ"]),
    (4, "residual", ["Y'", "Z'"], ["R"]),
    (6, "normalise", ["PM"], ["SV"]),
    (7, "weight", ["FY", "W11"], ["W10"]),
    (8, "difference", [], ["X00", "XD10", "XD01", "XD11", "E00", "ED10", "ED01", "ED11"]),
    (10, "denormalise", [], ["WP", "WN"]),
    (11, "sum", ["MX0", "MX1", "MX2", "ME0", "ME1", "ME2"], ["XI", "EI"]),
    (16, "write-back", ["N11", "N33", "NQ", "SCAT", "DQ"], ["F11", "F33", "FQ"]),
]
STAGE_REGISTER = {"N11": "C11", "N33": "C33", "NQ": "Q", "F11": "C11", "F33": "C33", "FQ": "Q"}

FINAL_TAGS = {
    "C00": "N00", "C01": "N01", "C02": "N02", "C03": "N03", "C04": "N04",
    "C11": "F11", "C12": "N12", "C13": "N13", "C14": "N14", "C22": "N22",
    "C23": "N23", "C24": "N24", "C33": "F33", "C34": "N34", "C44": "N44",
    "Y": "NY", "TY": "NTY", "Z": "NZ", "TZ": "NTZ", "Q": "FQ", "CHI": "NCHI",
}

UPDATE_CHAIN_LIMIT = 17
MAP_CHAIN_LIMIT = 15


def reciprocal_table():
    """Line of 1/x on each of 64 intervals of [1, 2), as (base, slope) in units of 2^-15.

    Each line is the chord lowered by half of its largest error, which is
    2^20 / ((129 + 2i)(64 + i)(65 + i)) units in interval i.
    """
    table = []
    for index in range(64):
        start = ((1 << 21) + (64 + index) // 2) // (64 + index)
        end = ((1 << 21) + (65 + index) // 2) // (65 + index)
        spread = (129 + 2 * index) * (64 + index) * (65 + index)
        half = ((1 << 20) + spread) // (2 * spread)
        table.append((start - half, start - end))
    return table


RECIPROCAL_TABLE = reciprocal_table()


def column(measure_z):
    return COLUMN_Z if measure_z else COLUMN_Y


def operand_value(name, measure_z):
    if name in COLUMN_Y:
        return column(measure_z)[name]
    return name


def check_schedule(schedule=SCHEDULE):
    """Raise ScheduleError unless the table is a valid 20-cycle step."""
    seen = set()
    per_cycle = {}
    values = set()
    for row in schedule:
        cycle, unit, value, a, b, c, shift, register = row
        if not 0 <= cycle < STEP_CYCLES:
            raise ScheduleError("%s issued outside the step (cycle %d)" % (value, cycle))
        if not 0 <= unit < UNITS:
            raise ScheduleError("%s on unit %d, which does not exist" % (value, unit))
        if (cycle, unit) in seen:
            raise ScheduleError("unit %d issues twice in cycle %d" % (unit, cycle))
        seen.add((cycle, unit))
        per_cycle[cycle] = per_cycle.get(cycle, 0) + 1
        if value in values:
            raise ScheduleError("%s is computed twice" % value)
        values.add(value)
        if shift == "SV" and cycle < 6:
            raise ScheduleError("%s needs the reciprocal's shift before cycle 6" % value)
    for cycle, count in per_cycle.items():
        if count > UNITS:
            raise ScheduleError("cycle %d uses %d multiply-add units" % (cycle, count))
    for measure_z in (False, True):
        trace_tags(schedule, measure_z)
    update_end = max(row[0] for row in schedule if row[2].startswith("N")) + 2
    if update_end + 1 > UPDATE_CHAIN_LIMIT:
        raise ScheduleError("update chain ends in cycle %d" % (update_end + 1))
    map_end = max(row[0] for row in schedule if row[2] in ("SCAT", "DQ")) + 2
    if map_end + 1 > MAP_CHAIN_LIMIT:
        raise ScheduleError("map chain takes %d cycles" % (map_end + 1))


def trace_tags(schedule, measure_z):
    """Follow which value each register holds, cycle by cycle, and check every read."""
    tags = {name: name for name in COVARIANCE + STATE + ["CHI"]}
    location = {}
    for row in schedule:
        location[row[2]] = row[7]
    for _, _, _, written in STAGES:
        for value in written:
            location[value] = STAGE_REGISTER.get(value, value)
    for name in COVARIANCE + STATE + ["CHI"]:
        location[name] = name
    constants = set(LAYER_CONSTANTS + ["KS", "CE", "0"])
    doubled = {"2C01": "C01", "2C04": "C04", "2C14": "C14", "2C23": "C23"}
    pm = "C'22" if measure_z else "C'00"

    def read(value, cycle, user):
        if value in constants:
            return
        value = doubled.get(value, value)
        value = operand_value(value, measure_z)
        if value in ("C'33", "C'34", "C'44"):
            value = value.replace("'", "")
        if value == "PM":
            value = pm
        if value not in location:
            raise ScheduleError("%s in cycle %d reads %s, which nothing computes" % (user, cycle, value))
        register = location[value]
        if tags.get(register) != value:
            raise ScheduleError("%s in cycle %d reads %s from %s, which holds %s"
                                % (user, cycle, value, register, tags.get(register)))

    pending = {}
    for cycle in range(STEP_CYCLES):
        for row in schedule:
            if row[0] == cycle:
                for operand in row[3:6]:
                    read(operand, cycle, row[2])
                pending.setdefault(cycle + 1, []).append((row[7], row[2]))
        for stage_cycle, stage, reads, writes in STAGES:
            if stage_cycle == cycle:
                for value in reads:
                    read(value, cycle, stage)
                for value in writes:
                    pending.setdefault(cycle, []).append((location[value], value))
        for register, value in pending.pop(cycle, []):
            tags[register] = value
    for register, value in FINAL_TAGS.items():
        if tags.get(register) != value:
            raise ScheduleError("%s ends the step holding %s instead of %s" % (register, tags.get(register), value))


class LayerConfig:
    def __init__(self, dx=0, a=0, b=0, inv_y=0, offset_y=0, inv_a_y=0, inv_z=0, offset_z=0, measure_z=False):
        self.dx = dx
        self.a = a
        self.b = b
        self.inv_y = inv_y
        self.offset_y = offset_y
        self.inv_a_y = inv_a_y
        self.inv_z = inv_z
        self.offset_z = offset_z
        self.measure_z = measure_z


class LaneConfig:
    """Contents of the configuration table (partition region 01)."""

    def __init__(self):
        self.layers = [LayerConfig() for _ in range(LAYERS)]
        self.variance = [0] * WIDTH_CLASSES
        self.start = [0] * 5
        self.scatter = [0] * 3
        self.eloss = [0] * 3

    def table_words(self):
        """(offset, data) for every stored word of region 01."""
        words = []
        mask24 = (1 << WIDTH) - 1
        hypothesis_mask = (1 << HYPOTHESIS_W) - 1
        for layer, entry in enumerate(self.layers):
            base = 16 * layer
            fields = [entry.dx, entry.a, entry.b, entry.inv_y, entry.offset_y,
                      entry.inv_a_y, entry.inv_z, entry.offset_z]
            for index, value in enumerate(fields):
                words.append((base + index, value & ((1 << LAYER_WIDTHS[index]) - 1)))
            words.append((base + 8, 1 if entry.measure_z else 0))
        for width, value in enumerate(self.variance):
            words.append((0x080 + width, value & ((1 << VARIANCE_W) - 1)))
        for index, value in enumerate(self.start):
            words.append((0x0A0 + index, value & mask24))
        for hypothesis in range(3):
            words.append((0x0B0 + 2 * hypothesis, self.scatter[hypothesis] & hypothesis_mask))
            words.append((0x0B1 + 2 * hypothesis, self.eloss[hypothesis] & hypothesis_mask))
        return words

    def check(self):
        for entry in self.layers:
            if not 0 <= entry.dx < (1 << (CONSTANT_W - 1)):
                raise ValueError("dx must lie in 0 .. 2^15 - 1")
            fields = [entry.dx, entry.a, entry.b, entry.inv_y, entry.offset_y,
                      entry.inv_a_y, entry.inv_z, entry.offset_z]
            for value, bits in zip(fields, LAYER_WIDTHS):
                if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
                    raise ValueError("layer constant out of range")
        for value in self.variance:
            if not 0 <= value < (1 << VARIANCE_W):
                raise ValueError("variance out of range")
        for value in self.scatter + self.eloss:
            if not -(1 << (HYPOTHESIS_W - 1)) <= value < (1 << (HYPOTHESIS_W - 1)):
                raise ValueError("hypothesis constant out of range")


def read_table(words, offset):
    """Value read back from region 01 after the given writes (unused bits read 0)."""
    stored = {}
    for layer in range(LAYERS):
        for index in range(8):
            stored[16 * layer + index] = (1 << LAYER_WIDTHS[index]) - 1
        stored[16 * layer + 8] = 1
    for width in range(WIDTH_CLASSES):
        stored[0x080 + width] = (1 << VARIANCE_W) - 1
    for index in range(5):
        stored[0x0A0 + index] = (1 << WIDTH) - 1
    for index in range(6):
        stored[0x0B0 + index] = (1 << HYPOTHESIS_W) - 1
    value = 0
    for address, data in words:
        if address == offset:
            value = data & stored.get(offset, 0)
    return value


class Record:
    def __init__(self, event, hypothesis, qop, mask, coords, widths):
        self.event = event
        self.hypothesis = hypothesis
        self.qop = qop
        self.mask = mask
        self.coords = list(coords)
        self.widths = list(widths)

    def pack(self):
        value = (self.event & 0xFFF) << 188
        value |= (self.hypothesis & 3) << 186
        value |= (self.qop & 0x3FF) << 176
        value |= (self.mask & 0xFF) << 168
        for layer in range(LAYERS):
            hit = ((self.coords[layer] & 0xFFFF) << 5) | (self.widths[layer] & 31)
            value |= hit << (21 * layer)
        return value


def mac(a, b, c, shift):
    total = c + ((a * b) >> shift)
    return saturate(total)


def address_stage(crossing, cells):
    cell = crossing >> FRACTION_BITS
    fraction = crossing & ((1 << FRACTION_BITS) - 1)
    if cell < 0:
        return 0, 0, True
    if cell > cells - 2:
        return cells - 2, 1 << FRACTION_BITS, True
    return cell, fraction, False


def reciprocal(s_value, update):
    """Five-stage reciprocal: returns (WP, WN, SV, saturated)."""
    if s_value <= 0:
        return 0, 0, 1, update
    msb = s_value.bit_length() - 1
    normal = s_value << (22 - msb)
    index = (normal >> 16) & 63
    fraction = (normal >> 8) & 0xFF
    base, slope = RECIPROCAL_TABLE[index]
    weight = base - ((slope * fraction) >> 8)
    if not update:
        weight = 0
    return weight, -weight, msb + 1, False


class MapWord:
    def __init__(self, radiation, eloss):
        self.radiation = radiation
        self.eloss = eloss


class Lane:
    """Working state of one lane, stepped cycle by cycle through the schedule."""

    def __init__(self, config, material):
        self.config = config
        self.material = material
        self.trace = []

    def start(self, record):
        cfg = self.config
        registers = {name: 0 for name in COVARIANCE + STATE + ["CHI"]}
        for index, name in enumerate(["C00", "C11", "C22", "C33", "C44"]):
            registers[name] = to_signed(cfg.start[index], WIDTH)
        first_y = None
        first_z = None
        for layer in range(LAYERS):
            if not self.valid(record, layer):
                continue
            if cfg.layers[layer].measure_z:
                if first_z is None:
                    first_z = record.coords[layer]
            elif first_y is None:
                first_y = record.coords[layer]
        registers["Y"] = (first_y or 0) << 7
        registers["Z"] = (first_z or 0) << 7
        registers["Q"] = record.qop << 9
        self.registers = registers
        self.flags = 0
        if any(width == WIDTH_MISMATCH for width in record.widths):
            self.flags |= 1 << FLAG_MISMATCH
        if record.hypothesis == HYP_RESERVED:
            self.flags |= 1 << FLAG_HYPOTHESIS
        self.updated = 0

    @staticmethod
    def valid(record, layer):
        return bool((record.mask >> layer) & 1) and record.widths[layer] < WIDTH_CLASSES

    def step(self, record, layer):
        cfg = self.config
        entry = cfg.layers[layer]
        hypothesis = min(record.hypothesis, HYP_PION)
        update = self.valid(record, layer)
        measure_z = entry.measure_z
        variance = cfg.variance[record.widths[layer]] if record.widths[layer] < WIDTH_CLASSES else 0
        regs = self.registers
        constants = {
            "DX": entry.dx, "A": entry.a, "B": entry.b,
            "IY": entry.inv_y, "OY": entry.offset_y, "IAY": entry.inv_a_y,
            "IZ": entry.inv_z, "OZ": entry.offset_z,
            "KS": to_signed(cfg.scatter[hypothesis], HYPOTHESIS_W), "CE": to_signed(cfg.eloss[hypothesis], HYPOTHESIS_W),
            "0": 0,
        }
        location = {row[2]: row[7] for row in SCHEDULE}
        for name in COVARIANCE + STATE + ["CHI"]:
            location[name] = name
        for _, _, _, written in STAGES:
            for value in written:
                location[value] = STAGE_REGISTER.get(value, value)
        doubled = {"2C01": "C01", "2C04": "C04", "2C14": "C14", "2C23": "C23"}
        saturated = False
        in_flight = {}
        pending = {}
        cells = None
        map_words = None

        def fetch(name):
            if name in constants:
                return constants[name]
            if name in doubled:
                return 2 * regs[location[doubled[name]]]
            name = operand_value(name, measure_z)
            if name in ("C'33", "C'34", "C'44"):
                name = name.replace("'", "")
            return regs[location[name]]

        for cycle in range(STEP_CYCLES):
            writes = []
            # second stage of the units
            for unit, (value, product, addend, shift, register) in list(in_flight.items()):
                if shift == "SV":
                    shift = regs["SV"]
                result, overflow = saturate(addend + (product >> shift))
                if overflow and value not in UNFLAGGED and (update or value not in UPDATE_ONLY):
                    saturated = True
                writes.append((register, result))
            in_flight = {}
            # issue
            for row in SCHEDULE:
                if row[0] != cycle:
                    continue
                _, unit, value, a, b, c, shift, register = row
                in_flight[unit] = (value, operand(fetch(a)) * operand(fetch(b)), fetch(c), shift, register)
            # fixed stages
            if cycle == 4:
                cell_y, fraction_y, clamp_y = address_stage(regs[location["CY"]], GRID_Y)
                cell_z, fraction_z, clamp_z = address_stage(regs[location["CZ"]], GRID_Z)
                if clamp_y or clamp_z:
                    self.flags |= 1 << FLAG_CLAMPED
                cells = (cell_y, cell_z)
                writes.append(("FY", fraction_y))
                writes.append(("FZ", fraction_z))
                predicted = regs["Z"] if measure_z else regs["Y"]
                residual, overflow = saturate((record.coords[layer] << 7) - predicted)
                if overflow and update:
                    saturated = True
                writes.append(("R", residual))
            if cycle == MAP_READ_CYCLE:
                map_words = self.read_map(layer, cells[0], cells[1])
            if cycle == 6:
                pm = regs["C22"] if measure_z else regs["C00"]
                s_value, overflow = saturate(pm + variance)
                weight, negative, shift, bad = reciprocal(s_value, update)
                if update and (overflow or bad):
                    saturated = True
                writes.append(("SV", shift))
                recip_result = (weight, negative)
            if cycle == 7:
                writes.append(("W10", regs["FY"] - regs[location["W11"]]))
            if cycle == MAP_DATA_CYCLE:
                radiation = [word.radiation for word in map_words]
                eloss = [word.eloss for word in map_words]
                for prefix, field in (("X", radiation), ("E", eloss)):
                    writes.append((prefix + "00", field[0]))
                    writes.append((prefix + "D10", field[1] - field[0]))
                    writes.append((prefix + "D01", field[2] - field[0]))
                    writes.append((prefix + "D11", field[3] - field[2]))
            if cycle == 10:
                writes.append(("WP", recip_result[0]))
                writes.append(("WN", recip_result[1]))
            if cycle == 11:
                for prefix in ("X", "E"):
                    total = sum(regs[location["M%s%d" % (prefix, k)]] for k in range(3))
                    writes.append((prefix + "I", max(total, 0)))
            if cycle == 16:
                scatter = regs[location["SCAT"]]
                loss = regs[location["DQ"]]
                for register, term in (("C11", scatter), ("C33", scatter), ("Q", loss)):
                    result, overflow = saturate(regs[register] + term)
                    saturated = saturated or overflow
                    writes.append((register, result))
            for register, result in writes:
                regs[register] = result
        if saturated:
            self.flags |= 1 << FLAG_SATURATED
        if update:
            self.updated += 1
        self.trace.append(dict((name, regs[name]) for name in COVARIANCE + STATE + ["CHI"]))

    def read_map(self, layer, cell_y, cell_z):
        words = []
        for dz in (0, 1):
            for dy in (0, 1):
                words.append(self.material[(layer, cell_y + dy, cell_z + dz)])
        return words

    def result(self, record):
        regs = self.registers
        flags = self.flags
        outputs = []
        for name, shift in (("Y", 7), ("TY", 6), ("Z", 7), ("TZ", 6), ("Q", 3)):
            value, overflow = saturate(regs[name] >> shift, 16)
            if overflow:
                flags |= 1 << FLAG_SATURATED
            outputs.append(value)
        chi2 = min(max(regs["CHI"] >> 4, 0), 0xFFFF)
        qop_var = min(max(regs["C44"] >> 8, 0), 0x3FF)
        return Track(record.event, record.hypothesis, outputs, chi2, self.updated, qop_var, flags)


class Track:
    def __init__(self, event, hypothesis, parameters, chi2, ndf, qop_var, flags):
        self.event = event
        self.hypothesis = hypothesis
        self.parameters = parameters
        self.chi2 = chi2
        self.ndf = ndf
        self.qop_var = qop_var
        self.flags = flags

    def pack(self):
        value = (self.event & 0xFFF) << 116
        value |= (self.hypothesis & 3) << 114
        for index, parameter in enumerate(self.parameters):
            value |= (parameter & 0xFFFF) << (98 - 16 * index)
        value |= (self.chi2 & 0xFFFF) << 18
        value |= (self.ndf & 0xF) << 14
        value |= (self.qop_var & 0x3FF) << 4
        value |= self.flags & 0xF
        return value


def fit(config, material, record):
    lane = Lane(config, material)
    lane.start(record)
    for layer in range(LAYERS):
        lane.step(record, layer)
    return lane.result(record), lane.trace


def dispatch(reset_end, requests, load_delay=7, track_cycles=160):
    """Lane chosen for each accepted seed.

    Credits are taken oldest-returned first, and credits returned in one cycle
    go lowest lane first. reset_end is the cycle in which each lane's reset
    ends, and a lane's first credit is usable one cycle later. requests are the
    cycles in which seeds are accepted. A lane returns a credit one cycle after
    it moves its held record into its working state, which happens when the
    record has arrived (load_delay after acceptance) and the lane's current
    track has finished.
    """
    credits = sorted((cycle + 1, lane) for lane, cycle in enumerate(reset_end))
    free_at = list(reset_end)
    choice = []
    for cycle in requests:
        available = [credit for credit in credits if credit[0] <= cycle]
        if not available:
            raise ValueError("seed accepted at cycle %d with no credit" % cycle)
        credit = min(available)
        credits.remove(credit)
        lane = credit[1]
        choice.append(lane)
        start = max(cycle + load_delay, free_at[lane])
        free_at[lane] = start + track_cycles
        credits.append((start + 1, lane))
    return choice


def self_test():
    check_schedule()
    broken = [row for row in SCHEDULE]
    for index, row in enumerate(broken):
        if row[2] == "C'11":
            broken[index] = (5, 2) + row[2:]
    try:
        check_schedule(broken)
    except ScheduleError as error:
        print("broken table rejected: %s" % error)
    else:
        raise SystemExit("a broken schedule table was accepted")
    crowded = [row for row in SCHEDULE] + [(7, 0, "extra", "DX", "TY", "0", 16, "H03")]
    try:
        check_schedule(crowded)
    except ScheduleError as error:
        print("crowded table rejected: %s" % error)
    else:
        raise SystemExit("a table with a unit issuing twice was accepted")
    assert dispatch([0, 0], [5, 6, 20, 200]) == [0, 1, 0, 1]
    assert dispatch([3, 0], [5, 6]) == [1, 0]
    print("schedule table: %d operations, %d issue slots of %d" % (len(SCHEDULE), len(SCHEDULE), UNITS * STEP_CYCLES))


if __name__ == "__main__":
    self_test()
    sys.exit(0)
