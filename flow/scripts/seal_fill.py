import os
import runpy

import pya

layout = pya.Layout()
layout.read(input)
top = layout.cell(topcell)
if top is None:
    raise RuntimeError(f"{input} has no cell {topcell}")
threads = int(globals().get("threads", 4))


def um(value):
    return int(round(value / layout.dbu))


# die outline, written from DIEAREA
die = pya.Region(top.shapes(layout.layer(189, 4))).bbox()
if die.empty():
    raise RuntimeError(f"{topcell} has no die outline on 189/4")

# seal ring
# The kit's script writes the ring to a file of its own, which is then copied flat into the
# top cell, so that the layout keeps its one top cell and gains no new cell.
seal_file = output + ".sealring.gds"
runpy.run_path(
    os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py"),
    init_globals={
        "width": die.width() * layout.dbu,
        "height": die.height() * layout.dbu,
        "offset_x": die.left * layout.dbu,
        "offset_y": die.bottom * layout.dbu,
        "output": seal_file,
    },
)
seal_layout = pya.Layout()
seal_layout.read(seal_file)
os.remove(seal_file)
seal = seal_layout.top_cell()
for index in seal_layout.layer_indexes():
    top.shapes(layout.layer(seal_layout.get_info(index))).insert(seal.begin_shapes_rec(index))

edge_seal = pya.Region(seal.begin_shapes_rec(seal_layout.layer(39, 0)))
inside = edge_seal.holes().sized(-um(6.0))

# cells and blocks
# Every placed cell keeps out Activ and GatPoly fill. Cells taller than a row (SRAMs, pads,
# corners, I/O fillers, bond pads) keep out all fill. DEF vias are wiring, not cells.
boundary = layout.layer(189, 4)
cells = pya.Region()
blocks = pya.Region()
block_cells = []
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA_"):
        continue
    cells.insert(instance.bbox())
    if instance.cell.bbox_per_layer(boundary).height() != um(3.78):
        blocks.insert(instance.bbox())
        block_cells.append(instance.cell_index)
block_cells = sorted(set(block_cells))

trans = pya.Region(top.begin_shapes_rec(layout.layer(26, 0)))
no_metal_fill = pya.Region(top.begin_shapes_rec(layout.layer(160, 0)))


def free_area(layers, clearance, keepout, top_only=False):
    shapes = pya.RecursiveShapeIterator(layout, top, [layout.layer(*layer) for layer in layers])
    shapes.unselect_cells(block_cells)
    if top_only:
        shapes.max_depth = 0
    free = pya.Region()
    tiles = pya.TilingProcessor()
    tiles.input("shapes", shapes)
    tiles.input("keepout", keepout)
    tiles.input("inside", inside)
    tiles.var("clearance", um(clearance))
    tiles.output("free", free)
    tiles.tile_size(400.0, 400.0)
    tiles.tile_border(10.0, 10.0)
    tiles.threads = threads
    tiles.queue("_output(free, (inside & _tile) - shapes.sized(clearance) - keepout)")
    tiles.execute("free area")
    free.merge()
    return free


scratch = layout.create_cell("seal_fill_scratch")


def pattern(name, shapes):
    cell = layout.create_cell(name)
    for layer, box in shapes:
        cell.shapes(layout.layer(*layer)).insert(pya.DBox(*box))
    return cell


def fill(region, cell, pitch_x, pitch_y):
    remaining = pya.Region()
    scratch.fill_region_multi(
        region,
        cell.cell_index(),
        pya.Box(0, 0, um(pitch_x), um(pitch_y)),
        pya.Vector(um(pitch_x), 0),
        pya.Vector(0, um(pitch_y)),
        pya.Vector(0, 0),
        remaining,
        pya.Box(),
    )
    free_um2 = region.area() * layout.dbu ** 2
    left_um2 = remaining.area() * layout.dbu ** 2
    print(f"{cell.name}: {free_um2:.0f} um2 free, {left_um2:.0f} um2 left")
    return remaining


# activ and gatpoly
# A GatPoly bar crosses each Activ tile with 0.2 um end caps, as in the kit's own fill, so
# that both layers reach their density in the little room that the cells leave. Fill keeps
# 1.5 um from every cell outline, which covers the kit's spacings to the Activ, GatPoly, Cont,
# NWell and PWell:block inside the cells.
front_end_layers = [(1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (28, 0), (31, 0), (32, 0), (46, 21),
                    (1, 22), (5, 22), (1, 23), (5, 23)]
front_end_keepout = cells.sized(um(1.5)) + trans.sized(um(1.1))
front_end = free_area(front_end_layers, 1.5, front_end_keepout, top_only=True)
for name, pitch_x, pitch_y, activ, gatpoly in [
    ("large", 5.8, 5.6, (0.65, 0.3, 5.15, 5.3), (0.45, 0.9, 5.35, 4.7)),
    ("small", 3.2, 3.0, (0.65, 0.3, 2.55, 2.7), (0.45, 0.9, 2.75, 2.1)),
]:
    tile = pattern(f"fill_Activ_GatPoly_{name}", [((1, 22), activ), ((5, 22), gatpoly)])
    front_end = fill(front_end, tile, pitch_x, pitch_y)

# metal1
# Large squares first and small ones in what is left, such as the gaps between the Metal1
# rails of filler cells.
metal_keepout = blocks.sized(um(1.0)) + trans.sized(um(1.0)) + no_metal_fill
free = free_area([(8, 0), (8, 2), (8, 22), (8, 23), (8, 24)], 0.42, metal_keepout)
for size, pitch in [(4.0, 5.2), (1.6, 2.2)]:
    inset = (pitch - size) / 2
    square = pattern(f"fill_Metal1_{size}", [((8, 22), (inset, inset, inset + size, inset + size))])
    free = fill(free, square, pitch, pitch)

# metal2 to metal5
# Fill is cut from the free area itself rather than placed as a square pattern, so that it
# reaches into the gaps between routed wires, where most of the free area of the logic lies
# and where the 800 um windows over the core fell short. Bands 4.7 um wide run across the
# routing direction, wider pieces are cut into 4.7 um squares (fill may be 5 um at most), and
# pieces narrower than 1 um or closer than 0.42 um to another are dropped. Each 395 um tile
# then takes all pieces, three of four, every other or one of four, the most that keeps its
# metal and fill under the layer's ceiling, so that the pad ring and dense tiles stay clear of
# the 60% global limit. Metal2 has the higher ceiling because its global density is the scarce
# one. Tiles end in the middle of a lane, so that pieces of two tiles never touch. Fill keeps
# 0.6 um (Metal2, Metal3) or 0.8 um (Metal4, Metal5) from wires, not the rule's 0.42, because
# the extracted parasitics do not see it.
pitch = 5.2
size = 4.7
steps = int(die.width() / um(pitch)) + 1
start_x = die.left + um((pitch - size) / 2)
start_y = die.bottom + um((pitch - size) / 2)
rows = pya.Region()
columns = pya.Region()
for step in range(steps):
    rows.insert(pya.Box(die.left, start_y + step * um(pitch), die.right, start_y + step * um(pitch) + um(size)))
    columns.insert(pya.Box(start_x + step * um(pitch), die.bottom, start_x + step * um(pitch) + um(size), die.top))
squares = pya.Region()
three_quarters = pya.Region()
half = pya.Region()
quarter = pya.Region()
for column in range(steps):
    for row in range(steps):
        left = start_x + column * um(pitch)
        bottom = start_y + row * um(pitch)
        square = pya.Box(left, bottom, left + um(size), bottom + um(size))
        squares.insert(square)
        if column % 2 == 0 or row % 2 == 0:
            three_quarters.insert(square)
        if column % 2 == row % 2:
            half.insert(square)
        if column % 2 == 0 and row % 2 == 0:
            quarter.insert(square)

die_area = pya.Region(die)
for name, number, across, clearance, ceiling in [
    ("Metal2", 10, rows, 0.6, 0.55),
    ("Metal3", 30, columns, 0.6, 0.5),
    ("Metal4", 50, rows, 0.8, 0.5),
    ("Metal5", 67, columns, 0.8, 0.5),
]:
    shapes = pya.RecursiveShapeIterator(
        layout, top, [layout.layer(number, datatype) for datatype in (0, 2, 22, 23, 24)])
    metal = pya.RecursiveShapeIterator(layout, top, [layout.layer(number, 0), layout.layer(number, 22)])
    pieces = pya.Region()
    tiles = pya.TilingProcessor()
    tiles.input("shapes", shapes)
    tiles.input("metal", metal)
    tiles.input("keepout", metal_keepout)
    tiles.input("inside", inside)
    tiles.input("die", die_area)
    tiles.input("bands", across)
    for mask_name, mask in [("squares", squares), ("three_quarters", three_quarters),
                            ("half", half), ("quarter", quarter)]:
        tiles.input(mask_name, mask)
    tiles.var("clearance", um(clearance))
    tiles.var("size", um(size))
    tiles.var("lane", um((pitch - size) / 2))
    tiles.var("half_width", um(0.5))
    tiles.var("width", um(1.0))
    tiles.var("space", um(0.42))
    tiles.var("ceiling", ceiling)
    tiles.output("pieces", pieces)
    tiles.tile_origin(die.left * layout.dbu, die.bottom * layout.dbu)
    tiles.tile_size(76 * pitch, 76 * pitch)
    tiles.tile_border(10.0, 10.0)
    tiles.threads = threads
    tiles.queue("""
        var free = (inside & _tile.sized(-lane)) - shapes.sized(clearance) - keepout;
        var strips = free & bands;
        var short = strips.with_bbox_max(0, size + 1, false);
        var full = (short + ((strips - short) & squares)).sized(-half_width).sized(half_width).rectilinear;
        var most = (full & three_quarters).sized(-half_width).sized(half_width);
        var some = (full & half).sized(-half_width).sized(half_width);
        var few = (full & quarter).sized(-half_width).sized(half_width);
        var room = ceiling * (die & _tile).area - (metal & _tile).area;
        var choice = full.area <= room ? full : most.area <= room ? most : some.area <= room ? some : few.area <= room ? few : full - full;
        var faults = choice.width_check(width).polygons(1) + choice.space_check(space).polygons(1);
        _output(pieces, choice.not_interacting(faults))
    """)
    tiles.execute(f"{name} fill")
    top.shapes(layout.layer(number, 22)).insert(pieces)
    print(f"{name}: {pieces.count()} fill pieces, {pieces.area() * layout.dbu ** 2:.0f} um2")

# topmetal1 and topmetal2
top_metal_keepout = blocks.sized(um(3.0)) + trans.sized(um(4.9)) + no_metal_fill
for name, number in [("TopMetal1", 126), ("TopMetal2", 134)]:
    free = free_area([(number, 0), (number, 2), (number, 22), (number, 23), (number, 24)],
                     3.0, top_metal_keepout)
    square = pattern(f"fill_{name}", [((number, 22), (1.6, 1.6, 10.6, 10.6))])
    fill(free, square, 12.2, 12.2)

# fill shapes flat into the top cell
for index in layout.layer_indexes():
    top.shapes(index).insert(scratch.begin_shapes_rec(index))
layout.delete_cell_rec(scratch.cell_index())

layout.write(output)
