# Layout picture of one level from its DEF: placement beside routing

import os
import re
import shutil
import subprocess
import sys

import pya


def fail(message):
    sys.stderr.write(f"layout_picture: FAIL {message}\n")
    sys.exit(1)


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"-rd {name}=... is required")
    return value


def_file = setting("def_file")
lef_files = setting("lefs").split()
image = setting("image")
small_image = setting("small_image", "")
title = setting("title", "")
gap_label = setting("gap_label", "")
width_px = int(setting("width", "1200"))
small_width_px = int(setting("small_width", "640"))

# masters
masters = {}
for path in lef_files:
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    text = open(path).read()
    for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
        kind = re.search(r"^\s*CLASS\s+([A-Z ]+?)\s*;", body, re.M)
        if size and kind:
            masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1))

# DEF: outline, components, pins and placement blockages
if not os.path.isfile(def_file):
    fail(f"{def_file} is missing")
dbu_per_um = 1000
die = []
cells = []
macros = []
pins = []
blockages = []
section = ""
statement = ""
with open(def_file) as handle:
    for line in handle:
        if not section:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu_per_um = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = list(zip(numbers[0::2], numbers[1::2]))
            elif re.match(r"(COMPONENTS|PINS|BLOCKAGES) ", line):
                section = line.split()[0]
            elif line.startswith("NETS "):
                break
            continue
        if line.startswith("END " + section):
            section = ""
            continue
        statement += line
        if not line.rstrip().endswith(";"):
            continue
        text, statement = statement, ""
        if section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             text, re.S)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if master not in masters:
                fail(f"{def_file}: master {master} of {name} is in none of the LEFs")
            width, height, kind = masters[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (int(x), int(y), int(x) + round(width * dbu_per_um), int(y) + round(height * dbu_per_um))
            if kind.startswith("BLOCK"):
                macros.append((name.replace("\\", ""), master, box))
            elif kind not in ("CORE SPACER", "CORE WELLTAP") and not master.startswith(("FILLER", "DECAP", "TAPCELL")):
                cells.append(box)
        elif section == "PINS":
            use = re.search(r"\+\s+USE\s+(\w+)", text)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            name = re.match(r"\s*-\s+(\S+)", text).group(1)
            for x, y in re.findall(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                pins.append((name, int(x), int(y)))
        elif section == "BLOCKAGES" and "PLACEMENT" in text:
            for numbers in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                blockages.append(tuple(int(value) for value in numbers))
if len(die) == 2:
    (x0, y0), (x1, y1) = die
    die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
if len(die) < 4 or not cells or not pins:
    fail(f"{def_file}: no outline, cells or pins read")

# signal routing, without the supply nets
#
# The reader is asked for routing alone. Its instances would draw fill and taps
# over the whole core, so the cells above come from the DEF text instead.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [path for path in lef_files]
config.read_lef_with_def = False
config.produce_special_routing = False
config.produce_via_geometry = False
for flag in ("produce_lef_pins", "produce_obstructions", "produce_cell_outlines", "produce_placement_blockages",
             "produce_regions", "produce_pins", "produce_labels", "produce_net_names", "produce_fills"):
    setattr(config, flag, False)
routed = pya.Layout()
routed.read(def_file, options)
routed_top = routed.top_cell()
routing_layers = {}
for index in routed.layer_indexes():
    name = routed.get_info(index).name
    if re.fullmatch(r"M\d+", name) and not routed_top.shapes(index).is_empty():
        routing_layers[name] = index
if not routing_layers:
    fail(f"{def_file}: no signal routing read")

# picture layout
picture = pya.Layout()
picture.dbu = 1.0 / dbu_per_um
top = picture.create_cell("picture")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = picture.layer(pya.LayerInfo(len(layers) + 1, 0, name))
    return layers[name]


die_polygon = pya.Polygon([pya.Point(x, y) for x, y in die])
die_box = die_polygon.bbox()
span = max(die_box.width(), die_box.height())
text_size = span * 0.016
tick = span * 0.012

# The view's stroke font is about 0.9 of its size wide per character.
CHARACTER = 0.9
extent = pya.Box(die_box)


def text_box(text, x, y, size, align="center", rotate=False):
    lines = text.split("\n")
    length = max(len(line) for line in lines) * size * CHARACTER
    depth = len(lines) * size * 1.6
    start = {"left": 0, "center": -length / 2, "right": -length}[align]
    if rotate:
        return pya.Box(round(x - depth / 2), round(y + start), round(x + depth / 2), round(y + start + length))
    return pya.Box(round(x + start), round(y - depth / 2), round(x + start + length), round(y + depth / 2))


def label(text, x, y, size, name, align="center", rotate=False):
    """A text of the view's stroke font. Returns its length along the line."""
    text_object = pya.Text(text, pya.Trans(pya.Trans.R90 if rotate else pya.Trans.R0, round(x), round(y)))
    text_object.size = round(size)
    text_object.font = 2
    text_object.halign = {"left": pya.Text.HAlignLeft, "center": pya.Text.HAlignCenter,
                          "right": pya.Text.HAlignRight}[align]
    text_object.valign = pya.Text.VAlignCenter
    top.shapes(layer(name)).insert(text_object)
    global extent
    extent += text_box(text, x, y, size, align, rotate)
    return max(len(line) for line in text.split("\n")) * size * CHARACTER


def short_name(name):
    return re.sub(r"(\.u_sram)?\.u_macro$", "", name)


def draw_outline(shift, fill="macro"):
    top.shapes(layer("die")).insert(die_polygon.moved(shift))
    for name, master, (x0, y0, x1, y1) in macros:
        top.shapes(layer(fill)).insert(pya.Box(x0, y0, x1, y1).moved(shift))


def draw_macro_labels(shift):
    for name, master, (x0, y0, x1, y1) in macros:
        width, height = x1 - x0, y1 - y0
        rotate = height > 2 * width
        along, across = (height, width) if rotate else (width, height)
        lines = [short_name(name), master]
        size = min(text_size, along * 0.85 / (max(len(line) for line in lines) * CHARACTER),
                   across * 0.7 / (len(lines) * 1.5))
        label("\n".join(lines), (x0 + x1) / 2 + shift.x, (y0 + y1) / 2 + shift.y, size, "macro_text",
              rotate=rotate)


def pin_edges():
    """Each pin on the die edge nearest to it, with the outward direction."""
    points = list(die_polygon.each_point_hull())
    edges = [pya.Edge(point, points[(index + 1) % len(points)]) for index, point in enumerate(points)]
    placed = []
    for name, x, y in pins:
        nearest = None
        for edge in edges:
            low = min(edge.p1.x, edge.p2.x) if edge.dy() == 0 else min(edge.p1.y, edge.p2.y)
            high = max(edge.p1.x, edge.p2.x) if edge.dy() == 0 else max(edge.p1.y, edge.p2.y)
            along = x if edge.dy() == 0 else y
            if not low <= along <= high:
                continue
            distance = edge.distance_abs(pya.Point(x, y))
            if nearest is None or distance < nearest[0]:
                nearest = (distance, edge)
        if nearest is None:
            fail(f"pin {name} at ({x}, {y}) lies beside no edge of the die")
        edge = nearest[1]
        horizontal = edge.dy() == 0
        at = edge.p1.y if horizontal else edge.p1.x
        probe = pya.Point(x, at - 2) if horizontal else pya.Point(at - 2, y)
        outward = 1 if die_polygon.inside(probe) else -1
        placed.append((name, (horizontal, at, outward), x if horizontal else y))
    return placed


def edge_box(side, low, high, near, far):
    horizontal, at, outward = side
    if horizontal:
        return pya.Box(low, at + outward * near, high, at + outward * far)
    return pya.Box(at + outward * near, low, at + outward * far, high)


def draw_pins(placed, shift):
    for name, side, along in placed:
        box = edge_box(side, along - tick * 0.03, along + tick * 0.03, 0, tick)
        top.shapes(layer("pin")).insert(box.moved(shift))


def pin_runs(placed):
    """Runs of neighbouring pins on one edge that share a prefix (req, rsp,
    mem_fill, ...). A prefix that holds most pins is split one word further."""
    def prefix(name, words):
        return "_".join(re.sub(r"\[\d+\]$", "", name).split("_")[:words])
    counts = {}
    for name, _, _ in placed:
        counts[prefix(name, 1)] = counts.get(prefix(name, 1), 0) + 1
    runs = []
    for name, side, along in sorted(placed, key=lambda pin: (pin[1], pin[2])):
        key = prefix(name, 1)
        if counts[key] > 0.3 * len(placed):
            key = prefix(name, 2)
        if runs and runs[-1][0] == key and runs[-1][1] == side:
            runs[-1][3] = along
        else:
            runs.append([key, side, along, along])
    return runs


def place_pin_labels(runs):
    """A spot for each run's label, the widest runs first: along the edge
    over the run where that is free, else across the edge and moved aside as
    little as keeps it clear of the labels already placed."""
    size = text_size * 0.7
    base = tick * 1.37 + size * 0.5
    inside = pya.Region(die_polygon)
    taken = []
    spots = []
    for key, side, first, last in sorted(runs, key=lambda run: run[2] - run[3]):
        horizontal, at, outward = side
        middle = (first + last) / 2
        tries = []
        for row in range(2):
            distance = base + size * 0.6 + row * size * 1.7
            x, y = (middle, at + outward * distance) if horizontal else (at + outward * distance, middle)
            tries.append((x, y, "center", not horizontal))
        for step in range(10):
            position = middle + (step + 1) // 2 * (1 if step % 2 else -1) * size * 1.4
            x, y = (position, at + outward * base) if horizontal else (at + outward * base, position)
            tries.append((x, y, "left" if outward > 0 else "right", horizontal))
        for x, y, align, rotate in tries:
            box = text_box(key, x, y, size, align, rotate)
            if (inside & pya.Region(box)).is_empty() and not any(box.overlaps(other) for other in taken):
                taken.append(box)
                spots.append((key, x, y, size, align, rotate))
                break
        else:
            print(f"layout_picture: no room for the label of pins {key}")
    return spots


def draw_pin_groups(runs, spots, shift):
    near = tick * 1.25
    for key, side, first, last in runs:
        inset = min(tick * 0.2, (last - first) * 0.1)
        bracket = edge_box(side, first + inset, max(last - inset, first + inset + 1), near, near + tick * 0.12)
        top.shapes(layer("pin")).insert(bracket.moved(shift))
    for key, x, y, size, align, rotate in spots:
        label(key, x + shift.x, y + shift.y, size, "pin_text", align=align, rotate=rotate)


def note(text, x, y):
    size = text_size * 1.4
    length = len(text) * size * CHARACTER
    top.shapes(layer("note_box")).insert(pya.Box(round(x - length / 2 - size * 0.5), round(y - size),
                                                 round(x + length / 2 + size * 0.5), round(y + size)))
    label(text, x, y, size, "note_text")


def draw_gap_label(shift):
    """Names the widest free band between rows of macros, such as the spine."""
    if not gap_label:
        return
    rows = sorted({(box[1], box[3]) for _, _, box in macros})
    best = None
    for bottom, top_edge in rows:
        above = [row[0] for row in rows if row[0] >= top_edge]
        if above and (best is None or min(above) - top_edge > best[1] - best[0]):
            best = (top_edge, min(above))
    if best:
        note(gap_label, die_box.left + die_box.width() * 0.25 + shift.x, (best[0] + best[1]) / 2 + shift.y)


def draw_notch_label(shift):
    for piece in (pya.Region(die_box) - pya.Region(die_polygon)).each():
        box = piece.bbox()
        if box.width() > span * 0.1 and box.height() > span * 0.1:
            note("notch", box.center().x + shift.x, box.center().y + shift.y)


# placement panel
origin = pya.Vector(0, 0)
top.shapes(layer("core")).insert(die_polygon)
for x0, y0, x1, y1 in blockages:
    top.shapes(layer("blockage")).insert(pya.Box(x0, y0, x1, y1))
cell_shapes = top.shapes(layer("cell"))
for box in cells:
    cell_shapes.insert(pya.Box(*box))
draw_outline(origin)
placed_pins = pin_edges()
runs = pin_runs(placed_pins)
spots = place_pin_labels(runs)
draw_pins(placed_pins, origin)
draw_pin_groups(runs, spots, origin)
draw_macro_labels(origin)
draw_gap_label(origin)
draw_notch_label(origin)

# routed panel, beside a tall die and under a wide one
panel = pya.Box(extent)
if die_box.height() >= die_box.width():
    offset = pya.Vector(panel.width() + span * 0.05, 0)
else:
    offset = pya.Vector(0, -(panel.height() + text_size * 5))
top.shapes(layer("core")).insert(die_polygon.moved(offset))
for name, index in routing_layers.items():
    top.shapes(layer(name)).insert(routed_top.shapes(index), pya.ICplxTrans(offset))
draw_outline(offset, fill="macro_outline")
draw_pins(placed_pins, offset)
draw_pin_groups(runs, spots, offset)
draw_macro_labels(offset)

# titles and legend
design = title or os.path.basename(def_file)
numbers = sorted(int(name[1:]) for name in routing_layers)
title_y = extent.top + text_size * 1.5
label(f"{design}  placement", die_box.left, title_y, text_size * 1.3, "title", align="left")
label(f"{design}  routing M{numbers[0]} to M{numbers[-1]}", die_box.left + offset.x, title_y + offset.y,
      text_size * 1.3, "title", align="left")
legend_y = extent.bottom - text_size * 1.5
legend_x = die_box.left
legend = [("cell", "standard cells"), ("macro", "macros"), ("blockage", "placement blockages"), ("pin", "signal pins")]
legend += [(f"M{number}", f"M{number}") for number in numbers]
for name, text in legend:
    top.shapes(layer(name)).insert(pya.Box(legend_x, legend_y - text_size * 0.5, legend_x + text_size * 1.6,
                                           legend_y + text_size * 0.5))
    legend_x += text_size * 2.2 + label(text, legend_x + text_size * 2.2, legend_y, text_size, "title",
                                        align="left") + text_size * 1.5
label(f"die {die_box.width() / dbu_per_um:.1f} x {die_box.height() / dbu_per_um:.1f} um, north up, "
      f"supply nets hidden", die_box.left, legend_y - text_size * 2, text_size, "title", align="left")

# view
styles = {
    "core": ("#f4f4f1", "#f4f4f1", 0, 0),
    "blockage": ("#a8a8a8", "#a8a8a8", 5, 0),
    "cell": ("#2f6fb0", "#2f6fb0", 0, 0),
    "macro": ("#f6dfb0", "#8a5a00", 0, 2),
    "macro_outline": ("#8a5a00", "#8a5a00", 1, 2),
    "die": ("#404040", "#404040", 1, 2),
    "pin": ("#d62728", "#d62728", 0, 0),
    "pin_text": ("#a01010", "#a01010", 0, 1),
    "macro_text": ("#3a2600", "#3a2600", 0, 1),
    "note_box": ("#ffffff", "#505050", 0, 1),
    "note_text": ("#303030", "#303030", 0, 1),
    "title": ("#202020", "#202020", 0, 1),
}
wire_colours = ["#9ecae1", "#a1d99b", "#fdae6b", "#bcbddc", "#fc9272", "#e7d87d", "#dadaeb", "#d9d9d9"]
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.show_layout(picture, False)
view.clear_layers()
order = ["core", "blockage", "cell"] + [f"M{number}" for number in numbers] + \
        ["macro", "macro_outline", "die", "pin", "pin_text", "macro_text", "note_box", "note_text", "title"]
for name in order:
    if name not in layers:
        continue
    node = pya.LayerPropertiesNode()
    node.source = f"{picture.get_info(layers[name]).layer}/0@1"
    if name in styles:
        fill, frame, pattern, width = styles[name]
    else:
        fill = frame = wire_colours[(int(name[1:]) - 2) % len(wire_colours)]
        pattern, width = 0, 0
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()
bounds = (extent + top.bbox()).to_dtype(picture.dbu)
bounds = bounds.enlarged(bounds.width() * 0.015, bounds.width() * 0.015)
height_px = round(width_px * bounds.height() / bounds.width())
os.makedirs(os.path.dirname(os.path.abspath(image)), exist_ok=True)
view.save_image_with_options(image, width_px, height_px, 0, 2, 0, bounds, False)
print(f"layout_picture: {image} {width_px} x {height_px} px, {len(cells)} cells, {len(macros)} macros, "
      f"{len(pins)} pins, routing on {', '.join(f'M{number}' for number in numbers)}")

# small copy for the repository: a palette PNG
if small_image:
    if shutil.which("convert"):
        subprocess.run(["convert", image, "-resize", f"{small_width_px}x", "-colors", "64", f"PNG8:{small_image}"],
                       check=True)
    else:
        small_height = round(small_width_px * bounds.height() / bounds.width())
        view.save_image_with_options(small_image, small_width_px, small_height, 0, 2, 0, bounds, False)
    print(f"layout_picture: {small_image}")
