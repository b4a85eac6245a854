import os
import sys
import tempfile

import klayout.db as db

top = os.environ["DESIGN_TOP"]
partition = os.environ.get("PARTITION_MASTER", "")
partition_gds = os.environ.get("PARTITION_GDS", "")
lefs = [os.path.join(os.environ["PLATFORM_DIR"], "lef", "sg13g2_tech.lef"),
        os.path.join(os.environ["PLATFORM_DIR"], "lef", "sg13g2_stdcell.lef")] + os.environ["MACRO_LEFS"].split()
library_gds = [os.path.join(os.environ["PLATFORM_DIR"], "gds", "sg13g2_stdcell.gds")] + os.environ["MACRO_GDS"].split()
if bool(partition) != bool(partition_gds):
    sys.exit("error: PARTITION_MASTER and PARTITION_GDS go together")
for path in library_gds + ([partition_gds] if partition_gds else []):
    if not os.path.exists(path):
        sys.exit(f"error: {path} is missing")

technology = db.Technology()
technology.load(os.path.join(os.environ["PLATFORM_DIR"], "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = os.path.join(os.environ["PLATFORM_DIR"], "sg13g2.map")

# routed block from its DEF, the library cells emptied for their GDS
layout = db.Layout()
layout.read(os.path.join(os.environ["RESULT_DIR"], "6_final.def"), options)
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
library_cells = set()
for path in library_gds:
    before = {cell.name for cell in layout.each_cell()}
    layout.read(path)
    library_cells |= {cell.name for cell in layout.each_cell()} - before
    library_cells |= before - {top}

# A partition's GDS brings its own copies of the kit cells and its own via cells. The via cells are renamed, because
# the block's vias of the same name can differ, and the rest overwrite their identical or empty namesakes.
renamed = 0
if partition:
    partition_layout = db.Layout()
    partition_layout.read(partition_gds)
    if partition_layout.cell(partition) is None:
        sys.exit(f"error: {partition_gds} has no cell {partition}")
    for cell in partition_layout.each_cell():
        if cell.name != partition and (cell.name.startswith("VIA_") or cell.name not in library_cells):
            cell.name = f"{partition}_{cell.name}"
            renamed += 1
    with tempfile.TemporaryDirectory(dir=os.environ["RESULT_DIR"]) as scratch:
        renamed_gds = os.path.join(scratch, f"{partition}.gds")
        partition_layout.write(renamed_gds)
        merge = db.LoadLayoutOptions()
        merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
        layout.read(renamed_gds, merge)

# keep only the block's own tree
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(layout.cell(top))
errors = 0
for cell in output.each_cell():
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT"):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is an orphan")
        errors += 1
if partition:
    partition_cell = output.cell(partition)
    if partition_cell is None or partition_cell.is_empty():
        print(f"error: the partition cell {partition} is missing or empty")
        errors += 1
output.write(os.path.join(os.environ["RESULT_DIR"], "6_final.gds"))
print(f"cells {output.cells()} partition_cells_renamed {renamed} errors {errors}")
sys.exit(1 if errors else 0)
