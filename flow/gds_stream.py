# ==============================================================================
# gds_stream.py : GDS of the routed design from the kit's cell layouts
# ==============================================================================
# klayout -zz -r flow/gds_stream.py -rd tech=LYT -rd design=DEF -rd lefs=A,B
#     -rd gds=A,B -rd top=NAME -rd out=FILE [-rd png=FILE -rd width=PIXELS]

import os
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# LEF paths in the technology file count from the DEF's folder, so the views
# are given here with absolute paths.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split(",") if path]
options.lefdef_config.read_lef_with_def = False

# Placement blockages have no layer in the kit, and the reader would put
# them on a free GDS number (14/0).
options.lefdef_config.produce_placement_blockages = False

layout = pya.Layout()
layout.read(design, options)
top_cell = layout.cell(top)

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------
# The abstracts from LEF are emptied and the kit's layouts read over them.
# Both SRAM layouts hold the same bit cells and DFFs, so a cell read again
# replaces its first copy instead of adding a second set of shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in gds.split(","):
    if path:
        layout.read(path, gds_options)

# ------------------------------------------------------------------------------
# Port shapes
# ------------------------------------------------------------------------------
# The DEF reader puts port shapes on the pin datatype (16) alone. They are
# copied to the drawing datatype (20), and each port's name is also placed as
# a label (datatype 5) and a pin text, so that the decks see metal and LVS
# finds the port.
metals = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
copied = 0
for name, number in metals.items():
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    drawing = layout.layer(number, 20)
    label = layout.layer(number, 5)
    shapes = top_cell.shapes(pin)
    for shape in shapes.each():
        if shape.is_text():
            top_cell.shapes(label).insert(shape.text)
        elif not shape.is_null():
            top_cell.shapes(drawing).insert(shape.polygon)
            copied += 1
print("gds_stream: %d port shapes copied to drawing" % copied)

# ------------------------------------------------------------------------------
# Checks and output
# ------------------------------------------------------------------------------
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(top_cell)
errors = 0
for cell in output.each_cell():
    if cell.name != top and cell.is_empty():
        print("gds_stream: cell %s has no layout" % cell.name)
        errors += 1
output.write(out)
print("gds_stream: %s written, %d cells without layout" % (out, errors))

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# Metal layers only, drawn from the GDS with the kit's colours.
if "png" in globals():
    view = pya.LayoutView()
    view.load_layout(out, True)
    view.load_layer_props(os.path.join(os.path.dirname(tech), technology.layer_properties_file))
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    shown = {(number, 20) for number in metals.values()} | {(235, 4)}
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        node.visible = (node.source_layer, node.source_datatype) in shown
        view.set_layer_properties(iterator, node)
        iterator.next()
    view.zoom_fit()
    box = view.cellview(0).cell.dbbox()
    pixels = int(globals().get("width", "1200"))
    view.save_image(png, pixels, max(1, int(pixels * box.height() / box.width())))
    print("gds_stream: %s drawn" % png)
sys.exit(1 if errors else 0)
