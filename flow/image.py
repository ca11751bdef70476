import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

data_file, image_file = sys.argv[1:3]
long_side = int(sys.argv[3]) if len(sys.argv) > 3 else 1300

palette = [
    "#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b",
    "#e377c2", "#17becf", "#bcbd22", "#393b79", "#ad494a", "#637939",
    "#ce6dbd", "#8ca252", "#e7969c", "#6b6ecf", "#bd9e39", "#843c39",
]
fixed_colors = {"top": "#555555", "clock_tree": "#000000", "other": "#bbbbbb"}

level = ""
die = core = None
blocks = []
pins = defaultdict(list)
cells = defaultdict(list)
with open(data_file) as lines:
    for line in lines:
        fields = line.split()
        if fields[0] == "level":
            level = fields[1]
        elif fields[0] in ("die", "core"):
            box = db.DBox(*map(float, fields[1:5]))
            if fields[0] == "die":
                die = box
            else:
                core = box
        elif fields[0] == "block":
            blocks.append((fields[1], fields[2], fields[3], db.DBox(*map(float, fields[4:8]))))
        elif fields[0] == "pin":
            pins[fields[1]].append(db.DBox(*map(float, fields[2:6])))
        elif fields[0] == "cell":
            cells[fields[1]].append(db.DBox(*map(float, fields[2:6])))

# units by size, with the level's own registers, the clock tree and the cells
# that no net placed last
counts = Counter({name: len(boxes) for name, boxes in cells.items()})
units = [name for name, count in counts.most_common() if name not in fixed_colors]
units += [name for name in fixed_colors if name in counts]
colors = dict(zip([name for name in units if name not in fixed_colors], palette))
colors.update(fixed_colors)

# sizes
# the text height is set in pixels and turned into microns from a first guess
# of the picture's extent, which the margins then only slightly change
die_long = max(die.width(), die.height())
legend_below = die.width() > 1.8 * die.height()
micron = die_long * 1.3 / long_side
text_size = 13 * micron
gap = 0.6 * text_size


def text_width(text):
    return 0.8 * text_size * len(text)


layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(level)
styles = []


def add_layer(fill, frame=None, pattern=0, width=1):
    number = len(styles) + 1
    styles.append((number, fill, frame or fill, pattern, width))
    return top.shapes(layout.layer(number, 0))


# the texts go on the last layer, so that no fill hides them
texts = top.shapes(layout.layer(0, 0))


def add_text(shapes, text, x, y, vertical=False, halign=1, valign=1, size=None):
    shape = db.DText(text, db.DTrans(1 if vertical else 0, False, x, y))
    shape.size = size or text_size
    shape.halign = halign
    shape.valign = valign
    shapes.insert(shape)


# cells
for name in units:
    shapes = add_layer(colors[name])
    for box in cells[name]:
        shapes.insert(box)

outline = add_layer("#ffffff", "#000000", pattern=1, width=1)
outline.insert(die)

# macros and partitions
macros = add_layer("#d9d9d9", "#303030", width=1)
partitions = add_layer("#eeeeee", "#000000", width=2)
wrappers = {"u_macro", "u_ram"}
for name, master, orient, box in blocks:
    if master in ("corr_slice", "demod"):
        partitions.insert(box)
        add_text(texts, f"{name} ({master}, {orient})", box.center().x, box.center().y,
                 vertical=box.height() > box.width())
        continue
    macros.insert(box)
    parts = [part for part in name.replace("\\", "").split(".") if part not in wrappers]
    indices = [part[part.index("[") + 1:-1] for part in parts[1:] if part.startswith("g_")]
    short = [part[2:] for part in parts if part.startswith("u_")][-1]
    text = " ".join([short] + ([".".join(indices)] if indices else []))
    add_text(texts, text, box.center().x, box.center().y, vertical=box.height() > box.width())

# band and channels
# between the rows and columns of slices, and east of the demod
slices = [box for name, master, orient, box in blocks if master == "corr_slice"]
demods = [box for name, master, orient, box in blocks if master == "demod"]
if slices and demods:
    regions = add_layer("#ffffff", "#c00000", pattern=1, width=2)
    demod = demods[0]
    west = min(box.left for box in slices)
    east = max(box.right for box in slices)
    bottom = min(box.bottom for box in slices)
    roof = max(box.top for box in slices)
    middle_west = max(box.right for box in slices if box.left == west)
    middle_east = min(box.left for box in slices if box.left != west)
    band_bottom = max(box.top for box in slices if box.bottom == bottom)
    band_top = min(box.bottom for box in slices if box.bottom != bottom)
    band = db.DBox(west, band_bottom, east, band_top)
    channels = [
        db.DBox(middle_west, bottom, middle_east, roof),
        db.DBox(east, bottom, demod.left, roof),
        db.DBox(demod.right, bottom, core.right, roof),
    ]
    for box in [band] + channels:
        regions.insert(box)
    add_text(texts, "band", band.left + gap, band.center().y, halign=0)
    for number, box in enumerate(channels, 1):
        add_text(texts, f"channel {number}", box.center().x, band_top + gap, vertical=True, halign=0)

# pins
# grouped by interface prefix on each edge, labelled outside the die
marks = add_layer("#c00000")
mark = 0.35 * text_size
groups = defaultdict(list)
for name, boxes in pins.items():
    bus = name.split("[")[0]
    prefix = bus.split("_")[0] + "_"
    for box in boxes:
        centre = box.center()
        distances = {
            "west": centre.x - die.left, "east": die.right - centre.x,
            "south": centre.y - die.bottom, "north": die.top - centre.y,
        }
        edge = min(distances, key=distances.get)
        groups[(edge, prefix)].append((bus, centre))
        marks.insert(db.DBox(centre.x - mark, centre.y - mark, centre.x + mark, centre.y + mark))

margins = {"west": gap, "east": gap, "south": gap, "north": gap}
for edge in margins:
    placed = []
    for (group_edge, prefix), members in groups.items():
        if group_edge != edge:
            continue
        buses = sorted({bus for bus, centre in members})
        text = buses[0] if len(buses) == 1 else prefix + "*"
        along = [centre.y if edge in ("west", "east") else centre.x for bus, centre in members]
        placed.append([sum(along) / len(along), text])
    placed.sort()
    for index in range(1, len(placed)):
        placed[index][0] = max(placed[index][0], placed[index - 1][0] + 1.3 * text_size)
    for position, text in placed:
        margins[edge] = max(margins[edge], 2 * gap + text_width(text))
        if edge == "west":
            add_text(texts, text, die.left - gap, position, halign=2)
        elif edge == "east":
            add_text(texts, text, die.right + gap, position, halign=0)
        elif edge == "south":
            add_text(texts, text, position, die.bottom - gap, vertical=True, halign=2)
        else:
            add_text(texts, text, position, die.top + gap, vertical=True, halign=0)

frame = db.DBox(die.left - margins["west"], die.bottom - margins["south"],
                die.right + margins["east"], die.top + margins["north"])

# legend
names = {"top": f"{level} top module", "clock_tree": "clock tree", "other": "no unit"}
entries = [(colors[name], f"{names.get(name, name)} {counts[name]:,}") for name in units]
line = 1.5 * text_size
entry_width = 2.5 * text_size + max([text_width(text) for color, text in entries], default=0)
if legend_below:
    columns = max(1, int(frame.width() // entry_width))
    rows = (len(entries) + columns - 1) // columns
    origin = db.DPoint(frame.left + gap, frame.bottom - gap - line)
    spots = [db.DPoint(origin.x + (index // rows) * entry_width, origin.y - (index % rows) * line)
             for index in range(len(entries))]
else:
    origin = db.DPoint(frame.right + gap, die.top - line)
    spots = [db.DPoint(origin.x, origin.y - index * line) for index in range(len(entries))]
for (color, text), spot in zip(entries, spots):
    swatch = add_layer(color)
    swatch.insert(db.DBox(spot.x, spot.y - 0.45 * text_size, spot.x + text_size, spot.y + 0.45 * text_size))
    add_text(texts, text, spot.x + 1.5 * text_size, spot.y, halign=0)
for spot in spots:
    frame += db.DPoint(spot.x + entry_width, spot.y - line)
frame = frame.enlarged(gap, gap)

# drawing
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", str(text_size))
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
view.clear_layers()
styles.append((0, "#000000", "#000000", 0, 1))
for number, fill, frame_color, pattern, width in styles:
    node = lay.LayerProperties()
    node.source = f"{number}/0@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame_color[1:], 16)
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()

scale = long_side / max(frame.width(), frame.height())
width = round(frame.width() * scale)
height = round(frame.height() * scale)
view.save_image_with_options(image_file, width, height, 0, 1, 0, frame, False)
print(f"image: {image_file} {width} x {height}, {sum(counts.values())} cells in {len(units)} groups")
