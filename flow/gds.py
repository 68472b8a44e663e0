import sys
import tkinter

import klayout.db as db
import klayout.lay as lay

# SETTINGS
# Paths come from the flow's own settings, read by Tcl.
config = tkinter.Tcl()
config.eval("source flow/config.tcl")


def setting(name):
    return config.eval(f"set {name}")


def settings(name):
    return list(config.splitlist(setting(name)))


design_name = setting("design_name")
build_dir = setting("build_dir")
report_dir = setting("report_dir")
def_file = setting("stage_def(eco)")
gds_file = setting("stage_db(gds)")

# TECHNOLOGY
# The platform's .lyt gives the DEF layer map. It names the technology LEF
# relative to the DEF's folder, so the LEFs are given here by full path, or
# the streamed layout would lose its vias.
technology = db.Technology()
technology.load(setting("klayout_tech"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [setting("tech_lef")] + settings("cell_lefs") + settings("macro_lefs")

# DEF
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design_name)

# CELL LAYOUTS
# The DEF reader leaves an empty cell for every master and a cell for every
# via. The masters are cleared and filled from the kit's GDS, so that the
# cells stay instances of the library's own layouts.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in settings("cell_gds"):
    layout.read(gds)

# TOP CELL
# Only the design's tree is kept, which drops the library cells it does not use.
streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design_name).copy_tree(top)

# The platform ships no layout for its fakeram SRAMs. Their cells stay empty
# and are black boxes at sign-off.
errors = 0
sram_names = settings("macro_names")
for cell in streamed.each_cell():
    if cell.is_empty() and cell.name != design_name:
        if cell.name in sram_names:
            print(f"gds: {cell.name} has no layout in the platform and stays empty")
        else:
            print(f"gds: error: {cell.name} has no layout")
            errors += 1
streamed.write(gds_file)
print(f"gds: wrote {gds_file} with {sum(1 for _ in streamed.each_cell())} cells")

# PICTURE
# Only the signal layers M2 to M7 and the die outline are drawn. The cell
# layers and the M8 and M9 straps would cover the routing.
view = lay.LayoutView()
view.load_layout(gds_file, True)
view.max_hier()
drawn = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0), (235, 0)}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in drawn
    view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()
view.save_image(f"{report_dir}/6_final.png", 600, 375)

sys.exit(1 if errors else 0)
