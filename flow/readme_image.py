# Layout picture of the assembled top

import re
import pya

BODY = {"tru_slice": pya.LayerInfo(201, 0), "tru_filter": pya.LayerInfo(202, 0)}
MACRO = pya.LayerInfo(203, 0)
LABEL = pya.LayerInfo(204, 0)
OUTLINE = pya.LayerInfo(200, 0)
DIE = pya.LayerInfo(205, 0)

# Read the top's DEF over the partitions' abstracts, with cell outlines and signal wires only
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_resolution_mode = 1
config.read_lef_with_def = False
config.produce_special_routing = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"
config.produce_placement_blockages = False
config.instance_property_name = "name"
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"read {def_file}: {top.name}, {layout.cells() - 1} cell types")

# Drop fill and decap cells, which would cover the top's logic, and the vias, which the power grid's
# special routes leave behind even when those routes are not read
dropped = [cell.cell_index() for cell in layout.each_cell() if re.match(r"(FILLER|DECAP|VIA_)", cell.name)]
for index in dropped:
    layout.delete_cell(index)
print(f"dropped {len(dropped)} fill, decap and via cell types")

# Find the size of every block macro in the LEFs
sizes = {}
for lef in lefs.split():
    text = open(lef).read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        if re.search(r"CLASS\s+BLOCK", body):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))

# Replace each partition's abstract by its body and the macros placed in its own DEF
dbu = layout.dbu
for partition_def in partition_defs.split():
    text = open(partition_def).read()
    design = re.search(r"^DESIGN\s+(\S+)", text, re.M).group(1)
    units = float(re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)", text, re.M).group(1))
    cell = layout.cell(design)
    if cell is None:
        raise SystemExit(f"{design} is not placed in {def_file}")
    body = cell.bbox()
    cell.clear_shapes()
    cell.shapes(layout.layer(BODY[design])).insert(body)
    macros = 0
    for name, x, y, orient in re.findall(r"^\s*-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                         text, re.M):
        if name not in sizes:
            continue
        width, height = sizes[name]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left = float(x) / units
        bottom = float(y) / units
        box = pya.DBox(left, bottom, left + width, bottom + height)
        cell.shapes(layout.layer(MACRO)).insert(box.to_itype(dbu))
        macros += 1
    print(f"{design}: body {body.width() * dbu:.3f} x {body.height() * dbu:.3f} um, {macros} macros")

# Name each partition instance and its orientation at its centre
orientations = {"r0": "R0", "r180": "R180", "m0": "MX", "m90": "MY"}
for instance in top.each_inst():
    if instance.cell.name in BODY:
        orientation = orientations.get(instance.trans.to_s().split()[0], "")
        name = f"{instance.property('name')} ({orientation})"
        top.shapes(layout.layer(LABEL)).insert(pya.Text(name, pya.Trans(instance.bbox().center())))
top.shapes(layout.layer(DIE)).insert(top.bbox())
top.shapes(layout.layer(OUTLINE)).clear()

# Set the colours: partitions pale, macros dark, top routes by layer pair under the top cells in grey
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-text-size", "6")
view.show_layout(layout, True)

styles = [
    (BODY["tru_slice"], "#3a6ea5", "#d6e4f2", 0),
    (BODY["tru_filter"], "#b5651d", "#f6e0c8", 0),
    (MACRO, "#1f3f66", "#5b7fa8", 0),
    (pya.LayerInfo(14, 0), "#7fbf9a", "#7fbf9a", 1),
    (pya.LayerInfo(16, 0), "#7fbf9a", "#7fbf9a", 1),
    (pya.LayerInfo(18, 0), "#e08a80", "#e08a80", 1),
    (pya.LayerInfo(20, 0), "#e08a80", "#e08a80", 1),
    (pya.LayerInfo(22, 0), "#a070c0", "#a070c0", 1),
    (pya.LayerInfo(24, 0), "#a070c0", "#a070c0", 1),
    (OUTLINE, "#606060", "#606060", 0),
    (DIE, "#000000", "#000000", 1),
    (LABEL, "#000000", "#000000", 1),
]
view.clear_layers()
for info, frame, fill, dither in styles:
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.frame_color = int(frame[1:], 16)
    props.fill_color = int(fill[1:], 16)
    props.dither_pattern = dither
    props.width = 1
    view.insert_layer(view.end_layers(), props)

# Draw every level and fit the die
view.max_hier()
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
width = int(image_width) if "image_width" in globals() else 900
view.save_image(png_file, width, int(width * box.height() / box.width()))
print(f"wrote {png_file}, {width} px wide")
