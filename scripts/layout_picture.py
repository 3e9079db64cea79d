# Layout picture
# Run as: klayout -zz -r scripts/layout_picture.py -rd boxes=BOXES -rd out=PNG
# BOXES comes from scripts/layout_picture.tcl. Cells are coloured by unit, north up.

from collections import Counter, deque

import pya

WIDTH = 960
MARGIN_UM = 12.0
BACKGROUND = "#15171d"

# Units by instance name
# Synthesis keeps the hierarchy in register names only, so the logic between takes the
# unit of the registers it feeds (or, failing that, of its drivers).
UNITS = [
    ("channel input", "#ff8c1a", ["u_stream_in."]),
    ("Gram array", "#ffd92e", ["u_gram_array."]),
    ("Gram buffer", "#a6e22e", ["u_gram_buf."]),
    ("register file", "#36d6f0", ["u_factor.u_ctx_rf."]),
    ("factorization", "#4a7dff", ["u_factor."]),
    ("R buffer", "#b266ff", ["u_r_buf."]),
    ("R output", "#ff4fd8", ["u_stream_out."]),
    ("register ring", "#2fbf5a", ["u_ring_node.", "u_ring_reset.", "u_core_reset."]),
]
HOLD = ("hold buffers", "#6b6f7a")
CLOCK = ("clock tree", "#f2f2f2")
OTHER = ("other", "#40444f")
CLOCK_PREFIXES = ("clkbuf", "clkload", "clock_delay", "core_clk_", "ring_clk_", "cts")
SRAM_NAMES = [("u_gram_buf.u_bank[%d]" % bank, "Gram %d" % bank) for bank in range(4)] + \
             [("u_r_buf.g_bank[%d]" % bank, "R %d" % bank) for bank in range(2)]


def unit_of(name, master):
    if name.startswith("hold"):
        return HOLD[0]
    if name.startswith(CLOCK_PREFIXES) or master.startswith("ICG"):
        return CLOCK[0]
    for unit, _, prefixes in UNITS:
        if name.startswith(tuple(prefixes)):
            return unit
    return None


# Read the boxes
die = core = None
pins, macros, cells, clock_lines = [], [], [], []
with open(boxes) as source:
    for line in source:
        kind, *fields = line.split()
        if kind == "die":
            die = [float(value) for value in fields]
        elif kind == "core":
            core = [float(value) for value in fields]
        elif kind == "pin":
            pins.append((fields[0], [float(value) for value in fields[1:5]]))
        elif kind == "macro":
            macros.append((fields[0], [float(value) for value in fields[1:5]]))
        elif kind == "cell":
            name, master = fields[0], fields[1]
            box = [float(value) for value in fields[2:6]]
            outputs = [int(net) for net in fields[6].split(",") if net != "-"]
            inputs = [int(net) for net in fields[7].split(",") if net != "-"]
            cells.append([name, master, box, outputs, inputs, unit_of(name, master)])
        elif kind == "clock":
            clock_lines.append((fields[0], fields[1], [float(value) for value in fields[2:6]]))
print("layout_picture: %d cells, %d SRAMs, %d pins, %d clock links" % (len(cells), len(macros), len(pins), len(clock_lines)))

# Give unnamed logic the unit of the cells it feeds, then of its drivers
drivers, loads = {}, {}
for index, cell in enumerate(cells):
    for net in cell[3]:
        drivers.setdefault(net, []).append(index)
    for net in cell[4]:
        loads.setdefault(net, []).append(index)
for edges, links in ((lambda cell: cell[4], drivers), (lambda cell: cell[3], loads)):
    queue = deque(index for index, cell in enumerate(cells) if cell[5] not in (None, HOLD[0], CLOCK[0]))
    while queue:
        index = queue.popleft()
        for net in edges(cells[index]):
            for other in links.get(net, []):
                if cells[other][5] is None:
                    cells[other][5] = cells[index][5]
                    queue.append(other)
counts = Counter(cell[5] or OTHER[0] for cell in cells)
print("layout_picture: " + ", ".join("%s %d" % item for item in counts.most_common()))

# Build a layout of the picture
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
colours = {}


def layer(name, colour):
    if name not in colours:
        colours[name] = (layout.layer(len(colours) + 1, 0, name), colour)
    return colours[name][0]


def box(values):
    return pya.DBox(*values)


placed = []


def label(text, x, y, height, name="labels", upright=True):
    generator = pya.TextGenerator.default_generator()
    region = generator.text(text, layout.dbu, height / 0.7)
    if not upright:
        region.transform(pya.Trans(pya.Trans.R90))
    extent = region.bbox()
    shift = pya.Trans(int(x / layout.dbu - extent.center().x), int(y / layout.dbu - extent.center().y))
    backing = extent.enlarged(int(0.6 / layout.dbu)).transformed(shift)

    # Move a label down past any label it would cover
    while any(backing.overlaps(other) for other in placed):
        step = pya.Trans(0, -int((height + 1.5) / layout.dbu))
        shift = step * shift
        backing = backing.transformed(step)
    placed.append(backing)
    top.shapes(layer(name + " backing", BACKGROUND)).insert(backing)
    top.shapes(layer(name, "#ffffff")).insert(region.transformed(shift))


# Die, core and cells
top.shapes(layer("die", "#22252e")).insert(box(die))
for unit, colour, _ in UNITS:
    layer(unit, colour)
for unit, colour in (HOLD, CLOCK, OTHER):
    layer(unit, colour)
for name, master, values, _, _, unit in cells:
    top.shapes(layer(unit or OTHER[0], None)).insert(box(values))

# SRAMs
for name, values in macros:
    top.shapes(layer("SRAM", "#2b3550")).insert(box(values))
    title = next((text for prefix, text in SRAM_NAMES if name.startswith(prefix)), "SRAM")
    label(title, (values[0] + values[2]) / 2, (values[1] + values[3]) / 2, 4.5)

# Planned clock tree from the pin
# The trunk is drawn wide. The links from the gate roots to the clusters of clock gates
# are left out, because at this size they hide the units.
for net, master, values in clock_lines:
    if net.startswith("core_clk_gate_cluster"):
        continue
    if not master.startswith(("BUF", "INV", "ICG", "HB", "fakeram")):
        continue
    trunk = net.startswith("core_clk_trunk") or net == "core_clk"
    path = pya.DPath([pya.DPoint(values[0], values[1]), pya.DPoint(values[2], values[3])], 1.3 if trunk else 0.3)
    top.shapes(layer("clock trunk" if trunk else "clock branches", "#ffffff" if trunk else "#c8c8c8")).insert(path)

# Pins, grown outwards so that they read at this scale
for name, values in pins:
    if name.startswith("s_axis"):
        colour = "#ff8c1a"
    elif name.startswith("m_axis"):
        colour = "#ff4fd8"
    elif name in ("core_clk", "ring_clk"):
        colour = "#fff27a"
    else:
        colour = "#2fbf5a"
    x0, y0, x1, y1 = values
    grown = [x0 - (2.5 if x0 <= die[0] else 0.3), y0 - (2.5 if y0 <= die[1] else 0.3),
             x1 + (2.5 if x1 >= die[2] else 0.3), y1 + (2.5 if y1 >= die[3] else 0.3)]
    top.shapes(layer("pins " + colour, colour)).insert(box(grown))

# Unit labels at the median of each unit's cells
for unit, _, _ in UNITS:
    xs = sorted((cell[2][0] + cell[2][2]) / 2 for cell in cells if cell[5] == unit)
    ys = sorted((cell[2][1] + cell[2][3]) / 2 for cell in cells if cell[5] == unit)
    if xs:
        label(unit, xs[len(xs) // 2], ys[len(ys) // 2], 3.6)

# Clock entry and edge notes
clock_pin = next((values for name, values in pins if name == "core_clk"), None)
if clock_pin:
    x = (clock_pin[0] + clock_pin[2]) / 2
    top.shapes(layer("clock entry", "#ffffff")).insert(pya.DBox(x - 1.5, die[1] - 4.5, x + 1.5, die[1] - 1.5))
    label("core_clk", x + 9.5, die[1] - 7.5, 3.6, "edge labels")
west = [values for name, values in pins if name.startswith("s_axis")]
east = [values for name, values in pins if name.startswith("m_axis")]
if west:
    label("s_axis", die[0] - 7.0, sum(v[1] for v in west) / len(west), 3.6, "edge labels", upright=False)
if east:
    label("m_axis", die[2] + 7.0, sum(v[1] for v in east) / len(east), 3.6, "edge labels", upright=False)
label("ring, scan, resets", (die[0] + die[2]) / 2, die[1] - 7.5, 3.6, "edge labels")

# Draw the layers, last ones on top
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for name, (index, colour) in colours.items():
    info = layout.get_info(index)
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d@1" % (info.layer, info.datatype)
    node.name = name
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0
    node.width = 1 if name not in ("SRAM",) else 2
    if name == "SRAM":
        node.frame_color = 0x9aa7c7
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", BACKGROUND)
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
extent = pya.DBox(die[0] - MARGIN_UM, die[1] - MARGIN_UM, die[2] + MARGIN_UM, die[3] + MARGIN_UM)
height = int(round(WIDTH * extent.height() / extent.width()))
view.zoom_box(extent)
view.save_image(out, WIDTH, height)
print("layout_picture: wrote %s (%d x %d)" % (out, WIDTH, height))
