# ============================================================================
# stream.py : GDS of a routed level from its DEF
# ============================================================================

import re
import sys

import pya

# The platform's technology gives the DEF layer map. LEF paths are absolute,
# since KLayout takes relative ones from the DEF's folder and then drops the
# vias with only a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cells come from their own GDS and stay instances. The DEF reader's outlines
# are emptied first, keeping its via cells.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# A cell that two GDS files hold (the kit cells inside a block's GDS) is
# overwritten, not added to, so its shapes are not doubled.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for gds in gds_files.split():
    layout.read(gds, merge)

out = pya.Layout()
out.dbu = layout.dbu
out_top = out.create_cell(design)
out_top.copy_tree(top)

allowed = re.compile(allow_empty) if allow_empty else None
errors = 0
for cell in out.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"stream: {cell.name} has no GDS and stays a black box")
        else:
            print(f"stream: ERROR {cell.name} has no GDS")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"stream: ERROR orphan cell {cell.name}")
        errors += 1

out.write(gds_file)
print(f"stream: {gds_file} with {out.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
