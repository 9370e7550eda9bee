# ----------------------------------------------------------------------
# picture.py
# Floorplan picture of the final placement
# ----------------------------------------------------------------------

import re
import sys
import klayout.db as db
import klayout.lay as lay

# KLayout ends with status 0 when a SystemExit carries a message, so an
# error is printed and the script exits with status 1.
def fail(message):
    print(f"picture: {message}", file=sys.stderr)
    sys.exit(1)

# ----------------------------------------------------------------------
# Masters
# ----------------------------------------------------------------------

# The DEF reader gives a LEF master no outline, so the sizes come from
# the LEFs read on their own.
masters = db.Layout()
for lef in lefs.split():
    masters.read(lef)
size = {cell.name: cell.bbox() for cell in masters.each_cell() if not cell.bbox().empty()}
row_height = min(box.height() for box in size.values())

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.dbu = 0.001
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.instance_property_name = 1

layout = db.Layout()
layout.read(design, options)
top = layout.top_cell()
die = top.bbox()

lane_instance, *slice_registers = slices.split()
slice_flop = re.compile(r"^(.*\.%s)\.(?:.*\.)?(?:%s)(?:\[\d+\])+"
                        % (lane_instance, "|".join(slice_registers)))

# Cells of the clock trunk, where the layout has one: the root, the
# centre and the H-tree nodes, named by their branch (c, c0, c01, ...)
trunk_name = re.compile(r"^clk_(root|centre|node_c[01]*)$")
trunk = {}

macros = []
cells = []
lanes = {}
for inst in top.each_inst():
    master = inst.cell.name
    if master.startswith("VIA_") or master.startswith("FILLER"):
        continue
    if master not in size:
        fail(f"no LEF master {master} for {inst.property(1)}")
    box = size[master].transformed(inst.trans)
    if box.height() > row_height:
        macros.append((master, box))
        continue
    cells.append(box)
    trunk_cell = trunk_name.match(str(inst.property(1)))
    if trunk_cell:
        trunk[trunk_cell.group(1)] = box.center()
    match = slice_flop.match(str(inst.property(1)))
    if match and master.startswith(("SDFH", "DFF")):
        lanes.setdefault(match.group(1), []).append(box)

if not macros or not lanes:
    fail(f"{len(macros)} macros and {len(lanes)} lanes of slice flops in {design}")
print(f"picture: {len(macros)} macros, {len(cells)} cells")
for lane, flops in sorted(lanes.items()):
    print(f"picture: {len(flops)} slice flops in {lane}")

picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("floorplan")
canvas.shapes(picture.layer(1, 0)).insert(die)

# ----------------------------------------------------------------------
# Cell density
# ----------------------------------------------------------------------

# Every cell but the fillers counts, in the bin that holds its centre.
bin_size = 16 * row_height
columns = -(-die.width() // bin_size)
rows = -(-die.height() // bin_size)
area = [0] * (columns * rows)
for box in cells:
    centre = box.center()
    column = min(centre.x // bin_size, columns - 1)
    row = min(centre.y // bin_size, rows - 1)
    area[row * columns + column] += box.area()

steps = [0.05, 0.20, 0.40, 0.60, 0.75, 0.90]
for index, value in enumerate(area):
    level = sum(value >= step * bin_size ** 2 for step in steps)
    if level:
        column, row = index % columns, index // columns
        box = db.Box(column * bin_size, row * bin_size, (column + 1) * bin_size, (row + 1) * bin_size)
        canvas.shapes(picture.layer(100 + level, 0)).insert(box & die)

# ----------------------------------------------------------------------
# Macros and slice flops
# ----------------------------------------------------------------------

for master, box in macros:
    canvas.shapes(picture.layer(2, 0)).insert(box)

for flops in lanes.values():
    for box in flops:
        canvas.shapes(picture.layer(3, 0)).insert(box)

# ----------------------------------------------------------------------
# Lane regions
# ----------------------------------------------------------------------

# The bands of the slice placement: east of the data macros, south of
# the setup macros, one band a lane from the south.
core_margin, west_space, south_space, north_space = (
    round(float(value) / layout.dbu) for value in region.split())
west = max(box.right for master, box in macros if master == "fakeram_256x128") + west_space
north = min(box.bottom for master, box in macros if master == "fakeram7_64x256") - north_space
south = die.bottom + core_margin + south_space
east = die.right - core_margin
band = (north - south) / len(lanes)
regions = [db.Box(west, round(south + lane * band), east, round(south + (lane + 1) * band))
           for lane in range(len(lanes))]
for region_box in regions:
    canvas.shapes(picture.layer(4, 0)).insert(region_box)

# Each lane's grid must lie in a band of its own, or the bands drawn are
# not those of the placement.
taken = set()
for lane, flops in lanes.items():
    grid = db.Box()
    for box in flops:
        grid += box
    found = [index for index, region_box in enumerate(regions) if grid.inside(region_box)]
    if len(found) != 1 or found[0] in taken:
        fail(f"slice flops of {lane} at {grid.to_dtype(layout.dbu)} lie in no lane region of their own")
    taken.add(found[0])

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# A pin on the south or west die edge gets a mark outside it. The supply
# pins are straps inside the die and stay out.
mark = 3000
pins = 0
for index in layout.layer_indexes():
    if not layout.get_info(index).name.endswith(".PIN"):
        continue
    for shape in top.shapes(index).each():
        box = shape.bbox()
        if box.bottom == die.bottom:
            box = db.Box(box.left, die.bottom - mark, box.right, die.bottom)
        elif box.left == die.left:
            box = db.Box(die.left - mark, box.bottom, die.left, box.top)
        else:
            continue
        canvas.shapes(picture.layer(5, 0)).insert(box)
        pins += 1
if not pins:
    fail(f"no pins on the south or west edge of {design}")
print(f"picture: {pins} pins on the south and west edges")

# ----------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------

# Each node is joined to its parent by straight runs, and the tap
# drivers, the last level, get a square.
def parent(name):
    if name == "centre":
        return "root"
    branch = name[len("node_"):]
    return "centre" if len(branch) == 2 else "node_" + branch[:-1]

line = 600
if trunk:
    if "root" not in trunk or "centre" not in trunk:
        fail(f"trunk cells of {design} lack the root or the centre")
    depth = max(len(name) for name in trunk if name.startswith("node_"))
    for name, centre in trunk.items():
        if name == "root":
            continue
        if parent(name) not in trunk:
            fail(f"trunk cell clk_{name} has no parent in {design}")
        start = trunk[parent(name)]
        corner = db.Point(centre.x, start.y)
        for a, b in ((start, corner), (corner, centre)):
            run = db.Box(min(a.x, b.x), min(a.y, b.y), max(a.x, b.x), max(a.y, b.y))
            canvas.shapes(picture.layer(6, 0)).insert(run.enlarged(line // 2, line // 2))
        if len(name) == depth:
            canvas.shapes(picture.layer(7, 0)).insert(db.Box(centre, centre).enlarged(4 * line, 4 * line))
    print(f"picture: clock trunk of {len(trunk)} cells")

# ----------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
view.max_hier_levels = 1

# Colours, each layer painted over those before it
#          layer  fill       edge       line width
styles = [(1,     "#0a1426", "#56667e", 1),    # die, cell area under 5%
          (101,   "#142840", "#142840", 1),    # cell area from 5% of a bin
          (102,   "#1d3f66", "#1d3f66", 1),    # from 20%
          (103,   "#275d93", "#275d93", 1),    # from 40%
          (104,   "#3179bd", "#3179bd", 1),    # from 60%
          (105,   "#4a9ee0", "#4a9ee0", 1),    # from 75%
          (106,   "#a6d8fb", "#a6d8fb", 1),    # from 90%
          (2,     "#7a7a7a", "#d0d0d0", 2),    # SRAM macros
          (3,     "#ff6a1a", "#ff6a1a", 1),    # slice flops
          (4,     None,      "#ffffff", 2),    # lane regions, edge only
          (5,     "#ffd400", "#ffd400", 1)]    # signal pins, outside the die
if trunk:
    styles += [(6, "#ff2bd6", "#ff2bd6", 1),       # clock trunk runs
               (7, "#ffffff", "#ff2bd6", 2)]       # clock taps
for layer, fill, edge, line_width in styles:
    properties = lay.LayerProperties()
    properties.source = f"{layer}/0@1"
    properties.fill_color = int((fill or edge)[1:], 16)
    properties.frame_color = int(edge[1:], 16)
    properties.dither_pattern = 0 if fill else 1
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)

target = die.enlarged(2 * mark, 2 * mark).to_dtype(picture.dbu)
height = round(int(width) * target.height() / target.width())
view.save_image_with_options(out, int(width), height, 0, 2, 0, target, False)
print(f"picture: wrote {out}, {width} x {height} pixels")
