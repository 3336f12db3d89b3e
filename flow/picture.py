import re
import pya

# unit colours; units not listed are grey
colours = {
    "u_regen_filter": 0x1f77b4, "u_estimator": 0xff7f0e, "u_spreader": 0x2ca02c, "u_subtractor": 0xd62728,
    "u_sequencer": 0x9467bd, "u_ahb_regs": 0x8c564b, "u_cdc": 0xe377c2, "u_rx_intake": 0xbcbd22,
    "u_sym_intake": 0x17becf, "u_chip_buffer": 0x393b79, "u_sym_buffer": 0x637939, "spare": 0xff00ff,
}
other_colour = 0x909090
path_colours = [0xd62728, 0xff7f0e, 0x2ca02c, 0x1f77b4, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22, 0x000000]


def setting(name, default=""):
    value = globals().get(name, default)
    return value if value else default


# cells: "unit" draws them in unit colours, "pale" in faded ones under paths or overflow, "none" leaves them out
cell_style = setting("cells", "unit")
scale_um = float(setting("scale", "200"))
width = int(setting("width", "1500"))

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
properties = []


def layer(name, colour, pattern=0, frame=None, line_width=1):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
        props = pya.LayerPropertiesNode()
        props.source = "%d/0" % len(layers)
        props.fill_color = colour
        props.frame_color = colour if frame is None else frame
        props.dither_pattern = pattern
        props.width = line_width
        props.name = name
        properties.append(props)
    return layers[name]


def faded(colour):
    if cell_style != "pale":
        return colour
    red, green, blue = (colour >> 16) & 0xff, (colour >> 8) & 0xff, colour & 0xff
    red, green, blue = [int(value + 0.75 * (255 - value)) for value in (red, green, blue)]
    return (red << 16) | (green << 8) | blue


def die_layer():
    return layer("die", 0xffffff, 1, 0x000000)


def region_layer():
    return layer("region", 0xffffff, 1, 0x808080)


def keepout_layer():
    return layer("keepout", 0xff0000, 5)


def macro_layer(orientation):
    return layer("macro " + orientation, 0xc0c0c0 if orientation == "R0" else 0xa0a0a0, 0, 0x404040)


def cell_layer(unit):
    if unit not in colours:
        return layer("cells top", faded(other_colour), 0)
    return layer("cells " + unit, faded(colours[unit]), 0)


def pin_layer():
    return layer("pin", 0x000000, 0)


def overflow_layer():
    return layer("overflow", 0xff00ff, 0)


# with a frame line width of one pixel the view also marks each text origin with a dot
def text_layer():
    return layer("text", 0x000000, 1, line_width=0)


# floorplan
die = None
regions = []
units = []
for line in open(shapes):
    kind, label, *numbers = line.split()
    box = pya.Box(*[int(value) for value in numbers])
    if kind == "pin":
        top.shapes(pin_layer()).insert(box.enlarged(3000))
    elif kind == "die":
        die = box
        top.shapes(die_layer()).insert(box)
    elif kind == "region":
        regions.append((label, box))
        top.shapes(region_layer()).insert(box)
    elif kind == "keepout":
        top.shapes(keepout_layer()).insert(box)
    elif kind == "macro":
        top.shapes(macro_layer(label)).insert(box)
    elif kind == "cell" and cell_style != "none":
        if label not in units:
            units.append(label)
        top.shapes(cell_layer(label)).insert(box)

if die is None:
    raise RuntimeError("picture: no die line in %s" % shapes)

# one image pixel in layout units, with a margin of 2% around the die
# the view draws text in a fixed font of about 14 pixels at any zoom, so the legend is laid out in pixels
margin = die.width() // 50
pixel = (die.width() + 2 * margin) / width
row = round(20 * pixel)
swatch = round(12 * pixel)


def text(string, x, y):
    label = pya.Text(string, pya.Trans(round(x), round(y)))
    label.valign = pya.VAlign.VAlignCenter
    top.shapes(text_layer()).insert(label)


def text_width(string):
    return round(len(string) * 12 * pixel)


# overflow of the global route
overflow_count = 0
if setting("congestion"):
    for line in open(congestion):
        found = re.search(r"bbox = \( *([\d.]+), *([\d.]+) *\) - \( *([\d.]+), *([\d.]+) *\)", line)
        if found:
            x0, y0, x1, y1 = [round(float(value) * 1000) for value in found.groups()]
            box = pya.Box(x0, y0, x1, y1)
            # a routing cell is about five pixels wide, so each is drawn at least ten pixels across
            grow = max(0, round((10 * pixel - box.width()) / 2))
            top.shapes(overflow_layer()).insert(box.enlarged(grow))
            overflow_count += 1

# timing paths, worst drawn last so that it lies on top
timing_paths = []
if setting("paths"):
    for line in open(paths):
        words = line.split()
        if words[0] == "path":
            timing_paths.append({"rank": int(words[1]), "slack": float(words[2]), "start": words[3], "end": words[4], "points": []})
        elif words[0] == "point":
            timing_paths[-1]["points"].append(pya.Point(int(words[1]), int(words[2])))
    if not timing_paths:
        raise RuntimeError("picture: no paths in %s" % paths)


def path_layer(rank):
    return layer("path %d" % rank, path_colours[(rank - 1) % len(path_colours)], 0)


marker = round(4 * pixel)
for path in reversed(timing_paths):
    target = path_layer(path["rank"])
    top.shapes(target).insert(pya.Path(path["points"], round(2 * pixel)))
    start, end = path["points"][0], path["points"][-1]
    top.shapes(target).insert(pya.Box(start.x - marker, start.y - marker, start.x + marker, start.y + marker))
    top.shapes(target).insert(pya.Polygon.ellipse(pya.Box(end.x - marker, end.y - marker, end.x + marker, end.y + marker), 16))

# rank beside each endpoint, left out where an earlier one already stands
labels = []
for path in timing_paths:
    end = path["points"][-1]
    if all(abs(end.x - x) > 30 * pixel or abs(end.y - y) > 16 * pixel for x, y in labels):
        text(str(path["rank"]), end.x + 2 * marker, end.y)
        labels.append((end.x, end.y))

# region names, where they fit and no cells hide them
for name, box in regions:
    if cell_style != "unit" and text_width(name) < box.width() - 8 * pixel and box.height() > 16 * pixel:
        text(name, box.left + 4 * pixel, box.top - 10 * pixel)

# legend and scale below the die
y = die.bottom - margin - row / 2
x = die.left
if setting("title"):
    text(title, x, y)
    y -= row

bar = round(scale_um * 1000)
thickness = round(3 * pixel)
scale_layer = layer("scale", 0x000000, 0)
top.shapes(scale_layer).insert(pya.Box(x, round(y - thickness / 2), x + bar, round(y + thickness / 2)))
for tick in (x, x + bar):
    top.shapes(scale_layer).insert(pya.Box(tick - thickness // 2, round(y - 3 * thickness), tick + thickness // 2, round(y + 3 * thickness)))
text("%g um" % scale_um, x + bar + 8 * pixel, y)
y -= row

entries = []
for unit in colours:
    if unit in units:
        entries.append((cell_layer(unit), unit))
if any(unit not in colours for unit in units):
    entries.append((cell_layer("top"), "top-level cells"))
entries += [(macro_layer("R0"), "sram R0"), (macro_layer("MX"), "sram MX"), (region_layer(), "region"),
            (keepout_layer(), "keep-out"), (pin_layer(), "pin")]
if overflow_count:
    entries.append((overflow_layer(), "overflow, %d routing cells" % overflow_count))

column = swatch + round(30 * pixel) + max(text_width(label) for target, label in entries)
columns = max(1, die.width() // column)
for index, (target, label) in enumerate(entries):
    left = x + (index % columns) * column
    top.shapes(target).insert(pya.Box(left, round(y - swatch / 2), left + swatch, round(y + swatch / 2)))
    text(label, left + swatch + 8 * pixel, y)
    if index % columns == columns - 1 or index == len(entries) - 1:
        y -= row

for path in timing_paths:
    top.shapes(path_layer(path["rank"])).insert(pya.Box(x, round(y - swatch / 2), x + swatch, round(y + swatch / 2)))
    text("%2d  %.3f ns  %s to %s" % (path["rank"], path["slack"], path["start"], path["end"]), x + swatch + 8 * pixel, y)
    y -= row

# image of the die and legend at the given width
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-font-size", "2")
view.show_layout(layout, False)
view.clear_layers()
for props in properties:
    view.insert_layer(view.end_layers(), props)
view.max_hier()
frame = pya.Box(die.left - margin, round(y), die.right + margin, die.top + margin).to_dtype(layout.dbu)
height = round(width * frame.height() / frame.width())
view.save_image_with_options(image, width, height, 0, 1, 0, frame, False)
