# ----------------------------------------------------------------------
# layout_picture.py    PNG of a placed or routed DEF, drawn by KLayout
# ----------------------------------------------------------------------
#
# klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd lefs="A B" -rd png=OUT [-rd width=800]
#     [-rd hide="M1 M2"]

import pya

def_file = globals().get("def")
lef_files = lefs.split()
png_file = png
size = int(globals().get("width", "800"))
hidden = globals().get("hide", "").split()

# LEF paths must be absolute, since KLayout reads them from the DEF's folder
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# View with every layer shown
view = pya.LayoutView()
cell_view = view.load_layout(def_file, options, True)
view.max_hier()

# Hidden layers
# On the top the dense lower layers and the grid hide the floorplan at a
# small size, so a picture of it can leave them out.
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name if properties.source_name else ""
    if any(name == hidden_name or name.startswith(hidden_name + ".") for hidden_name in hidden):
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
outline = view.cellview(cell_view).layout().top_cell().dbbox()
height = int(size * outline.height() / outline.width())
view.zoom_box(outline)
view.save_image(png_file, size, height)
print("layout_picture: wrote %s (%d x %d)" % (png_file, size, height))
