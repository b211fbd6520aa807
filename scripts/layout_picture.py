# Layout picture drawing

import re
import sys
import pya

geometry_file = globals()["geometry"]
png_file = globals()["png"]
width = int(globals().get("width", "900"))

# Colours and drawing order of each kind
styles = [
    ("filler", 0xf2f2f2, 0xf2f2f2, 0),
    ("logic", 0xcfcfcf, 0xcfcfcf, 0),
    ("none_register", 0x7d3c98, 0x7d3c98, 0),
    ("latch", 0x7d3c98, 0x7d3c98, 0),
    ("scan_register", 0x7d3c98, 0x7d3c98, 0),
    ("apb_register", 0x1e8449, 0x1e8449, 0),
    ("pix_register", 0xd35400, 0xd35400, 0),
    ("frl_register", 0x1f5fbf, 0x1f5fbf, 0),
    ("clock", 0xc0392b, 0xc0392b, 0),
    ("macro", 0x9fb3c8, 0x34495e, 0),
    ("spare", 0x000000, 0x000000, 0),
    ("spare_group", 0x000000, 0x000000, 1),
    ("macro_gate", 0xd81b60, 0xd81b60, 0),
    ("gate_mark", 0xd81b60, 0xd81b60, 1),
    ("spare_used", 0x00a651, 0x00a651, 0),
    ("used_mark", 0x00a651, 0x00a651, 1),
    ("core", 0x808080, 0x808080, 1),
    ("die", 0x000000, 0x000000, 1),
    ("pin", 0x000000, 0x000000, 0),
    ("label", 0x000000, 0x000000, 0),
]

# Read the geometry
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("frltx")
layers = {name: layout.layer(index + 1, 0) for index, (name, _, _, _) in enumerate(styles)}
die = None
pins = {}
for line in open(geometry_file):
    fields = line.split()
    if len(fields) != 6:
        sys.exit("picture: unparsed line: " + line.strip())
    kind, name = fields[0], fields[1]
    box = pya.DBox(*[float(value) for value in fields[2:]])
    if kind not in layers:
        sys.exit("picture: unknown kind " + kind)
    if kind == "die":
        die = box
    if kind == "pin":
        pins[name] = box
        continue
    top.shapes(layers[kind]).insert(box)
    if kind == "macro":
        match = re.match(r"u_(\w+?)\.gen_ram\\?\[(\d+)\\?\]", name)
        label = "%s %s" % (match.group(1), match.group(2)) if match else name
        rotation = 1 if box.height() > box.width() else 0
        text = pya.DText(label.replace("_", " "), pya.DTrans(rotation, False, box.center().x, box.center().y))
        text.size = 2.4
        text.halign = pya.HAlign.HAlignCenter
        text.valign = pya.VAlign.VAlignCenter
        top.shapes(layers["label"]).insert(text)
if die is None:
    sys.exit("picture: the geometry has no die")

# Draw each pin as a tick out of its edge
# Pins are a fraction of a micron, so each gets a tick of 3 um, and each run of pins of one
# interface gets one label.
tick = 3.0
interfaces = {"apb": "apb", "phy": "phy", "pkt": "packet", "vid": "video", "scan": "test", "test": "test"}
placed = []
for name, box in pins.items():
    centre = box.center()
    distances = {
        "west": centre.x - die.left, "east": die.right - centre.x,
        "south": centre.y - die.bottom, "north": die.top - centre.y}
    side = min(distances, key=distances.get)
    if side == "west":
        mark = pya.DBox(die.left - tick, centre.y - 0.09, die.left, centre.y + 0.09)
    elif side == "east":
        mark = pya.DBox(die.right, centre.y - 0.09, die.right + tick, centre.y + 0.09)
    elif side == "south":
        mark = pya.DBox(centre.x - 0.09, die.bottom - tick, centre.x + 0.09, die.bottom)
    else:
        mark = pya.DBox(centre.x - 0.09, die.top, centre.x + 0.09, die.top + tick)
    top.shapes(layers["pin"]).insert(mark)
    prefix = name.split("_")[0]
    if name.endswith("_clk") or name.endswith("_rst_n"):
        interface = prefix + " clk, rst"
    else:
        interface = interfaces.get(prefix, name)
    if name in ("scan_clk",):
        interface = "test"
    position = centre.y if side in ("west", "east") else centre.x
    placed.append((side, position, interface))

# Label each run of pins
runs = []
for side, position, interface in sorted(placed):
    if runs and runs[-1][0] == side and runs[-1][3] == interface and position - runs[-1][2] < 12.0:
        runs[-1][2] = position
    else:
        runs.append([side, position, position, interface])
# Labels along the north and south edges that would overlap go up or down a row.
character = 0.7 * 1.8
ends = {}
for side, first, last, interface in runs:
    middle = (first + last) / 2
    if side in ("west", "east"):
        x = die.left - tick - 0.8 if side == "west" else die.right + tick + 0.8
        text = pya.DText(interface, pya.DTrans(pya.DPoint(x, middle)))
        text.halign = pya.HAlign.HAlignRight if side == "west" else pya.HAlign.HAlignLeft
        text.valign = pya.VAlign.VAlignCenter
    else:
        half = character * len(interface) / 2
        row = 0
        while ends.get((side, row), -1e9) > middle - half - 1.0:
            row += 1
        ends[(side, row)] = middle + half
        offset = tick + 0.8 + 2.4 * row
        y = die.top + offset if side == "north" else die.bottom - offset
        text = pya.DText(interface, pya.DTrans(pya.DPoint(middle, y)))
        text.halign = pya.HAlign.HAlignCenter
        text.valign = pya.VAlign.VAlignBottom if side == "north" else pya.VAlign.VAlignTop
    text.size = 1.8
    top.shapes(layers["label"]).insert(text)

# Draw the legend under the die
legend = [
    ("frl_register", "frl_clk"), ("pix_register", "pix_clk"), ("apb_register", "apb_clk"),
    ("none_register", "other"), ("clock", "tree"), ("logic", "logic"),
    ("macro", "macros"), ("macro_gate", "macro gates"), ("spare_group", "spares"),
    ("used_mark", "spares in use")]
x = die.left
y = die.bottom - 9.0
for kind, words in legend:
    top.shapes(layers[kind]).insert(pya.DBox(x, y - 0.9, x + 1.8, y + 0.9))
    text = pya.DText(words, pya.DTrans(pya.DPoint(x + 2.6, y)))
    text.size = 1.8
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(layers["label"]).insert(text)
    x += 2.6 + character * len(words) + 4.0

# Set up the view
view = pya.LayoutView()
index = view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", "1.6")
view.set_config("text-color", "#000000")
view.set_config("text-font", "1")
colours = {name: (fill, frame, dither) for name, fill, frame, dither in styles}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current().dup()
    name = styles[node.source_layer - 1][0]
    fill, frame, dither = colours[name]
    node.fill_color = 0xff000000 | fill
    node.frame_color = 0xff000000 | frame
    node.dither_pattern = dither
    node.width = 2 if name in ("die", "core", "spare_group", "gate_mark", "used_mark") else 1
    node.name = name
    view.set_layer_properties(iterator, node)
    iterator.next()
view.max_hier()

# Draw it
frame = pya.DBox(die.left - 20.0, die.bottom - 12.0, die.right + 20.0, die.top + 10.0)
view.zoom_box(frame)
height = int(width * frame.height() / frame.width())
view.save_image(png_file, width, height)
print("picture: wrote %s at %d x %d" % (png_file, width, height))
