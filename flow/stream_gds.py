import pya

# Variables come from klayout -rd: def_file, gds_file, technology_file,
# lef_files, cell_gds_files and black_boxes (the last three space separated).

technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
config = options.lefdef_config

# The technology's LEF paths count from the DEF's folder, so they are given in
# full here. Without its vias the routed DEF streams with warnings only.
config.lef_files = lef_files.split()

# Cells are read as empty placeholders and filled from the kit's GDS below,
# so the stream holds the library's own layout and no LEF abstract.
config.macro_resolution_mode = 2

# Placement blockages have no layer in the map and would land on an unused
# GDS layer number.
config.produce_placement_blockages = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# FILL THE CELLS
for path in cell_gds_files.split():
    layout.read(path)

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# CHECK
kept_empty = set(black_boxes.split())
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and cell.name not in kept_empty:
        empty.append(cell.name)
if empty:
    raise RuntimeError("cells without layout: " + ", ".join(sorted(empty)))

# The stream's BGNLIB and BGNSTR records would otherwise carry the time of
# writing, and two streams of one DEF would then have different digests.
# With timestamps off the date fields are written as zeros.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"stream: {gds_file}, {len(list(top.each_child_cell()))} masters under {top.name}")
