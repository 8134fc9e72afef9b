import klayout.db as db

# INPUTS
# Given on the command line with -rd: design_def, gds_out, lyt, lef_list,
# cell_gds, abstract_cells and top_name.
technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_list.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1

# DEF WITH LEF GEOMETRY
layout = db.Layout()
layout.read(design_def, options)
top_cell = layout.top_cell()
if top_cell.name != top_name:
    raise RuntimeError(f"stream: the DEF's top cell is {top_cell.name}, not {top_name}")

# CELL LAYOUTS
# Every standard cell takes its drawn layout in place of its LEF view.
library = db.Layout()
for path in cell_gds.split():
    library.read(path)
macro_names = set(abstract_cells.split())
missing = []
replaced = 0
for cell in layout.each_cell():
    # Vias that the DEF defines become cells of their own, named VIA_*.
    # The kit's memories have no layout. Their cells stay empty, as black boxes,
    # because their LEF pins drawn in the GDS stand within spacing of the wires
    # that reach them.
    if cell.name in macro_names:
        cell.clear()
        continue
    if cell.cell_index() == top_cell.cell_index() or cell.name.startswith("VIA_"):
        continue
    if not library.has_cell(cell.name):
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(library.cell(cell.name))
    replaced += 1
if missing:
    raise RuntimeError(f"stream: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

# PORT PINS
# The ports' pin shapes are drawn on their metal as well, so that each port
# label sits on metal.
for layer_index in list(layout.layer_indexes()):
    info = layout.get_info(layer_index)
    if info.datatype != config.pins_datatype:
        continue
    metal = layout.layer(info.layer, 0)
    top_cell.shapes(metal).insert(top_cell.shapes(layer_index))

layout.write(gds_out)
print(f"stream: {replaced} cells from their layouts, {len(macro_names)} macros as empty cells, wrote {gds_out}")
