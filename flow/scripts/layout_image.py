# klayout -b -r flow/scripts/layout_image.py -rd layout=DEF -rd lefs="LEF ..." -rd png=PNG [-rd size=PIXELS]
import os
import re
import shutil
import subprocess
import sys

import pya


def fail(message):
    print(f"layout_image: {message}", file=sys.stderr)
    sys.exit(1)


for name in ("layout", "lefs", "png"):
    if name not in globals():
        fail(f"no -rd {name}=... given")
for path in [layout] + lefs.split():
    if not os.path.isfile(path):
        fail(f"{path} is missing")
if shutil.which("convert") is None:
    fail("ImageMagick convert is not installed")
size = int(globals().get("size", 1000))

# die area and masters from the DEF, every master from the LEFs
macros = set()
for path in lefs.split():
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
masters = set()
units = None
corners = None
with open(layout) as def_file:
    in_components = False
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            corners = [int(value) for value in re.findall(r"-?\d+", line)]
        elif words[0] == "COMPONENTS":
            in_components = True
        elif words[0] == "END" and in_components:
            break
        elif in_components and words[0] == "-":
            masters.add(words[2])
if units is None or corners is None or len(corners) != 4:
    fail(f"no UNITS or rectangular DIEAREA in {layout}")
if not masters:
    fail(f"no COMPONENTS in {layout}")
if masters - macros:
    fail(f"no LEF given for {', '.join(sorted(masters - macros))}")
die = pya.DBox(*(value / units for value in corners))

# Every kit macro names a FOREIGN GDS cell. KLayout leaves such a cell empty by default and
# draws it as a frame with its name over the layout, so the LEF geometry is taken instead
# (mode 1).
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = False
options.lefdef_config.produce_obstructions = False
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False

# no instance frames, cell names, pin labels or grid
view = pya.LayoutView()
view.set_config("background-color", "#101418")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.set_config("ghost-cells-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
index = view.load_layout(layout, options, False)
view.max_hier()
layout_db = view.cellview(index).layout()
top = layout_db.top_cell()

# die, macro and pad outlines on layers of their own
top.shapes(layout_db.layer(pya.LayerInfo(1000, 0, "die"))).insert(die)
macro_shapes = top.shapes(layout_db.layer(pya.LayerInfo(1001, 0, "macro")))
pad_shapes = top.shapes(layout_db.layer(pya.LayerInfo(1002, 0, "pad")))
for inst in top.each_inst():
    if inst.cell.name.startswith("RM_IHPSG13"):
        macro_shapes.insert(inst.bbox())
    elif inst.cell.name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        pad_shapes.insert(inst.bbox())

# Styles by layer name: fill colour, frame colour, dither pattern (0 solid, 1 hollow, 2 half)
# and frame width at three times the final size. Later layers are drawn on top. Metal1 and the
# vias are left out because the cell rails and via arrays alias into stripes at this scale.
styles = [
    ("die", None, 0x808080, 1, 3),
    ("pad", 0x283038, 0x808890, 0, 3),
    ("Metal2", 0x58c058, 0x58c058, 0, 0),
    ("Metal3", 0xc058d0, 0xc058d0, 0, 0),
    ("Metal4", 0x6068d8, 0x6068d8, 0, 0),
    ("macro", 0x283038, 0xf0f0f0, 0, 6),
    ("Metal5", 0x40c0d0, 0x40c0d0, 0, 0),
    ("TopMetal1", 0xff8050, 0xff8050, 2, 1),
    ("TopMetal2", 0xffd860, 0xffd860, 2, 1),
]
view.clear_layers()
for name, fill, frame, dither, width in styles:
    infos = [layout_db.get_info(i) for i in layout_db.layer_indexes()
             if layout_db.get_info(i).name.split(".")[0] == name]
    if not infos:
        fail(f"no layer {name} in {layout}")
    for info in infos:
        node = pya.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        if fill is not None:
            node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)

# The layout is drawn at three times the size and averaged down in 3x3 pixel blocks, so the
# wiring shows its density and the straps' half stipple turns into a tint over it. Drawn
# straight at 1,000 pixels, every wire would fill its 2.6 um pixel and Metal4 would cover the
# core.
margin = die.width() * 0.01
full_colour = png + ".rgb.png"
view.save_image_with_options(full_colour, 3 * size, 3 * size, 1, 1, 1, die.enlarged(margin, margin), False)
result = subprocess.run(["convert", full_colour, "-filter", "Box", "-resize", f"{size}x{size}",
                         "-dither", "None", "-colors", "128", "-strip", "PNG8:" + png])
os.remove(full_colour)
if result.returncode != 0:
    fail(f"convert failed on {full_colour}")
