# ----------------------------------------------------------------------
# stream.py
# GDS of the final DEF with the cell layouts
# ----------------------------------------------------------------------

import sys
import klayout.db as db

# KLayout ends with status 0 when a SystemExit carries a message, so an
# error is printed and the script exits with status 1.
def fail(message):
    print(f"stream: {message}", file=sys.stderr)
    sys.exit(1)

technology = db.Technology()
technology.load(tech)

# The platform's .lyt names its LEF relative to the flow's folder, so the
# reader gets every LEF by its full path instead.
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(design, options)

# ----------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------

# The cells drawn from LEF give way to the kit's layouts of the same name.
# The SRAM macros have no layout and keep their LEF pins and outline.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for library in cells.split():
    layout.read(library, merge)

top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {design}")

# The libraries bring every cell of the kit. Those that the design does
# not place go.
unused = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top_cell.cell_index()]
for index in unused:
    layout.prune_cell(index, -1)
print(f"stream: {len(unused)} unused library cells removed")

# ----------------------------------------------------------------------
# Block pins
# ----------------------------------------------------------------------

# The DEF's pins arrive on the pin purpose (datatype 251) alone. Each is
# copied onto the drawn metal, so that the wire ending on it meets metal.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawn = layout.layer(info.layer, 0)
    shapes = top_cell.shapes(index)
    top_cell.shapes(drawn).insert(shapes)
    copied += shapes.size()
print(f"stream: {copied} pin shapes copied onto drawn metal")

layout.write(out)
print(f"stream: wrote {out}")
