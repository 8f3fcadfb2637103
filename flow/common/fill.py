import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
sram = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# layer, GDS layer, runs vertically, kept off the map banks
layers = [
    ("Metal2", 10, True, True),
    ("Metal3", 30, False, True),
    ("Metal4", 50, True, True),
    ("Metal5", 67, False, False),
]

# the kit's filler rules: shapes at least 1 um wide, 0.42 um from wires and from each other; pieces are cut to 5 um,
# which gave more fill than 3 or 15 um
space = 0.42
smallest = 1.0
largest = 5.0

# the top's wires can end at the outline, so fill stays clear of it
space_to_outline = 1.0

# areas that another level owns, a layer and a box in microns a line
keep_out_areas = {}
if keep_out_file:
    with open(keep_out_file) as areas:
        for line in areas:
            if line.strip():
                layer, *box = line.split()
                keep_out_areas.setdefault(layer, []).append([float(value) for value in box])

# nets of paths near the setup limit keep fill farther away, since it adds to their capacitance
# the DEF escapes brackets in names and the timer does not; the space is one figure, or LAYER:SPACE pairs
critical_spaces = {}
for item in critical_space.split(","):
    layer, _, value = item.rpartition(":")
    critical_spaces[layer] = float(value)
with open(nets_file) as names:
    critical_nets = {line.strip().replace("\\", "") for line in names if line.strip()}

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram_dir, "lef", sram + ".lef"),
] + block_lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = [
    os.path.join(platform, "gds", "sg13g2_stdcell.gds"),
    os.path.join(sram_dir, "gds", sram + ".gds"),
]
lefdef.macro_resolution_mode = 2
lefdef.net_property_name = "net"

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# the kit's drawing grid of 5 nm, on which every shape must lie
grid = um(0.005)


def outward(box):
    return pya.Box(box.left // grid * grid, box.bottom // grid * grid,
                   -(-box.right // grid) * grid, -(-box.top // grid) * grid)


die = top.bbox()
die_area = die.width() * die.height()
inside = pya.Region(die).sized(-um(space_to_outline))
banks = pya.Region([inst.bbox() for inst in top.each_inst() if inst.cell.name == sram])


def opened(region):
    half = um(smallest / 2)
    return region.sized(-half).sized(half)


# cut lines a largest shape apart, so that no piece is longer than that
def cuts(vertical, largest):
    region = pya.Region()
    pitch = um(largest + space)
    if vertical:
        for y in range(die.bottom + um(largest), die.top, pitch):
            region.insert(pya.Box(die.left, y, die.right, y + um(space)))
    else:
        for x in range(die.left + um(largest), die.right, pitch):
            region.insert(pya.Box(x, die.bottom, x + um(space), die.top))
    return region


with open(out_file, "w") as out:
    for name, number, vertical, off_banks in layers:
        metal = pya.Region()
        critical = pya.Region()
        for datatype in (0, 2):
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            metal += pya.Region(top.begin_shapes_rec(index))
            for shape in top.shapes(index).each():
                net = shape.property("net")
                if net is not None and net.replace("\\", "") in critical_nets:
                    critical.insert(shape.polygon)
        metal.merge()

        keep_out = metal.sized(um(space)) + critical.sized(um(critical_spaces.get(name, critical_spaces.get("", 0.0))))
        if off_banks:
            keep_out += banks.sized(um(space))
        # the other level's wires reach its outline, so fill keeps the fill space from the outline too
        for x1, y1, x2, y2 in keep_out_areas.get(name, []):
            keep_out += pya.Region(pya.Box(um(x1), um(y1), um(x2), um(y2))).sized(um(space))
        room = opened(inside - keep_out)

        # the three-argument form, since with two the filter keeps only pieces of exactly that size
        pieces = opened(room - cuts(vertical, largest))
        wide = pieces.with_bbox_max(um(largest) + 1, None, False)
        pieces = (pieces - wide + opened(wide - cuts(not vertical, largest))).merged()

        # opening the room can leave two pieces, or the arms of one, closer than the fill space: the spot is cut
        # out first, on the grid, and a piece that still breaks the space after that is dropped
        close = pieces.space_check(um(space)).polygons(0)
        pieces = opened(pieces - pya.Region([outward(spot.bbox().enlarged(um(space), um(space))) for spot in close.each()]))
        close = pieces.space_check(um(space)).polygons(1)
        pieces = pieces.not_interacting(close)

        # each piece goes to the database as touching rectangles, cut across the layer's direction
        mode = pya.TrapezoidDecompositionMode.TD_simple if vertical else pya.TrapezoidDecompositionMode.TD_vtrapezoids
        narrow = pieces.interacting(pieces.width_check(um(smallest)).polygons(1))
        fill = (pieces - narrow).decompose_trapezoids_to_region(mode.to_i())

        # a stepped piece can be narrower than the least width across a corner, so only its largest rectangle is kept
        for piece in narrow.each():
            boxes = pya.Region(piece).decompose_trapezoids_to_region(mode.to_i())
            box = max((one.bbox() for one in boxes.each()), key=lambda one: one.area())
            if min(box.width(), box.height()) >= um(smallest):
                fill.insert(box)

        area = 0
        count = 0
        for piece in fill.each():
            if not piece.is_box():
                raise RuntimeError(f"{name}: fill piece {piece} is not a rectangle")
            box = piece.bbox()
            if any(value % grid for value in (box.left, box.bottom, box.right, box.top)):
                raise RuntimeError(f"{name}: fill piece {box} is off the {grid * dbu * 1000:.0f} nm grid")
            out.write(f"{name} {box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}\n")
            area += box.area()
            count += 1
        drawn = metal.area()
        print(f"fill: {name} {count} shapes, metal {100 * drawn / die_area:.1f}% and fill {100 * area / die_area:.1f}% "
              f"of the die, {100 * (drawn + area) / die_area:.1f}% in all, {critical.count()} wires of critical nets")
