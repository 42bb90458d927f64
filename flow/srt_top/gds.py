# The top's GDS from its final DEF: the platform's layer map, every cell kept as an instance of its
# own layout, and the tile's GDS for the eight tile instances. Run by KLayout with -rd for design,
# def_file, gds, tile_lef and tile_gds.
import os
import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in ("L", "SL")]
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]

# The technology's LEF paths count from the DEF's folder, so the list is given in full here.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs + [os.path.abspath(tile_lef)]

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    raise SystemExit(f"gds: the DEF has no cell {design}")

# cells from the DEF hold only their abstracts; vias keep their shapes
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for path in cell_gds:
    layout.read(path)
tile_options = db.LoadLayoutOptions()
tile_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(tile_gds, tile_options)

# every cell under the top needs a layout of its own
empty = sorted({layout.cell(index).name for index in top.called_cells()
                if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")})
if empty:
    raise SystemExit(f"gds: no layout for {len(empty)} cells: {' '.join(empty[:10])}")

# Pin shapes come on the pin datatype alone, and the DRC deck reads the drawn one, so the top's
# pin shapes are copied to the drawn datatype of their layer.
pin_datatype = 251
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == pin_datatype:
        shapes = top.shapes(index)
        copied += shapes.size()
        top.shapes(layout.layer(info.layer, 0)).insert(shapes)

# the top and what it calls, nothing else
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
result.write(gds)
print(f"gds: {design} with {len(top.called_cells())} cells, {copied} pin shapes copied to the drawn datatype")
