# GDS of the tile from its final DEF, by KLayout with -rd def_file and -rd gds. The platform's
# technology gives the layer map, and each cell stays an instance of the kit's own layout.
import os
import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = "srt_tile"

# The technology's LEF paths count from the DEF's folder, so the vias would be lost without the
# full paths given here.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    raise SystemExit(f"gds: the DEF holds no cell {design}")

# the cells' abstracts give way to their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for flavour in ("L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

empty = sorted({layout.cell(index).name for index in top.called_cells()
                if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")})
if empty:
    raise SystemExit(f"gds: {len(empty)} cells have no layout: {' '.join(empty[:10])}")

# Pin shapes are streamed on the pin datatype alone, and the DRC deck reads the drawn one, so each
# is copied to the drawn datatype of its layer.
pin_datatype = 251
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == pin_datatype:
        shapes = top.shapes(index)
        copied += shapes.size()
        top.shapes(layout.layer(info.layer, 0)).insert(shapes)

# the tile and the cells it places, nothing else
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
result.write(gds)
print(f"gds: {design} with {len(top.called_cells())} cells, {copied} pin shapes copied to the drawn datatype")
