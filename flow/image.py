# Layout picture

import pya

# Read the DEF with the LEF views it names
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False

# Draw every level of the hierarchy and fit the die
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
view.save_image(png_file, 1600, int(1600 * box.height() / box.width()))
print(f"wrote {png_file}")
