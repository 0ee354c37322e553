# ============================================================================
# gds_merge.py : final GDS from the routed DEF and cell layouts
# ============================================================================
# Run by KLayout (klayout -zz -r) with tech_file, def_file, lef_files,
# gds_files, top_name, out_file and allow_empty given by -rd.

import re
import sys

import pya

# ----------------------------------------------------------------------------
# Routed DEF
# ----------------------------------------------------------------------------
# LEF files are named in full, because the technology file's own paths
# count from the DEF's folder and a missed LEF loses the vias silently.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds_merge: the DEF has no cell {top_name}")

# The reader draws every macro from its LEF. Those shapes are cleared and
# the cells left as ghosts, to be filled from the layouts below.
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    cell.clear()
    cell.ghost_cell = True

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# A hardened block comes first with its own copies of the kit's cells, and
# cells that are already drawn are then skipped in the kit's files.
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_files.split():
    layout.read(path, gds_options)

# ----------------------------------------------------------------------------
# Top cell alone
# ----------------------------------------------------------------------------
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

allowed = re.compile(allow_empty) if allow_empty else None
missing = []
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index():
        continue
    if cell.is_empty() or cell.is_ghost_cell():
        if allowed is None or not allowed.fullmatch(cell.name):
            missing.append(cell.name)
if missing:
    sys.exit(f"gds_merge: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

# ----------------------------------------------------------------------------
# Pins as drawn metal
# ----------------------------------------------------------------------------
# The reader puts the top's pins on datatype 251 alone, and the kit's DRC
# deck reads metal on datatype 0, so each pin shape is copied there.
pin_datatype = 251
for index in merged.layer_indexes():
    info = merged.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawn = merged.layer(info.layer, 0)
    merged_top.shapes(drawn).insert(merged_top.shapes(index))

merged.write(out_file)
print(f"gds_merge: wrote {out_file}")
