# DEF to GDS with the kit's cell layouts, cells kept as instances (klayout -zz -r, values by -rd)

import sys

import pya


# KLayout drops the message of sys.exit(text) and exits with 0.
def fail(message):
    sys.stderr.write(f"stream.py: {message}\n")
    sys.exit(1)


# The technology file names its LEF relative to the DEF's folder, and a DEF
# read from elsewhere loses its vias with only a warning. The LEFs are
# therefore given with their full paths.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"no cell {design} in {def_file}")

# The cells come in with their LEF shapes. They are cleared and filled from
# the kit's GDS, while the vias that the DEF made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

# A hardened block comes from its own GDS. Its library cells are emptied
# first, since they are already there, and its vias are renamed, since the
# DEF's vias of the same name can differ.
for path in globals().get("macro_gds", "").split():
    block = pya.Layout()
    block.read(path)
    top_name = block.top_cell().name
    for cell in block.each_cell():
        if cell.name.startswith("VIA"):
            cell.name = f"{top_name}_{cell.name}"
        elif cell.cell_index() != block.top_cell().cell_index():
            cell.clear()
    staged = f"{gds_file}.{top_name}.gds"
    block.write(staged)
    layout.read(staged)

# Black boxes (macros with no layout) stay empty.
black_boxes = set(globals().get("black_boxes", "").split())

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

errors = []
for cell in result.each_cell():
    if cell.name == design:
        continue
    if cell.is_empty() and cell.name not in black_boxes:
        errors.append(f"{cell.name} has no layout")
    if cell.parent_cells() == 0:
        errors.append(f"{cell.name} is not placed")
if errors:
    fail(f"{len(errors)} cells wrong, first {errors[0]}")

# Without timestamps the same DEF gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(gds_file, save_options)
print(f"stream.py: {gds_file} written, {result.cells()} cells")
