# =============================================================================
# merge_gds.py : routed DEF merged with the cells' GDS
# =============================================================================

import re
import sys

import pya

# Variables from the command line: def_file, lef_files, gds_files, tech_file,
# out_file, allow_empty (a pattern of cells that may have no layout).
lefs = lef_files.split()
cell_gds = gds_files.split()
empty_ok = re.compile(allow_empty) if allow_empty else None

# -----------------------------------------------------------------------------
# Routed design
# -----------------------------------------------------------------------------
# The LEF paths are given whole, because the technology file's own are
# relative and would lose every via of a DEF read from another folder.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# -----------------------------------------------------------------------------
# Cell layouts
# -----------------------------------------------------------------------------
# The abstracts from LEF are emptied and each is filled again from its GDS.
# Vias generated from the DEF stay as they are.
abstract = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        if not cell.name.startswith("via"):
            abstract.add(cell.name)
            cell.clear()

# A partition's GDS holds the kit's cells again, so a cell read twice is
# replaced, never drawn twice.
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_gds:
    layout.read(path, cell_options)

missing = []
for name in sorted(abstract):
    cell = layout.cell(name)
    if cell is not None and cell.is_empty() and not (empty_ok and empty_ok.match(name)):
        missing.append(name)
if missing:
    print("cells without a layout: " + " ".join(missing))
    sys.exit(1)

# -----------------------------------------------------------------------------
# Write the design's own tree
# -----------------------------------------------------------------------------
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(top)
result.write(out_file)
print("wrote %s: %d cells under %s" % (out_file, len(list(result.each_cell())), top.name))
