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

# metal1 to metal5
# Each layer gets large squares first and small ones in what is left, such as the gaps
# between the Metal1 rails of filler cells. Metal2 to Metal5 fill keeps 0.8 um from wires,
# not the rule's 0.42, because the extracted parasitics do not see it. Metal3 and Metal4
# squares are smaller since the pads and SRAMs already hold much of those layers and the
# global limit is 60%. Metal5 keeps large squares, because the SRAMs have none and an
# 800 um window over the west band fell under 25% with smaller ones.
metal_keepout = blocks.sized(um(1.0)) + trans.sized(um(1.0)) + no_metal_fill
for name, number, clearance, large in [
    ("Metal1", 8, 0.42, 4.0),
    ("Metal2", 10, 0.8, 4.0),
    ("Metal3", 30, 0.8, 3.4),
    ("Metal4", 50, 0.8, 3.4),
    ("Metal5", 67, 0.8, 4.0),
]:
    free = free_area([(number, 0), (number, 2), (number, 22), (number, 23), (number, 24)],
                     clearance, metal_keepout)
    for size, pitch in [(large, 5.2), (1.6, 2.2)]:
        inset = (pitch - size) / 2
        square = pattern(f"fill_{name}_{size}", [((number, 22), (inset, inset, inset + size, inset + size))])
        free = fill(free, square, pitch, pitch)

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
