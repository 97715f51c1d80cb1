# Renders a placed or routed DEF to a PNG with KLayout, for the README.
# Run as: klayout -zz -rd def=FILE -rd lefs=A.lef,B.lef -rd out=FILE.png -rd width=800 -r flow/bin/layout_picture.py
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [path for path in lefs.split(",") if path]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_placement_blockages = False

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(globals()["def"], options, True)
view.max_hier()

# Straps hide the placement, so the picture leaves the upper metals out.
hidden = ("Metal1", "Metal5", "TopMetal", "Via", "TopVia")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if any(name in properties.source for name in hidden):
        properties.visible = False
    layer.next()

box = view.active_cellview().cell.dbbox()
size = int(width)
height = max(1, int(size * box.height() / box.width()))
view.zoom_box(box)
view.save_image(out, size, height)
