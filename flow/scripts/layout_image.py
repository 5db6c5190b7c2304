# ------------------------------------------------------------------------------
# layout_image.py
# Floorplan picture of a DEF with cell density
# ------------------------------------------------------------------------------

import argparse
import math
import re
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--base", help="DEF of the base, to mark the cells that a revision added or changed")
parser.add_argument("--title")
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("lef_files", nargs="+")
arguments = parser.parse_args()

BIN = 5.0
WIDTH = 1600


# ---------------------------------------------------------------- LEF
def read_lef_masters(lef_files):
    masters = {}
    name = None
    for lef in lef_files:
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


# ---------------------------------------------------------------- DEF
# Only the sections that the picture needs, statement by statement
def read_def(def_file):
    design = {"components": {}, "unplaced": 0, "pins": [], "blockages": [], "regions": {}, "units": 1000.0}
    section = None
    statement = ""
    with open(def_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = tuple(numbers[:4])
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "REGIONS"):
                    section = words[0]
                    statement = ""
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parse_statement(design, section, statement.strip())
            statement = ""
    return design


def parse_statement(design, section, statement):
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if match and place:
            name = match.group(1).replace("\\", "")
            design["components"][name] = (match.group(2), int(place.group(1)), int(place.group(2)), place.group(3))
        else:
            design["unplaced"] += 1
    elif section == "PINS":
        name = re.match(r"- (\S+)", statement).group(1)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if place:
            design["pins"].append((name, int(place.group(1)), int(place.group(2))))
        else:
            design["unplaced"] += 1
    elif section == "BLOCKAGES":
        numbers = [int(value) for pair in re.findall(r"\( (-?\d+) (-?\d+) \)", statement) for value in pair]
        kind = "layer" if "- LAYER" in statement else ("soft" if "+ SOFT" in statement or "+ PARTIAL" in statement else "hard")
        layer = re.search(r"- LAYER (\S+)", statement)
        for index in range(0, len(numbers) - 3, 4):
            design["blockages"].append((kind, layer.group(1) if layer else "", tuple(numbers[index:index + 4])))
    elif section == "REGIONS":
        name = re.match(r"- (\S+)", statement).group(1)
        numbers = [int(value) for pair in re.findall(r"\( (-?\d+) (-?\d+) \)", statement) for value in pair]
        design["regions"][name] = [tuple(numbers[index:index + 4]) for index in range(0, len(numbers) - 3, 4)]


masters = read_lef_masters(arguments.lef_files)
design = read_def(arguments.def_file)
unknown = sorted({master for master, *_ in design["components"].values() if master not in masters})
if unknown:
    raise SystemExit(f"layout_image.py: masters not in the LEF files: {' '.join(unknown[:5])}")
if design["unplaced"]:
    raise SystemExit(f"layout_image.py: {design['unplaced']} components or pins without a location in {arguments.def_file}")
units = design["units"]
die = [value / units for value in design["die"]]
die_width, die_height = die[2] - die[0], die[3] - die[1]


def cell_box(master, x, y, orient):
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def counted(master):
    kind = masters[master]["class"]
    return kind.startswith("CORE") and kind not in ("CORE SPACER", "CORE WELLTAP")


# ---------------------------------------------------------------- drawing
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
styles = []


def layer(fill, frame=None, dither=0, width=1):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((len(styles) + 1, fill, frame or fill, dither, width))
    return index


def box(index, x0, y0, x1, y1):
    top.shapes(index).insert(db.DBox(x0, y0, x1, y1))


def frame(index, x0, y0, x1, y1, line):
    region = db.Region(db.Box(db.DBox(x0, y0, x1, y1).to_itype(layout.dbu)))
    inner = db.Region(db.Box(db.DBox(x0 + line, y0 + line, x1 - line, y1 - line).to_itype(layout.dbu)))
    top.shapes(index).insert(region - inner)


generator = db.TextGenerator.default_generator()


def text(index, string, x, y, height, rotate=False, centre=False):
    magnification = height / generator.dheight()
    region = generator.text(string, layout.dbu, magnification)
    transform = db.ICplxTrans(1.0, 90.0 if rotate else 0.0, False, 0, 0)
    region = region.transformed(transform)
    bounds = region.bbox()
    origin = db.DPoint(x, y).to_itype(layout.dbu)
    if centre:
        origin = origin - db.Vector(bounds.center().x, bounds.center().y)
    else:
        origin = origin - db.Vector(bounds.left, bounds.bottom)
    top.shapes(index).insert(region.moved(origin.x, origin.y))


# Density from white to dark blue, in tenths of the bin area
DENSITY_COLOURS = [0xffffff, 0xeef4fb, 0xdeebf7, 0xc6dbef, 0x9ecae1, 0x6baed6,
                   0x4292c6, 0x2171b5, 0x08519c, 0x08306b]
# A revision's picture draws the density in greys, under its change marks
if arguments.base:
    DENSITY_COLOURS = [0xffffff, 0xf4f4f4, 0xe8e8e8, 0xdcdcdc, 0xd0d0d0, 0xc4c4c4,
                       0xb8b8b8, 0xacacac, 0xa0a0a0, 0x949494]
density_layers = [layer(colour) for colour in DENSITY_COLOURS]
macro_layer = layer(0xe0e0e0, 0x404040, 0, 2)
soft_layer = layer(0xb8860b, 0xb8860b, 0, 1)
keepout_layer = layer(0xd62728, 0xd62728, 5, 2)
keepout_frame = layer(0xd62728)
region_layer = layer(0x2ca02c)
spare_layer = layer(0xff00ff)
SIDE_COLOURS = {"west": 0xff7f0e, "east": 0x9467bd, "south": 0x17becf, "north": 0x8c564b}
side_layers = {side: layer(colour) for side, colour in SIDE_COLOURS.items()}
added_layer = layer(0xe41a1c)
changed_layer = layer(0xff9900)
removed_layer = layer(0x000000)
die_layer = layer(0x000000)
ink_layer = layer(0x000000)
name_layer = layer(0x000000)

# ---------------------------------------------------------------- density
columns = math.ceil(die_width / BIN)
rows = math.ceil(die_height / BIN)
area = defaultdict(float)
macros = []
spares = []
cells = 0
for name, (master, x, y, orient) in design["components"].items():
    x0, y0, x1, y1 = cell_box(master, x, y, orient)
    if masters[master]["class"].startswith("BLOCK"):
        macros.append((name, master, (x0, y0, x1, y1)))
        continue
    spare = re.search(r"(?:^|[./])spare_(\d+)_", name)
    if spare:
        spares.append((spare.group(1), x0, y0, x1, y1))
    if not counted(master):
        continue
    cells += 1
    column = min(int(((x0 + x1) / 2 - die[0]) // BIN), columns - 1)
    row = min(int(((y0 + y1) / 2 - die[1]) // BIN), rows - 1)
    area[column, row] += (x1 - x0) * (y1 - y0)

for (column, row), value in area.items():
    bucket = min(int(10 * value / (BIN * BIN)), 9)
    x0, y0 = die[0] + column * BIN, die[1] + row * BIN
    box(density_layers[bucket], x0, y0, min(x0 + BIN, die[2]), min(y0 + BIN, die[3]))

frame(die_layer, die[0], die[1], die[2], die[3], 0.4)

# ---------------------------------------------------------------- blockages and regions
# Hard placement blockages are drawn as the keep-out, soft ones as outlines
keepout_layers = defaultdict(list)
for kind, layer_name, rect in design["blockages"]:
    if kind == "layer":
        keepout_layers[rect].append(layer_name)
keepouts = []
for kind, layer_name, rect in design["blockages"]:
    x0, y0, x1, y1 = [value / units for value in rect]
    if kind == "hard":
        box(keepout_layer, x0, y0, x1, y1)
        frame(keepout_frame, x0, y0, x1, y1, 0.8)
        routing = keepout_layers.get(rect, [])
        label = "keep-out" + (f", no cells, no routing on {routing[0]} to {routing[-1]}" if routing else ", no cells")
        keepouts.append(label)
        text(ink_layer, "keep-out", (x0 + x1) / 2, (y0 + y1) / 2, 5.0, centre=True)
    elif kind == "soft":
        frame(soft_layer, x0, y0, x1, y1, 0.5)

for name, rects in design["regions"].items():
    for x0, y0, x1, y1 in [[value / units for value in rect] for rect in rects]:
        frame(region_layer, x0, y0, x1, y1, 1.0)
        text(region_layer, name, x0 + 1.5, y1 - 6.0, 4.0)

# ---------------------------------------------------------------- macros
# A short key in each macro. The legend gives the instance names in the
# view's own font, since the drawn font has capitals only
macro_keys = []
for name, master, (x0, y0, x1, y1) in sorted(macros):
    box(macro_layer, x0, y0, x1, y1)
    segments = [segment for segment in name.split(".") if segment != "u_macro"]
    short = re.sub(r"^u_|_sram$", "", segments[-1])
    index = re.findall(r"\[(\d+)\]", name)
    key = short[0].upper() + (index[-1] if index else "")
    text(ink_layer, key, (x0 + x1) / 2, (y0 + y1) / 2, min(7.0, 0.7 * (x1 - x0) / max(len(key), 1) * 1.3), centre=True)
    macro_keys.append((key, name))

# ---------------------------------------------------------------- spare cells
# Spare cells are marked one by one and framed by group, the number in
# their names (spare_GG_KIND_N)
groups = {}
for group, x0, y0, x1, y1 in spares:
    if group in groups:
        old = groups[group]
        groups[group] = [min(old[0], x0), min(old[1], y0), max(old[2], x1), max(old[3], y1)]
    else:
        groups[group] = [x0, y0, x1, y1]
for group, x0, y0, x1, y1 in spares:
    centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
    box(spare_layer, centre_x - 0.6, centre_y - 0.6, centre_x + 0.6, centre_y + 0.6)
for x0, y0, x1, y1 in groups.values():
    frame(spare_layer, x0 - 1.5, y0 - 1.5, x1 + 1.5, y1 + 1.5, 0.6)

# ---------------------------------------------------------------- pins
side_counts = Counter()
for name, x, y in design["pins"]:
    x, y = x / units, y / units
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    side = min(distances, key=distances.get)
    side_counts[side] += 1
    outward = {"west": (-4.0, 0.0), "east": (4.0, 0.0), "south": (0.0, -4.0), "north": (0.0, 4.0)}[side]
    box(side_layers[side], min(x, x + outward[0]) - 0.3, min(y, y + outward[1]) - 0.3,
        max(x, x + outward[0]) + 0.3, max(y, y + outward[1]) + 0.3)

# ---------------------------------------------------------------- revision against the base
changes = None
if arguments.base:
    base = read_def(arguments.base)["components"]
    changes = Counter()
    for name, (master, x, y, orient) in design["components"].items():
        if not counted(master) and not masters[master]["class"].startswith("BLOCK"):
            continue
        x0, y0, x1, y1 = cell_box(master, x, y, orient)
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        if name not in base:
            changes["added"] += 1
            box(added_layer, centre_x - 1.0, centre_y - 1.0, centre_x + 1.0, centre_y + 1.0)
        elif base[name] != (master, x, y, orient):
            changes["changed"] += 1
            box(changed_layer, centre_x - 1.0, centre_y - 1.0, centre_x + 1.0, centre_y + 1.0)
    for name, (master, x, y, orient) in base.items():
        if name in design["components"] or not counted(master):
            continue
        changes["removed"] += 1
        x0, y0, x1, y1 = cell_box(master, x, y, orient)
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        frame(removed_layer, centre_x - 1.2, centre_y - 1.2, centre_x + 1.2, centre_y + 1.2, 0.5)

# ---------------------------------------------------------------- legend
left = die[2] + 10.0
line_height = 6.2
size = 3.6
cursor = die[3] - 2.0


def entry(index, label, swatch="box"):
    global cursor
    cursor -= line_height
    if swatch == "box":
        box(index, left, cursor, left + 4.5, cursor + 4.5)
    elif swatch == "frame":
        frame(index, left, cursor, left + 4.5, cursor + 4.5, 0.6)
    text(ink_layer, label, left + 7.0, cursor + 0.4, size)


title = arguments.title or f"{Path(arguments.def_file).parent.name} {Path(arguments.def_file).name}"
text(ink_layer, title, die[0], die[3] + 4.0, 6.0)
text(ink_layer, f"{cells} standard cells (fill and taps excluded)", left, cursor - 3.0, size)
cursor -= line_height
cursor -= 2.0
text(ink_layer, f"cell area per {BIN:g} um bin", left, cursor - 3.0, size)
cursor -= line_height
for bucket, index in enumerate(density_layers):
    box(index, left + bucket * 9.0, cursor - 4.0, left + (bucket + 1) * 9.0, cursor + 0.5)
frame(ink_layer, left, cursor - 4.0, left + 90.0, cursor + 0.5, 0.2)
cursor -= 4.0
for percent in (0, 50, 100):
    text(ink_layer, f"{percent}%", left + percent * 0.9, cursor - 4.0, 3.0, centre=True)
cursor -= 8.0
entry(macro_layer, f"macros: {len(macros)}, keys below")
for key, name in macro_keys:
    cursor -= 4.2
    top.shapes(name_layer).insert(db.DText(f"{key:4} {name}", db.DTrans(left + 1.0, cursor + 0.6)))
entry(keepout_layer, keepouts[0] if keepouts else "keep-out: none in this database")
entry(soft_layer, "soft placement blockage", "frame")
region_names = sorted(design["regions"])
entry(region_layer, f"regions: {len(region_names)}" + (f" ({', '.join(region_names)})" if region_names else " in this database"), "frame")
entry(spare_layer, f"spare cells (spare_*): {len(spares)} in {len(groups)} groups" if spares
      else "spare cells (spare_*): none in this database")
for side in ("west", "east", "south", "north"):
    entry(side_layers[side], f"pins on the {side} edge: {side_counts[side]}")
if changes is not None:
    cursor -= 2.0
    text(ink_layer, f"against the base {Path(arguments.base).parent.name}", left, cursor - 3.0, size)
    cursor -= line_height
    text(ink_layer, "(standard cells and macros, fill and taps excluded)", left, cursor - 3.0, 3.0)
    cursor -= line_height - 1.0
    entry(added_layer, f"added (name not in the base): {changes['added']}")
    entry(changed_layer, f"changed (master or placement): {changes['changed']}")
    entry(removed_layer, f"removed (base cell not present): {changes['removed']}", "frame")
    cursor -= line_height - 1.0
    text(ink_layer, "(connections changed on unchanged cells are not shown)", left, cursor + 0.4, 3.0)
    print(f"IMAGE changes against {arguments.base}: added {changes['added']}, changed {changes['changed']}, removed {changes['removed']}")

# ---------------------------------------------------------------- render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.clear_layers()
for number, fill, frame_colour, dither, width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame_colour
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

bounds = top.dbbox()
bounds = db.DBox(bounds.left - 3.0, bounds.bottom - 3.0, bounds.right + 6.0, bounds.top + 3.0)
height = int(WIDTH * bounds.height() / bounds.width())
view.max_hier()
view.zoom_box(bounds)
view.save_image_with_options(arguments.png_file, WIDTH, height, 0, 2, 0, bounds, False)
print(f"IMAGE {Path(arguments.png_file).name} written: {cells} cells, {len(macros)} macros, "
      f"{len(spares)} spare cells, {len(design['regions'])} regions, pins {dict(side_counts)}")
