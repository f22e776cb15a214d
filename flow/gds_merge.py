# =============================================================================
# gds_merge.py
# Top GDS from its DEF, the kit cells and the lane
# =============================================================================
# Run by KLayout with -rd tech_file, in_def, design_name, cell_files,
# block_files, allow_empty and out_file.
#
# Reading a second GDS into a layout adds its shapes to cells of the same
# name, so the kit cells would be drawn twice, once from the kit and once
# from the lane's own GDS. The kit cells are therefore filled first, and a
# block's GDS is read with the cells that the top already holds skipped.

import re
import sys

import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options

# -----------------------------------------------------------------------------
# Top from its DEF, LEF cells emptied
# -----------------------------------------------------------------------------
layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design_name)
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()

# -----------------------------------------------------------------------------
# Kit cells
# -----------------------------------------------------------------------------
for name in cell_files.split():
    kit = pya.Layout()
    kit.read(name)
    for cell in kit.each_cell():
        target = layout.cell(cell.name)
        if target is not None and target.is_empty():
            target.copy_shapes(cell)

# Cells from the LEF are ghost cells, which any later read fills whatever the
# conflict rule says
for cell in layout.each_cell():
    if not cell.is_empty():
        cell.ghost_cell = False

# -----------------------------------------------------------------------------
# Hardened blocks
# -----------------------------------------------------------------------------
# The block's cell from the top's LEF is set aside, the block's GDS is read
# with every cell of a name that the top already holds skipped (kit cells and
# vias), and the top's instances are moved over to the block's own cell.
errors = 0
skip = pya.LoadLayoutOptions()
skip.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for name in block_files.split():
    probe = pya.Layout()
    probe.read(name)
    block_name = probe.top_cell().name
    placeholder = layout.cell(block_name)
    if placeholder is None:
        print(f"[ERROR] {name}: the top has no cell {block_name}")
        errors += 1
        continue
    placeholder.name = block_name + "_lef"
    layout.read(name, skip)
    block = layout.cell(block_name)
    moved = 0
    for parent in layout.each_cell():
        for inst in list(parent.each_inst()):
            if inst.cell_index == placeholder.cell_index():
                inst.cell_index = block.cell_index()
                moved += 1
    placeholder.delete()
    print(f"[INFO] {name}: {block_name} read, {moved} instances")

# -----------------------------------------------------------------------------
# Empty cells and output
# -----------------------------------------------------------------------------
allowed = re.compile(allow_empty) if allow_empty else None
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design_name).copy_tree(top)
for cell in output.each_cell():
    if cell.is_empty():
        if allowed is not None and allowed.match(cell.name):
            print(f"[WARNING] cell {cell.name} is empty, as allowed")
        else:
            print(f"[ERROR] cell {cell.name} is empty")
            errors += 1
output.write(out_file)
print(f"[INFO] wrote {out_file}, {errors} errors")
sys.exit(1 if errors else 0)
