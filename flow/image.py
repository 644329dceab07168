# Layout picture

import pya

# Read the DEF with its LEF views, cell outlines, pins and wires, leaving out the power grid
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_resolution_mode = 1
config.read_lef_with_def = False
config.produce_special_routing = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"
config.produce_placement_blockages = True

# Draw every level of the hierarchy and fit the die
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(layer_properties)
view.add_missing_layers()
view.max_hier()
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
view.save_image(png_file, 1600, int(1600 * box.height() / box.width()))
print(f"wrote {png_file}")
