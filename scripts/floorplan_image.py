# openroad -python -no_splash -exit scripts/floorplan_image.py ODB PNG [--stitch-report RPT] [--size PIXELS]
import argparse
import collections
import os
import re
import shutil
import subprocess
import sys

import klayout.db as kdb
import klayout.lay as klay
import odb

parser = argparse.ArgumentParser(prog="floorplan_image.py")
parser.add_argument("database")
parser.add_argument("png")
parser.add_argument("--stitch-report")
parser.add_argument("--size", type=int, default=1000)
args = parser.parse_args()


def fail(message):
    print(f"floorplan_image: {message}", file=sys.stderr)
    sys.exit(1)


for path in [args.database] + ([args.stitch_report] if args.stitch_report else []):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
if shutil.which("convert") is None:
    fail("ImageMagick convert is not installed")

db = odb.dbDatabase.create()
odb.read_db(db, args.database)
if db.getChip() is None or db.getChip().getBlock() is None:
    fail(f"{args.database} holds no design")
block = db.getChip().getBlock()
dbu = block.getDefUnits()


def box(rect):
    return kdb.DBox(rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)


die = box(block.getDieArea())
core = box(block.getCoreArea())
insts = block.getInsts()

# macro roles, by the same names as the macro placement
roles = {}
for inst in insts:
    if not inst.getMaster().isBlock():
        continue
    name = inst.getName()
    master = inst.getMaster().getName()
    if match := re.search(r"u_sbuf\W.*g_sram\W+(\d)\W", name):
        index = int(match.group(1))
        role = ("sample", f"sample h{index >> 1} {'odd' if index & 1 else 'even'}")
    elif match := re.search(r"g_magsgn\W+(\d)\W", name):
        role = ("magsgn", f"MagSgn h{match.group(1)}")
    elif match := re.search(r"g_melvlc\W+(\d)\W", name):
        role = ("melvlc", f"MEL/VLC {'high' if match.group(1) == '1' else 'low'}")
    elif (match := re.search(r"u_lane\W+(\d)\W", name)) and "_2P_" in master:
        role = ("row_store", f"row store lane {match.group(1)}")
    else:
        fail(f"macro {name} ({master}) has no role")
    roles[name] = (role, box(inst.getBBox()))
if not roles:
    fail(f"no macros in {args.database}")

# Soft blockages: the port strips run the full length of a core edge, the rest are the
# channel mouths.
strips = []
mouths = []
for blockage in block.getBlockages():
    area = box(blockage.getBBox())
    if not blockage.isSoft():
        continue
    if area.height() >= 0.9 * core.height() or area.width() >= 0.9 * core.width():
        strips.append(area)
    else:
        mouths.append(area)
if len(strips) != 3:
    fail(f"{len(strips)} port strip blockages, expected the west, south and east strips")
strip_depth = min(min(area.width(), area.height()) for area in strips)
north_strip = kdb.DBox(core.left, core.top - strip_depth, core.right, core.top)

# group of a flop: its clock net is walked back through buffers and the port domain's test
# clock muxes to a group clock gate
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_\d+")
TEST_CLOCK_MUX = re.compile(r"u_core\.u_clkrst\.u_(ingest|egress)_clock_mux(_port|_ready)?\.u_cell")
GATE = re.compile(r"u_core\.u_clkrst\.u_gate_(\d)\.u_cell")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def input_net(inst, pin):
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm else None


group_of_net = {}


def clock_group(net):
    path = []
    group = -1
    for _ in range(64):
        if net is None:
            break
        if net.getName() in group_of_net:
            group = group_of_net[net.getName()]
            break
        path.append(net.getName())
        source = driver(net)
        if source is None:
            break
        inst = source.getInst()
        name = inst.getName()
        master = inst.getMaster().getName()
        if match := GATE.fullmatch(name):
            group = int(match.group(1))
            break
        if BUFFER.fullmatch(master):
            net = input_net(inst, "A")
        elif TEST_CLOCK_MUX.fullmatch(name):
            net = input_net(inst, "A1")
        else:
            break
    for name in path:
        group_of_net[name] = group
    return group


FLOP = re.compile(r"sg13g2_s?df\w*")
flops = collections.defaultdict(list)
others = []
for inst in insts:
    master = inst.getMaster()
    if master.isBlock() or master.isPad() or master.isFiller() or master.isCover():
        continue
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP"):
        continue
    if not inst.isPlaced():
        continue
    if not FLOP.fullmatch(master.getName()):
        others.append(box(inst.getBBox()))
        continue
    group = clock_group(input_net(inst, "CLK"))
    scan = master.findMTerm("SCD") is not None
    if scan and group < 0:
        fail(f"scan flop {inst.getName()} is clocked from no group clock gate")
    flops[group if scan else "unscanned"].append(box(inst.getBBox()))

if args.stitch_report:
    stitched = collections.Counter()
    with open(args.stitch_report) as report:
        for line in report:
            if match := re.match(r"chain (\d+) group (\d+) length (\d+)", line):
                stitched[int(match.group(2))] += int(match.group(3))
    for group in range(4):
        if stitched[group] != len(flops[group]):
            fail(f"group {group}: {len(flops[group])} flops behind its gate, "
                 f"{stitched[group]} in {args.stitch_report}")
for group in range(4):
    if not flops[group]:
        fail(f"no placed flops in scan group {group}; a placed database is needed")
    print(f"scan group {group}: {len(flops[group])} flops")
print(f"unscanned flops: {len(flops['unscanned'])}")

# drawing: one layer per item, styled below
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell(block.getName())
layers = {}


def shapes(name):
    if name not in layers:
        layers[name] = layout.layer(kdb.LayerInfo(len(layers) + 1, 0, name))
    return top.shapes(layers[name])


def text(string, size, vertical=False):
    region = kdb.TextGenerator.default_generator().text(string, layout.dbu, size)
    if vertical:
        region.transform(kdb.Trans(kdb.Trans.R90))
    return region


shapes("die").insert(die)
shapes("core").insert(core)
for inst in insts:
    if inst.getMaster().isPad() or inst.getMaster().isCover():
        shapes("pad").insert(box(inst.getBBox()))
for area in others:
    shapes("logic").insert(area)
for area in strips:
    shapes("strip").insert(area)
shapes("north").insert(north_strip)
for area in mouths:
    shapes("mouth").insert(area)
# flops drawn 1.5 um wider on each side, so that a lone flop still shows
for group, areas in flops.items():
    for area in areas:
        shapes(f"group_{group}").insert(area.enlarged(1.5, 1.5))
for (kind, label), area in roles.values():
    shapes(kind).insert(area)
    region = text(label, 50, area.height() > area.width())
    offset = kdb.DBox(area).center() - region.bbox().to_dtype(layout.dbu).center()
    shapes("text").insert(region.moved(offset.to_itype(layout.dbu)))

# legend to the east of the die
legend = [
    ("sample", "sample buffer pairs"),
    ("magsgn", "MagSgn pair"),
    ("melvlc", "MEL/VLC pair"),
    ("row_store", "row store"),
    ("strip", "port strip, soft blockage"),
    ("north", "north strip, open"),
    ("mouth", "channel mouth, soft blockage"),
] + [(f"group_{group}", f"scan group {group}, {len(flops[group]):,} flops") for group in range(4)] + [
    ("group_unscanned", f"unscanned, {len(flops['unscanned']):,} flops"),
    ("logic", "other cells"),
]
row = 120.0
swatch = 70.0
legend_x = die.right + 100.0
legend_y = die.top - 150.0
legend_right = legend_x
for index, (layer, label) in enumerate(legend):
    y = legend_y - index * row
    shapes(layer).insert(kdb.DBox(legend_x, y - swatch / 2, legend_x + swatch, y + swatch / 2))
    region = text(label, 56)
    corner = region.bbox().to_dtype(layout.dbu)
    offset = kdb.DVector(legend_x + swatch + 40 - corner.left, y - corner.center().y)
    region.move(offset.to_itype(layout.dbu))
    shapes("text").insert(region)
    legend_right = max(legend_right, region.bbox().to_dtype(layout.dbu).right)

# Styles by layer: fill colour, frame colour, dither pattern (0 solid, 1 hollow, 2 half,
# 5 hatched) and frame width at three times the final size. Later layers are drawn on top.
styles = {
    "die": (None, 0x606870, 1, 3),
    "pad": (0x384048, 0x505860, 0, 3),
    "core": (0x1c2228, 0x808890, 0, 3),
    "logic": (0x3a424a, 0x3a424a, 0, 0),
    "strip": (0xe0c060, 0xe0c060, 5, 3),
    "north": (None, 0xe0c060, 1, 3),
    "mouth": (0xd070a0, 0xd070a0, 5, 3),
    "sample": (0x3d6a8f, 0xa0c8e8, 0, 6),
    "magsgn": (0x7a5a9a, 0xd0b8f0, 0, 6),
    "melvlc": (0x3f7a5a, 0xa8e0c0, 0, 6),
    "row_store": (0x8a6a3a, 0xf0d0a0, 0, 6),
    "group_0": (0xff5050, 0xff5050, 0, 0),
    "group_1": (0x50e070, 0x50e070, 0, 0),
    "group_2": (0x50b0ff, 0x50b0ff, 0, 0),
    "group_3": (0xffb030, 0xffb030, 0, 0),
    "group_unscanned": (0xffffff, 0xffffff, 0, 0),
    "text": (0xf0f0f0, 0xf0f0f0, 0, 0),
}
view = klay.LayoutView()
view.set_config("background-color", "#101418")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for name, (fill, frame, dither, width) in styles.items():
    shapes(name)
    node = klay.LayerPropertiesNode()
    info = layout.get_info(layers[name])
    node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    if fill is not None:
        node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)

# Drawn at three times the size and averaged down, which smooths the text, then cut down to a
# 64-colour palette.
margin = die.width() * 0.01
area = kdb.DBox(die.left - margin, die.bottom - margin, legend_right + 2 * margin, die.top + margin)
height = args.size
width = round(height * area.width() / area.height())
full_colour = args.png + ".rgb.png"
view.save_image_with_options(full_colour, 3 * width, 3 * height, 1, 1, 1.0 / 3, area, False)
result = subprocess.run(["convert", full_colour, "-filter", "Box", "-resize", f"{width}x{height}",
                         "-dither", "None", "-colors", "64", "-strip", "PNG8:" + args.png])
os.remove(full_colour)
if result.returncode != 0:
    fail(f"convert failed on {full_colour}")
