# GDS stream of a routed level

import pya

# Read the routed DEF with the kit's layer map and the given LEF views
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file} as {top.name}")

# Replace the LEF views of cells and blocks by their layouts
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_files.split():
    layout.read(path, cell_options)
    print(f"gds: merged {path}")

# Drop the library cells that the design does not place
for cell in [layout.cell(index) for index in layout.each_top_cell()]:
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Report cells that kept only their LEF view
used = set(top.called_cells())
abstract = sorted(layout.cell(index).name for index in used if layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell())
print(f"gds: {len(used)} cells below {top.name}, {len(abstract)} without a layout: {' '.join(abstract[:8])}")

layout.write(out_file)
print(f"gds: wrote {out_file}")
