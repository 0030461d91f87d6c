# Placed layout as a small PNG, from a DEF and the LEFs that it needs
# klayout -zz -r scripts/layout_picture.py -rd def_file=X.def -rd lefs="A.lef B.lef" -rd out=X.png
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cell outlines only: the grid and the wires would hide the floorplan
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    properties.visible = False
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.set_config("cell-box-color", "#303080")
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(out, 900, 460)
