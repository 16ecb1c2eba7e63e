# klayout -b -r flow/scripts/layout_image.py -rd layout=DEF -rd lefs="LEF ..." -rd png=PNG
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (1000/0)"

view = pya.LayoutView()
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.load_layout(layout, options, True)
view.max_hier()

# the supply straps on TopMetal1 and TopMetal2 would hide the cells and wiring below
layer = view.begin_layers()
while not layer.at_end():
    if "TopMetal" in layer.current().source or "TopMetal" in layer.current().name:
        layer.current().visible = False
    layer.next()
view.zoom_fit()
view.save_image(png, 1200, 1200)
