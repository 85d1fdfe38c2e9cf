import sys

import klayout.db as db
import klayout.lay as lay

# The ungated and gated branches take the layout picture's colour of a unit that each one clocks.
BRANCHES = {
    "core_clk": ("core_clk, ungated", 0x1f77b4),
    "u_datapath_gate.u_cell": ("u_datapath_gate", 0x2ca02c),
    "u_neighbour_gate.u_cell": ("u_neighbour_gate", 0xff7f0e),
    "u_output_gate.u_cell": ("u_output_gate", 0xe377c2),
    "fabric_clk": ("fabric_clk", 0x9467bd),
}
UNKNOWN = 0x7f7f7f
WIDTH = 1600
dump, image, title = sys.argv[1:4]

# DUMP
boxes = {}
macros = []
cells = []
nets = []
registers = {}
for number, line in enumerate(open(dump), 1):
    fields = line.split()
    if fields[0] in ("die", "core") and len(fields) == 6:
        boxes[fields[0]] = db.Box(*map(int, fields[2:]))
    elif fields[0] == "macro" and len(fields) == 6:
        macros.append((fields[1], db.Box(*map(int, fields[2:]))))
    elif fields[0] == "cell" and len(fields) == 9:
        kind, name, master, branch, level, fanout, x, y = fields[1:]
        cells.append((kind, name, branch, db.Point(int(x), int(y))))
    elif fields[0] == "net" and len(fields) >= 7 and len(fields) % 2 == 1:
        name, branch, flag, driver, x, y, *loads = fields[1:]
        points = [db.Point(int(loads[k]), int(loads[k + 1])) for k in range(0, len(loads), 2)]
        nets.append((branch, flag, driver, db.Point(int(x), int(y)), points))
    elif fields[0] == "registers" and len(fields) == 3:
        registers[fields[1]] = int(fields[2])
    else:
        sys.exit(f"clock_picture: {dump} line {number} not understood: {line.strip()}")
if "die" not in boxes or "core" not in boxes or not cells or not nets or not registers:
    sys.exit(f"clock_picture: {dump} has no die, core, clock tree or register count")

# LAYERS
# Layers are drawn in the order listed, each with its fill, frame, dither pattern (0 solid, 1 hollow)
# and frame width in pixels. The branch with the most registers is drawn first, so that the smaller
# ones stay in sight.
branches = list(BRANCHES) + sorted(set(branch for branch, *rest in nets) - set(BRANCHES))
order = sorted(branches, key=lambda branch: -registers.get(branch, 0))


def colour(branch):
    return BRANCHES.get(branch, (branch, UNKNOWN))[1]


STYLES = ([("die", 0xf7f7f7, 0x000000, 0, 1), ("core", 0x000000, 0xa0a0a0, 1, 1)] +
          [(f"trunk {branch}", colour(branch), colour(branch), 0, 1) for branch in order] +
          [(f"leaf {branch}", colour(branch), colour(branch), 0, 1) for branch in order] +
          [("ram", 0xe4e4e4, 0x404040, 0, 2)] +
          [(f"marker {branch}", colour(branch), 0x000000, 0, 2) for branch in order] +
          [("symbol", 0x606060, 0x000000, 0, 1), ("label", 0x000000, 0x000000, 0, 1),
           ("note", 0x404040, 0x404040, 0, 1), ("label ground", 0xffffff, 0x000000, 0, 1),
           ("gate label", 0x000000, 0x000000, 0, 1)])
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("imd_clock_tree")
layers = {style[0]: layout.layer(number + 1, 0, style[0]) for number, style in enumerate(STYLES)}


def shapes(name):
    return top.shapes(layers[name])


# The default font's capitals are 0.7 um tall at magnification 1.
def glyphs(string, height):
    return db.TextGenerator.default_generator().text(string, layout.dbu, height * layout.dbu / 0.7)


def text(name, string, x, y, height, rotate=False):
    region = glyphs(string, height)
    if rotate:
        region.transform(db.Trans(1, False, 0, 0))
    shapes(name).insert(region.moved(x, y))


def diamond(centre, size):
    x, y, r = centre.x, centre.y, size // 2
    return db.Polygon([db.Point(x - r, y), db.Point(x, y + r), db.Point(x + r, y), db.Point(x, y - r)])


def triangle(centre, size):
    x, y, r = centre.x, centre.y, size // 2
    return db.Polygon([db.Point(x - r, y - r), db.Point(x, y + r), db.Point(x + r, y - r)])


def square(centre, size):
    return db.Box(centre.x - size // 2, centre.y - size // 2, centre.x + size // 2, centre.y + size // 2)


# SIZES
# Sizes are in pixels of a die 1100 pixels wide, which leaves room for the key in the image width.
die = boxes["die"]
pixel = die.width() // 1100
label_height = 14 * pixel
line_width = 2 * pixel

# FLOORPLAN
shapes("die").insert(die)
shapes("core").insert(boxes["core"])

# TRUNK NETS
# Each load is joined to its driver by an L, across first and then up or down. The nets that feed
# only leaf buffers are drawn one pixel wide, the nets nearer the root wider.
leaf_drivers = set(driver for branch, flag, driver, start, loads in nets if flag == "leaf")
leaf_points = set((point.x, point.y) for kind, name, branch, point in cells if name in leaf_drivers)
for branch, flag, driver, start, loads in nets:
    if flag == "leaf":
        continue
    width = 0 if all((load.x, load.y) in leaf_points for load in loads) else line_width
    for load in loads:
        shapes(f"trunk {branch}").insert(db.Path([start, db.Point(load.x, start.y), load], width))

# LEAF BUFFERS
for kind, name, branch, point in cells:
    if kind in ("buffer", "inverter") and name in leaf_drivers:
        shapes(f"leaf {branch}").insert(square(point, 5 * pixel))

# RAMS
# The RAMs cover the trunk lines, which cross them only as drawn Ls.
for name, box in macros:
    shapes("ram").insert(box)
    label = name.removeprefix("u_").removesuffix(".u_macro").replace("_", " ")
    width = glyphs(label, label_height).bbox().width()
    if box.height() > box.width():
        text("label", label, box.center().x + label_height // 2, box.center().y - width // 2, label_height, True)
    else:
        text("label", label, box.center().x - width // 2, box.center().y - label_height // 2, label_height)

# ROOTS AND RAM CLOCK PINS
gates = []
for kind, name, branch, point in cells:
    if kind == "ram":
        shapes(f"marker {branch}").insert(square(point, 9 * pixel))
    elif kind == "gate":
        shapes(f"marker {branch}").insert(diamond(point, 16 * pixel))
        gates.append((name, point))
    elif kind == "port":
        shapes(f"marker {branch}").insert(triangle(point, 16 * pixel))
        width = glyphs(name, label_height).bbox().width()
        text("label", name, point.x - width // 2, die.bottom - 30 * pixel, label_height)

# GATE NAMES
# Each name goes right, left, above or below its gate, wherever it covers no RAM and no other name,
# on a white ground over the lines. Gates that stand closer than their names, such as the root gates
# beside the clock pin, get their names stacked above and to the right, each with a leader line.
placed = [box.enlarged(2 * pixel, 2 * pixel) for name, box in macros]
for name, point in sorted(gates, key=lambda gate: (gate[1].x, -gate[1].y)):
    label = name.removeprefix("u_").split("_gate")[0].replace("_", " ")
    width = glyphs(label, label_height).bbox().width()
    gap = 12 * pixel
    step = label_height + 14 * pixel
    near = [(point.x + gap, point.y - label_height // 2), (point.x - gap - width, point.y - label_height // 2),
            (point.x - width // 2, point.y + gap), (point.x - width // 2, point.y - gap - label_height)]
    stacked = [(point.x + 3 * gap, point.y + gap + level * step) for level in range(1, 9)]
    spots = [db.Box(0, 0, width, label_height).moved(x, y) for x, y in near + stacked]
    free = [box for box in spots if not any(box.enlarged(5 * pixel, 5 * pixel).overlaps(other) for other in placed)]
    box = free[0] if free else spots[0]
    placed.append(box)
    if spots.index(box) >= len(near):
        shapes("gate label").insert(db.Path([point, db.Point(box.left - 4 * pixel, box.center().y)], 2 * pixel))
    shapes("label ground").insert(box.enlarged(4 * pixel, 4 * pixel))
    text("gate label", label, box.left, box.bottom, label_height)

# TITLE AND KEY
text("label", title, die.left, die.top + 14 * pixel, 18 * pixel)
key_x = die.right + 40 * pixel
row = 44 * pixel
y = die.top - 30 * pixel
text("label", "Branch", key_x, y, label_height)
for branch in branches:
    y -= row
    shapes(f"marker {branch}").insert(db.Box(key_x, y, key_x + 16 * pixel, y + 16 * pixel))
    text("label", BRANCHES.get(branch, (branch, UNKNOWN))[0], key_x + 28 * pixel, y + 2 * pixel, label_height)
    text("note", f"{registers.get(branch, 0):,} registers", key_x + 28 * pixel, y - 18 * pixel, 11 * pixel)
y -= row + 20 * pixel
text("label", "Symbol", key_x, y, label_height)
symbols = [
    ("trunk net", lambda centre: db.Path([centre - db.Vector(8 * pixel, 0), centre + db.Vector(8 * pixel, 0)],
                                         line_width)),
    ("trunk net to leaf buffers",
     lambda centre: db.Path([centre - db.Vector(8 * pixel, 0), centre + db.Vector(8 * pixel, 0)], 0)),
    ("leaf buffer", lambda centre: square(centre, 5 * pixel)),
    ("clock gate", lambda centre: diamond(centre, 16 * pixel)),
    ("clock port", lambda centre: triangle(centre, 16 * pixel)),
    ("RAM clock pin", lambda centre: square(centre, 9 * pixel)),
]
for name, symbol in symbols:
    y -= row
    shapes("symbol").insert(symbol(db.Point(key_x + 8 * pixel, y + 8 * pixel)))
    text("label", name, key_x + 28 * pixel, y + 2 * pixel, label_height)
y -= row
for line in ("A trunk net is drawn as an L", "from its driver to each load."):
    text("note", line, key_x, y, 11 * pixel)
    y -= 20 * pixel

# IMAGE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for number, (name, fill, frame, pattern, width) in enumerate(STYLES, 1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
extent = top.dbbox().enlarged(20 * pixel * layout.dbu, 20 * pixel * layout.dbu)
view.zoom_box(extent)
view.save_image(image, WIDTH, int(WIDTH * extent.height() / extent.width()))
