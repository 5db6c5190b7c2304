# ------------------------------------------------------------------------------
# congestion_map.py
# Gcell congestion map of each routing layer
# ------------------------------------------------------------------------------

import argparse
import csv
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--measure", choices=("routes", "wires"), default="routes")
parser.add_argument("--title")
parser.add_argument("csv_file")
parser.add_argument("png_file")
arguments = parser.parse_args()

WIDTH = 1600

# ---------------------------------------------------------------- read
# The first line holds the tag, the source and the gcell and die sizes
with open(arguments.csv_file) as stream:
    header = stream.readline().split()
    rows = list(csv.DictReader(stream))
tag, source = header[1], header[2]
step_x, step_y = float(header[4]), float(header[5])
die_x, die_y = float(header[7]), float(header[8])
if arguments.measure == "wires" and source != "final":
    raise SystemExit("congestion_map.py: the routed wires are in the report of a final database only")
if not rows:
    raise SystemExit(f"congestion_map.py: no gcells in {arguments.csv_file}")

layers = []
cells = {}
for row in rows:
    name = row["layer"]
    if name not in cells:
        layers.append(name)
        cells[name] = []
    capacity, blocked = int(row["capacity"]), int(row["blocked"])
    used = int(row[arguments.measure])
    cells[name].append((int(row["x"]), int(row["y"]), capacity - blocked, max(used - blocked, 0)))

# ---------------------------------------------------------------- drawing
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
styles = []


def layer(fill):
    styles.append((len(styles) + 1, fill))
    return layout.layer(len(styles), 0)


def box(index, x0, y0, x1, y1):
    top.shapes(index).insert(db.DBox(x0, y0, x1, y1))


generator = db.TextGenerator.default_generator()


def text(index, string, x, y, height, centre=False):
    region = generator.text(string, layout.dbu, height / generator.dheight())
    bounds = region.bbox()
    origin = db.DPoint(x, y).to_itype(layout.dbu)
    offset = bounds.center() if centre else bounds.p1
    top.shapes(index).insert(region.moved(origin.x - offset.x, origin.y - offset.y))


# Demand over free tracks in tenths, then overflow and gcells without a
# free track
COLOURS = [0xffffe5, 0xfff7bc, 0xfee391, 0xfec44f, 0xfe9929, 0xec7014,
           0xcc4c02, 0x993404, 0x7a0177, 0x49006a]
bucket_layers = [layer(colour) for colour in COLOURS]
overflow_layer = layer(0x00c8ff)
blocked_layer = layer(0xb0b0b0)
ink_layer = layer(0x000000)


def bucket(free, demand):
    if free <= 0:
        return overflow_layer if demand > 0 else blocked_layer
    if demand > free:
        return overflow_layer
    return bucket_layers[min(int(10 * demand / free), 9)]


# ---------------------------------------------------------------- panels
# One panel a layer, three to a row. Equal neighbours along a row of
# gcells are drawn as one box
gap = 14.0
text_height = 6.0
panel_columns = 3
summary = []
for number, name in enumerate(layers):
    left = (number % panel_columns) * (die_x + gap)
    bottom = -(number // panel_columns) * (die_y + gap + 2 * text_height)
    runs = {}
    free_total = demand_total = overflow_total = 0
    for x, y, free, demand in cells[name]:
        runs.setdefault(y, []).append((x, bucket(free, demand)))
        free_total += free
        demand_total += demand
        overflow_total += max(demand - free, 0)
    for y, items in runs.items():
        items.sort()
        start, current = items[0]
        previous = start
        for x, index in items[1:] + [(None, None)]:
            if x is not None and index == current and x == previous + 1:
                previous = x
                continue
            box(current, left + start * step_x, bottom + y * step_y,
                min(left + (previous + 1) * step_x, left + die_x), min(bottom + (y + 1) * step_y, bottom + die_y))
            start, current, previous = x, index, x
    usage = 100.0 * demand_total / free_total if free_total else 0.0
    text(ink_layer, f"{name}: {usage:.1f}% of free tracks, overflow {overflow_total}",
         left, bottom + die_y + 2.5, text_height)
    outline = db.Region(db.Box(db.DBox(left, bottom, left + die_x, bottom + die_y).to_itype(layout.dbu)))
    top.shapes(ink_layer).insert(outline - outline.sized(-300))
    summary.append(f"{name} {usage:.1f}% overflow {overflow_total}")

# ---------------------------------------------------------------- scale and title
bottom = -((len(layers) - 1) // panel_columns) * (die_y + gap + 2 * text_height) - 20.0
for number, index in enumerate(bucket_layers):
    box(index, number * 24.0, bottom, (number + 1) * 24.0, bottom + 8.0)
for percent in range(0, 101, 20):
    text(ink_layer, f"{percent}%", percent * 2.4, bottom - 6.0, 5.0, centre=True)
box(overflow_layer, 262.0, bottom, 276.0, bottom + 8.0)
text(ink_layer, "overflow", 280.0, bottom + 1.0, 6.0)
box(blocked_layer, 352.0, bottom, 366.0, bottom + 8.0)
text(ink_layer, "no free track", 370.0, bottom + 1.0, 6.0)

measured = ("detailed wires of the database" if arguments.measure == "wires" else
            "global routes stored by the stage" if source == "stage" else
            "global route of the final netlist, made in memory")
title = arguments.title or f"{tag} gcell congestion"
text(ink_layer, title, 0.0, die_y + 2 * text_height + 10.0, 9.0)
text(ink_layer, f"demand over free tracks per gcell ({step_x:.2f} um), {measured}",
     0.0, die_y + 2 * text_height + 0.5, text_height)
text(ink_layer, "free tracks: capacity less the tracks blocked by layer adjustment, macros, keep-out and straps",
     0.0, bottom - 18.0, 5.0)

# ---------------------------------------------------------------- render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, fill in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = fill
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

bounds = top.dbbox()
bounds = db.DBox(bounds.left - 4.0, bounds.bottom - 4.0, bounds.right + 4.0, bounds.top + 4.0)
height = int(WIDTH * bounds.height() / bounds.width())
view.zoom_box(bounds)
view.save_image_with_options(arguments.png_file, WIDTH, height, 0, 2, 0, bounds, False)
print(f"CONGESTION MAP {Path(arguments.png_file).name} written: {', '.join(summary)}")
