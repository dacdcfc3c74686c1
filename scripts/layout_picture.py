# -----------------------------------------------------------------------------
# layout_picture.py  PNG of a DEF through KLayout
# -----------------------------------------------------------------------------
# Run as: klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd picture=FILE
#        -rd lefs="TECH.lef CELLS.lef ..."

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1/0)"

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1400, 1000)
