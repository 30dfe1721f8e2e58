#!/usr/bin/env python3
# ============================================================================
# floorplan_picture.py  Floorplan picture of the block from its DEF
# ============================================================================

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------------

UNITS = [
    ("u_tracker", "tracker", 0x4e79a7),
    ("u_lookup", "lookup", 0xf28e2b),
    ("u_inflight", "inflight", 0xb07aa1),
    ("u_summary", "summary", 0x9c755f),
    ("u_way0", "way0", 0xe15759),
    ("u_way1", "way1", 0xff9da7),
    ("u_way2", "way2", 0xc2185b),
    ("u_way3", "way3", 0xf7b6d2),
    ("u_ingress", "ingress", 0x59a14f),
    ("u_egress", "egress", 0x76b7b2),
    ("u_d2d", "d2d", 0xedc948),
]
NEUTRALS = [
    ("clock", "clock tree", 0x404040),
    ("hold", "hold buffers", 0x8c8c8c),
    ("other", "top level", 0xc8c8c8),
]
PIN_GROUPS = [
    ("mesh", "mesh_", 0x2e7d32),
    ("d2d", "d2d_", 0xd4a000),
    ("scan", "scan_", 0x6a3d9a),
    ("clock", "clocks, resets", 0x000000),
]

MACRO_FILL = 0xe6e6e6
MACRO_FRAME = 0x303030
DIE_FRAME = 0x000000
CORE_FRAME = 0x000000
STRAP_COLOUR = 0xd8d8d8
TEXT_COLOUR = 0x000000

unit_colour = {unit: colour for unit, _, colour in UNITS}

MACRO_NAMES = {"u_tag_ram": "tag", "u_vec_ram": "vector"}

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--straps", action="store_true")
args = parser.parse_args()


def fail(text):
    sys.exit(f"floorplan_picture: {text}")


# ----------------------------------------------------------------------------
# LEF: sizes, classes and output pins of the masters
# ----------------------------------------------------------------------------

masters = {}
sites = {}
for path in args.lef:
    master = None
    pin = None
    site = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and master is None:
                site = words[1]
            elif site is not None:
                if words[0] == "SIZE":
                    sites[site] = float(words[3])
                elif words[0] == "END":
                    site = None
            elif words[0] == "MACRO":
                master = {"size": None, "class": "", "outputs": set()}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                master["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] in masters and pin is None:
                master = None

# ----------------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------------

with open(args.def_file) as handle:
    text = handle.read()


def section(name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}", text[start.end():] if start else "", re.M)
    if not start or not end:
        fail(f"no {name} section in {args.def_file}")
    return text[start.end():start.end() + end.start()]


units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
if not units or not die:
    fail("no UNITS or DIEAREA")
dbu = 1.0 / int(units.group(1))
die_box = db.Box(*(int(value) for value in die.groups()))

# Core from the rows
rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
if not rows:
    fail("no ROW statements")
core_box = db.Box()
for site, x, y, count, _, step, _ in rows:
    if site not in sites:
        fail(f"no LEF size for site {site}")
    x, y = int(x), int(y)
    core_box += db.Box(x, y, x + int(count) * int(step), y + round(sites[site] / dbu))

# ----------------------------------------------------------------------------
# Components
# ----------------------------------------------------------------------------

component = re.compile(r"- (\S+) (\S+)(?:(?!;).)*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.S)
instances = {}
for match in component.finditer(section("COMPONENTS")):
    name, master_name, x, y, orient = match.groups()
    master = masters.get(master_name)
    if master is None or master["size"] is None:
        fail(f"no LEF size for {master_name}")
    width, height = (round(size / dbu) for size in master["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(x), int(y)
    instances[name] = (master_name, db.Box(x, y, x + width, y + height))
if not instances:
    fail("no placed components")

# ----------------------------------------------------------------------------
# Units from the registers and macros back through the logic they feed
# ----------------------------------------------------------------------------

# Flat synthesis keeps the unit in the names of registers and macros only.
# Every other cell takes the unit that most of its readers belong to, working
# back from the registers, so a cone of logic is drawn with the unit it feeds.
unit_of = {}
for name in instances:
    dot = name.find(".")
    if dot > 0:
        unit_of[name] = name[:dot].lstrip("\\")
if not unit_of:
    fail("no instance carries a unit name")

net = re.compile(r"^\s*- \S+((?:\s*\( \S+ \S+ \))+)", re.M)
connection = re.compile(r"\( (\S+) (\S+) \)")
readers = collections.defaultdict(list)
for match in net.finditer(section("NETS")):
    pins = connection.findall(match.group(1))
    drivers = [inst for inst, pin in pins
               if inst in instances and pin in masters[instances[inst][0]]["outputs"]]
    if len(drivers) != 1:
        continue
    for inst, pin in pins:
        if inst == "PIN":
            readers[drivers[0]].append("PIN")
        elif inst != drivers[0] and pin not in masters[instances[inst][0]]["outputs"]:
            readers[drivers[0]].append(inst)

pending = [name for name in instances if name not in unit_of and name in readers]
while pending:
    found = {}
    for name in pending:
        votes = collections.Counter(unit_of[reader] for reader in readers[name] if reader in unit_of)
        if votes:
            found[name] = votes.most_common(1)[0][0]
        elif "PIN" in readers[name]:
            found[name] = "other"
    if not found:
        break
    unit_of.update(found)
    pending = [name for name in pending if name not in found]


def category(name, master_name):
    master_class = masters[master_name]["class"]
    if master_class.startswith("BLOCK"):
        return "macro"
    if name.startswith(("FILLER", "TAP_", "PHY_")) or master_name.startswith(("FILLER", "DECAP", "TAPCELL")):
        return None
    if name.startswith("clkbuf_"):
        return "clock"
    if name.startswith("hold"):
        return "hold"
    unit = unit_of.get(name, "other")
    return unit if unit in unit_colour else "other"


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

pin_statement = re.compile(r"- (\S+) \+ NET .*?\+ USE (\w+).*?\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                           r".*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.S)
pins = []
for statement in section("PINS").split(";"):
    match = pin_statement.search(statement)
    if not match or match.group(2) in ("POWER", "GROUND"):
        continue
    name = match.group(1)
    lx, ly, ux, uy, x, y = (int(value) for value in match.groups()[2:])
    if "clk" in name or name.startswith("rst_"):
        group = "clock"
    else:
        group = next((key for key, prefix, _ in PIN_GROUPS if name.startswith(prefix)), None)
    if group is None:
        fail(f"pin {name} is in no group")
    pins.append((group, db.Box(x + lx, y + ly, x + ux, y + uy)))
if not pins:
    fail("no signal pins")

# ----------------------------------------------------------------------------
# Power straps
# ----------------------------------------------------------------------------

straps = []
if args.straps:
    for width, x1, y1, x2, y2 in re.findall(
            r"M7 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", section("SPECIALNETS")):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        half = int(width) // 2
        straps.append(db.Box(int(x1) - half, int(y1), int(x2) + half, int(y2)))

# ----------------------------------------------------------------------------
# Picture layout
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = dbu
top = layout.create_cell("floorplan")
um = round(1 / dbu)
generator = db.TextGenerator.default_generator()
layers = []


def new_layer(fill, frame=None, solid=True, width=1, dashed=False):
    index = layout.layer(len(layers) + 1, 0)
    layers.append((index, fill, frame if frame is not None else fill, solid, width, dashed))
    return index


def label(layer, string, x, y, height, rotate=False, centre=False, align_right=False):
    region = generator.text(string, dbu, height * dbu / 0.7)
    box = region.bbox()
    if rotate:
        region.transform(db.Trans(db.Trans.R90))
        box = region.bbox()
    anchor = box.center().x if centre else box.right if align_right else box.left
    shift = db.Vector(x - anchor, y - box.center().y)
    top.shapes(layer).insert(region.moved(shift))
    return box.moved(shift).right


strap_layer = new_layer(STRAP_COLOUR)
cell_layers = {}
for unit, _, colour in UNITS:
    cell_layers[unit] = new_layer(colour)
for key, _, colour in NEUTRALS:
    cell_layers[key] = new_layer(colour)
macro_layer = new_layer(MACRO_FILL, MACRO_FRAME, width=2)
core_layer = new_layer(CORE_FRAME, solid=False, width=2, dashed=True)
die_layer = new_layer(DIE_FRAME, solid=False, width=3)
pin_layers = {key: new_layer(colour) for key, _, colour in PIN_GROUPS}
text_layer = new_layer(TEXT_COLOUR)

# Cells
boxes = collections.defaultdict(db.Region)
macros = []
for name, (master_name, box) in instances.items():
    kind = category(name, master_name)
    if kind == "macro":
        macros.append((name, box))
    elif kind is not None:
        boxes[kind].insert(box)
for kind, region in boxes.items():
    top.shapes(cell_layers[kind]).insert(region)
for box in straps:
    top.shapes(strap_layer).insert(box)

# Macros
if len(macros) == 0:
    fail("no macros")
for name, box in macros:
    top.shapes(macro_layer).insert(box)
    parts = name.lstrip("\\").split(".")
    unit = parts[0][2:] if parts[0].startswith("u_") else parts[0]
    kind = MACRO_NAMES.get(parts[1], "") if len(parts) > 2 else ""
    text_height = min(3.0 * um, box.width() * 0.6)
    label(text_layer, f"{unit} {kind}".strip(), box.center().x, box.center().y, text_height, rotate=True, centre=True)

# Outlines
top.shapes(die_layer).insert(die_box)
top.shapes(core_layer).insert(core_box)

# Pin marks, outside the die on the edge they sit on
mark = round(2.4 * um)
for group, box in pins:
    if box.center().y > die_box.center().y:
        mark_box = db.Box(box.left, die_box.top, box.right, die_box.top + mark)
    else:
        mark_box = db.Box(box.left, die_box.bottom - mark, box.right, die_box.bottom)
    top.shapes(pin_layers[group]).insert(mark_box.enlarged(db.Vector(round(0.06 * um), 0)))

# Legend
text_height = round(2.2 * um)
swatch = round(2.2 * um)
row_one = die_box.bottom - mark - round(5.0 * um)
row_two = row_one - round(4.6 * um)


def legend_row(entries, y, heading):
    x = die_box.left
    label(text_layer, heading, x, y, text_height)
    x += round(13 * um)
    for layer, string in entries:
        top.shapes(layer).insert(db.Box(x, y - swatch // 2, x + swatch, y + swatch - swatch // 2))
        x = label(text_layer, string, x + swatch + round(0.8 * um), y, text_height)
        x += round(3.5 * um)


legend_row([(cell_layers[unit], text) for unit, text, _ in UNITS + NEUTRALS], row_one, "cells")
legend_row([(pin_layers[key], text) for key, text, _ in PIN_GROUPS], row_two, "pins")

# Scale bar
bar = 50 * um
bar_right = die_box.right
top.shapes(text_layer).insert(db.Box(bar_right - bar, row_two - round(0.3 * um), bar_right, row_two + round(0.3 * um)))
for x in (bar_right - bar, bar_right):
    top.shapes(text_layer).insert(db.Box(x - round(0.3 * um), row_two - round(1.0 * um), x + round(0.3 * um),
                                         row_two + round(1.0 * um)))
label(text_layer, "50 um", bar_right - bar - round(1.5 * um), row_two, text_height, align_right=True)

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
for index, fill, frame, solid, width, dashed in layers:
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0 if solid else 1
    properties.width = width
    properties.line_style = 2 if dashed else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

margin = 1.5
area = db.DBox(die_box.left * dbu - margin, (row_two - swatch) * dbu - margin,
               die_box.right * dbu + margin, (die_box.top + mark) * dbu + margin)
height = round(args.width * area.height() / area.width())
view.save_image_with_options(args.png, args.width, height, 0, 2, 0, area, False)
for kind, region in sorted(boxes.items(), key=lambda item: -item[1].count()):
    xs = sorted(shape.bbox().center().x * dbu for shape in region.each())
    ys = sorted(shape.bbox().center().y * dbu for shape in region.each())
    tenth, ninetieth = len(xs) // 10, len(xs) * 9 // 10
    print(f"{kind:12s} {len(xs):7d} cells  x {xs[tenth]:6.1f} to {xs[ninetieth]:6.1f} um  "
          f"y {ys[tenth]:5.1f} to {ys[ninetieth]:5.1f} um")
print(f"floorplan_picture: {args.png} {args.width} x {height} px, {len(macros)} macros, "
      f"{sum(region.count() for region in boxes.values())} cell shapes, {len(pins)} pins")
