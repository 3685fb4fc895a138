import math
import os
import re
import sys

import pya

lef_files = os.environ["LEF_FILES"].split()
def_file = os.environ["DEF_FILE"]
png_file = os.environ["PNG_FILE"]
legend_file = os.environ["LEGEND_FILE"]
picture_width = int(os.environ["PICTURE_WIDTH"])
margin = float(os.environ["PICTURE_MARGIN"])
legend_strip = float(os.environ["PICTURE_LEGEND"])


# The script runner takes SystemExit with a message as a success.
def fail(message):
    print(f"placement picture: {message}", file=sys.stderr)
    sys.exit(1)


# UNIT COLOURS
# Units are named by the first component of the flat instance name, and a
# queue's units by the first two. Cells the flow adds have no hierarchy in
# their names, while synthesis names its top-level cells _<number>_. The
# spare cells and their ties (spare_*) are shown apart from the other cells
# that the flow adds.
units = [
    ("walker", "#e6194b"),
    ("edge_setup", "#3cb44b"),
    ("tile_test", "#4363d8"),
    ("die_split", "#f032e6"),
    ("input_stage", "#ffe119"),
    ("range_stage", "#42d4f4"),
    ("configuration", "#bfef45"),
    ("reset_stages", "#fabed4"),
    ("queue[0].die_queue", "#f58231"),
    ("queue[0].writer", "#ffd8b1"),
    ("queue[1].die_queue", "#911eb4"),
    ("queue[1].writer", "#dcbeff"),
    ("queue[2].die_queue", "#469990"),
    ("queue[2].writer", "#aaffc3"),
    ("queue[3].die_queue", "#9a6324"),
    ("queue[3].writer", "#fffac8"),
    ("top level", "#808000"),
    ("flow", "#5a5a5a"),
    ("spare cells", "#e8e8e8"),
]
colours = dict(units)
macro_colour = "#ffffff"
halo_colour = "#c0c0c0"


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        if name.startswith("spare_"):
            return "spare cells"
        return "top level" if re.fullmatch(r"_\d+_", name) else "flow"
    if re.fullmatch(r"queue\[\d+\]", parts[0]):
        return ".".join(parts[:2])
    return parts[0]


# LIBRARY CELL SIZES
sizes = {}
blocks = set()
for lef in lef_files:
    with open(lef) as stream:
        text = stream.read()
    for master, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        width, height = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)", body).groups()
        sizes[master] = (float(width), float(height))
        if re.search(r"\bCLASS\s+BLOCK\b", body):
            blocks.add(master)

# PLACED COMPONENTS
with open(def_file) as stream:
    text = stream.read()
dbu = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
die_points = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text).group(1)
die_coords = [int(value) for value in re.findall(r"-?\d+", die_points)]
die = pya.Box(min(die_coords[0::2]), min(die_coords[1::2]), max(die_coords[0::2]), max(die_coords[1::2]))

start = re.search(r"^COMPONENTS\s+\d+\s*;", text, re.M)
end = re.search(r"^END\s+COMPONENTS", text, re.M)
statements = text[start.end():end.start()].split(";")

cells = []
macros = []
unplaced = 0
for statement in statements:
    component = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
    if not component:
        continue
    name = component.group(1).replace("\\", "")
    master = component.group(2)
    location = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
    if not location:
        unplaced += 1
        continue
    if master not in sizes:
        fail(f"no LEF macro {master} for {name}")
    x, y = int(location.group(1)), int(location.group(2))
    width, height = (round(size * dbu) for size in sizes[master])
    if location.group(3) in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(x, y, x + width, y + height)
    if master in blocks:
        halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
        macros.append((name, box, [int(value) for value in halo.groups()] if halo else None))
    else:
        cells.append((unit_of(name), box))

# Unit check
unknown = sorted({unit for unit, _ in cells} - set(colours))
if unknown:
    fail("no colour for units " + ", ".join(unknown))

# HALOS
fallback_halo = os.environ.get("MACRO_HALO")
for index, (name, box, halo) in enumerate(macros):
    if halo is None:
        if not fallback_halo:
            fail(f"{name} has no halo in the DEF and MACRO_HALO is unset")
        macros[index] = (name, box, [round(float(fallback_halo) * dbu)] * 4)

# DRAWING
layout = pya.Layout()
layout.dbu = 1.0 / dbu
cell = layout.create_cell("placement")
layer_of = {unit: layout.layer(number + 1, 0) for number, (unit, _) in enumerate(units)}
die_layer = layout.layer(100, 0)
macro_layer = layout.layer(101, 0)
halo_layer = layout.layer(102, 0)
text_layer = layout.layer(103, 0)

cell.shapes(die_layer).insert(die)

# Cells and macros
for unit, box in cells:
    cell.shapes(layer_of[unit]).insert(box)
for name, box, halo in macros:
    cell.shapes(macro_layer).insert(box)
    cell.shapes(halo_layer).insert(pya.Box(box.left - halo[0], box.bottom - halo[1],
                                           box.right + halo[2], box.top + halo[3]))

# MACRO LABELS
# The view's scalable font advances about 0.83 of the text size per
# character. Labels and legend columns are sized from that.
char_width = 0.83
for name, box, _ in macros:
    long_side, short_side = max(box.width(), box.height()), min(box.width(), box.height())
    size = min(round((long_side - 2 * dbu) / (char_width * len(name))), round(0.15 * short_side))
    rotation = 1 if box.height() > box.width() else 0
    label = pya.Text(name, pya.Trans(rotation, False, box.center().x, box.center().y), size, -1)
    label.halign = pya.HAlign.HAlignCenter
    label.valign = pya.VAlign.VAlignCenter
    cell.shapes(text_layer).insert(label)

# LEGEND
text_size = round(1.1 * dbu)
swatch = round(1.6 * dbu)
gap = round(0.8 * dbu)
entries = [(unit, layer_of[unit]) for unit, _ in units]
entries += [("queue macro", macro_layer), ("macro halo", halo_layer)]
entry_width = swatch + gap + round(char_width * text_size * max(len(unit) for unit, _ in entries)) + 2 * gap
columns = max(1, die.width() // entry_width)
rows = math.ceil(len(entries) / columns)
column_width = die.width() // math.ceil(len(entries) / rows)
row_pitch = round(2.6 * dbu)
if rows * row_pitch > legend_strip * dbu:
    fail(f"{rows} legend rows do not fit in {legend_strip} um")
legend_top = die.bottom - round(margin * dbu)
for index, (unit, layer) in enumerate(entries):
    x = die.left + (index // rows) * column_width
    y = legend_top - (index % rows + 1) * row_pitch
    cell.shapes(layer).insert(pya.Box(x, y, x + swatch, y + swatch))
    label = pya.Text(unit, pya.Trans(pya.Point(x + swatch + gap, y + swatch // 2)), text_size, -1)
    label.valign = pya.VAlign.VAlignCenter
    cell.shapes(text_layer).insert(label)

# VIEW
view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("drawing-workers", "2")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
cellview = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(layer, colour, fill=True, frame_width=1, line_style=0):
    properties = pya.LayerPropertiesNode()
    properties.source_layer = layout.get_info(layer).layer
    properties.source_datatype = 0
    properties.source_cellview = cellview
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if fill else 1
    properties.width = frame_width
    properties.line_style = line_style
    view.insert_layer(view.end_layers(), properties)


for unit, colour in units:
    show(layer_of[unit], colour)

# Outlines and text
show(die_layer, "#808080", fill=False)
show(halo_layer, halo_colour, fill=False, line_style=2)
show(macro_layer, macro_colour, fill=False, frame_width=3)
# A text on a layer with a frame width also shows its origin as a dot.
show(text_layer, "#ffffff", frame_width=0)

# FRAME
# The routed picture is drawn with the same frame, so the two overlay.
left, right = die.left / dbu - margin, die.right / dbu + margin
top_edge = die.top / dbu + margin
resolution = (right - left) / picture_width
picture_height = int(picture_width * (top_edge - (die.bottom / dbu - margin - legend_strip)) / (right - left))
frame = pya.DBox(left, top_edge - picture_height * resolution, right, top_edge)
view.save_image_with_options(png_file, picture_width, picture_height, 0, 1, 0, frame, False)

# LEGEND FILE
area = {unit: 0.0 for unit, _ in units}
count = {unit: 0 for unit, _ in units}
for unit, box in cells:
    area[unit] += box.area() / dbu ** 2
    count[unit] += 1
with open(legend_file, "w") as stream:
    stream.write(f"{'unit':<20} {'colour':<8} {'cells':>6} {'area_um2':>9}\n")
    for unit, colour in units:
        stream.write(f"{unit:<20} {colour:<8} {count[unit]:>6} {area[unit]:>9.1f}\n")
    stream.write(f"{'queue macro':<20} {macro_colour:<8} {len(macros):>6}\n")
    halos = sorted({" ".join(f"{value / dbu:g}" for value in halo) for _, _, halo in macros})
    stream.write(f"{'macro halo':<20} {halo_colour:<8} {'':>6} {', '.join(halos)} um (left bottom right top)\n")
print(f"placement picture: {len(cells)} cells, {len(macros)} macros, {unplaced} unplaced, "
      f"{picture_width} x {picture_height} pixels")
