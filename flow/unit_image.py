# ----------------------------------------------------------------------------
# unit_image.py
# Placement pictures by unit and of hold cells
# ----------------------------------------------------------------------------

# Run as: klayout -zz -r flow/unit_image.py -rd def_file=DEF
#   -rd lef_files="LEF ..." -rd units_png=PNG -rd hold_png=PNG

import os
import re
import sys

import pya


def fail(message):
    print("unit_image: " + message)
    sys.exit(1)


for name in ("def_file", "lef_files", "units_png", "hold_png"):
    if name not in globals():
        fail("missing -rd " + name)

# ============================================================================
# Units
# ============================================================================

# Key, legend text, colour. Cells of the equalizer outside its four modules
# (the delay lines of markers and CTLE samples to the pack stage, and the
# pack register) form a group of their own.
UNITS = [
    ("input", "input buffer", 0x1F3FBF),
    ("ctle", "CTLE", 0x2E9E44),
    ("dfe", "DFE", 0xF08A00),
    ("lms", "LMS", 0xD01C1C),
    ("control", "engine control", 0x7B3FBF),
    ("equalizer", "equalizer delays and pack", 0xD9B800),
    ("output", "output buffer", 0x00A6C8),
    ("registers", "register port and file", 0x7A4A2A),
    ("test", "TAP and memory BIST", 0xE052B0),
    ("other", "clock trees, resets, clock switch,\ntop-level repair and hold", 0xB4B4B4),
    ("fill", "fill, taps and end caps", 0xECECEC),
]

MODULES = {
    "u_input_buffer": "input",
    "u_output_buffer": "output",
    "u_register_port": "registers",
    "u_register_file": "registers",
    "u_test_access_port": "test",
    "u_memory_bist": "test",
    "u_clock_switch": "other",
}
EQUALIZER_MODULES = {
    "u_ctle": "ctle",
    "u_dfe": "dfe",
    "u_lms": "lms",
    "u_control": "control",
}

# Hierarchy shows as "/" or, where synthesis flattened a wrapper, as "."
separator = re.compile(r"[/.]")
hold_name = re.compile(r"hold\d+")


def unit_of(name):
    parts = separator.split(name)
    if len(parts) == 1 or not parts[0].startswith("u_"):
        return "other"
    top = parts[0]
    if top == "u_equalizer":
        return EQUALIZER_MODULES.get(parts[1], "equalizer") if len(parts) > 2 else "equalizer"
    if top.startswith("u_reset_"):
        return "other"
    if top not in MODULES:
        fail(f"cell {name} lies in no known unit ({top})")
    return MODULES[top]


# ============================================================================
# Cell sizes
# ============================================================================

sizes = {}
classes = {}
for path in lef_files.split():
    if not os.path.isfile(path):
        fail("cannot read " + path)
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and words[1:] == [macro]:
                macro = None
if not sizes:
    fail("no cell sizes in " + lef_files)

# ============================================================================
# Layout
# ============================================================================

if not os.path.isfile(def_file):
    fail("cannot read " + def_file)

dbu_per_micron = None
die = None
components = []
keepouts = []
section = None
statement = []
with open(def_file) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                dbu_per_micron = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(words[i]) for i in (2, 3, 6, 7)]
            elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                section = words[0]
            continue
        if words[0] == "END" and words[1:] == [section]:
            if section == "COMPONENTS":
                section = None
                continue
            break
        statement.extend(words)
        if statement[-1] != ";":
            continue
        if section == "COMPONENTS":
            components.append(statement)
        elif "PLACEMENT" in statement and "RECT" in statement:
            at = statement.index("RECT")
            keepouts.append([int(statement[at + i]) for i in (2, 3, 6, 7)])
        statement = []

if dbu_per_micron is None or die is None:
    fail(f"{def_file} has no UNITS or DIEAREA")
if not components:
    fail(f"{def_file} places no components")

scale = 1000 / dbu_per_micron
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("dfe_engine")

# One layer per unit for ordinary cells and one for its hold cells, so that
# each picture can colour hold cells on their own
layer_of = {}
for number, (key, _, _) in enumerate(UNITS):
    layer_of[(key, False)] = layout.layer(number + 1, 0)
    layer_of[(key, True)] = layout.layer(number + 1, 1)
macro_layer = layout.layer(50, 0)
keepout_layer = layout.layer(51, 0)
outline_layer = layout.layer(52, 0)
text_layer = layout.layer(60, 0)
units_legend = layout.layer(61, 0)
hold_legend = layout.layer(62, 0)

counts = {}
holds = {"top": 0, "inside": 0}
macros = []
unplaced = 0
for words in components:
    name = words[1].replace("\\", "")
    master = words[2]
    if "PLACED" in words:
        at = words.index("PLACED")
    elif "FIXED" in words:
        at = words.index("FIXED")
    else:
        unplaced += 1
        continue
    if master not in sizes:
        fail(f"master {master} of {name} is in no LEF")
    x = round(int(words[at + 2]) * scale)
    y = round(int(words[at + 3]) * scale)
    orient = words[at + 5]
    width, height = (round(size * 1000) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(x, y, x + width, y + height)
    kind = classes.get(master, "")
    if kind.startswith("BLOCK"):
        macros.append((name, box))
        top.shapes(macro_layer).insert(box)
        continue
    if kind in ("CORE SPACER", "CORE WELLTAP") or kind.startswith("ENDCAP"):
        unit = "fill"
    else:
        unit = unit_of(name)
    hold = unit != "fill" and hold_name.fullmatch(separator.split(name)[-1]) is not None
    if hold:
        holds["inside" if separator.search(name) else "top"] += 1
    counts[unit] = counts.get(unit, 0) + 1
    top.shapes(layer_of[(unit, hold)]).insert(box)

if not macros:
    fail(f"{def_file} places no macros")
if not keepouts:
    fail(f"{def_file} has no placement blockage")
die_box = pya.Box(*(round(v * scale) for v in die))
top.shapes(outline_layer).insert(pya.Path([pya.Point(die_box.left, die_box.bottom),
                                           pya.Point(die_box.left, die_box.top),
                                           pya.Point(die_box.right, die_box.top),
                                           pya.Point(die_box.right, die_box.bottom),
                                           pya.Point(die_box.left, die_box.bottom)], 250))
for rect in keepouts:
    top.shapes(keepout_layer).insert(pya.Box(*(round(v * scale) for v in rect)))

# ============================================================================
# Labels
# ============================================================================

LEFT = pya.Text.HAlignLeft
CENTRE_H = pya.Text.HAlignCenter
TOP = pya.Text.VAlignTop
CENTRE_V = pya.Text.VAlignCenter
BOTTOM = pya.Text.VAlignBottom


def text(layer, string, x, y, size, rotate=False, halign=LEFT, valign=CENTRE_V):
    label = pya.Text(string, pya.Trans(pya.Trans.R90 if rotate else pya.Trans.R0, round(x), round(y)))
    label.size = round(size)
    label.halign = halign
    label.valign = valign
    top.shapes(layer).insert(label)


# Macro names, turned along the macro and split after the buffer's name
for name, box in macros:
    parts = name.split("/")
    string = parts[0] + "\n" + ".".join(parts[1:-1]).replace(".u_sram", "")
    text(text_layer, string, box.center().x, box.center().y, 1800, rotate=True, halign=CENTRE_H)

keepout = pya.Box(*(round(v * scale) for v in keepouts[0]))
text(text_layer, "keep-out", keepout.center().x, keepout.center().y, 2400, halign=CENTRE_H)

# Edges and the direction of the data
middle = die_box.center().y
text(text_layer, "west edge: digitizer input", die_box.left - 1200, middle, 3200, rotate=True,
     halign=CENTRE_H, valign=BOTTOM)
text(text_layer, "east edge: memory link", die_box.right + 1200, middle, 3200, rotate=True,
     halign=CENTRE_H, valign=TOP)
arrow_y = die_box.bottom - 5000
arrow_start = die_box.left + 60000
arrow_end = die_box.right - 10000
top.shapes(text_layer).insert(pya.Path([pya.Point(arrow_start, arrow_y), pya.Point(arrow_end - 3000, arrow_y)], 500))
top.shapes(text_layer).insert(pya.Polygon([pya.Point(arrow_end - 4000, arrow_y - 1600),
                                           pya.Point(arrow_end, arrow_y),
                                           pya.Point(arrow_end - 4000, arrow_y + 1600)]))
text(text_layer, "data flow, west to east", die_box.left, arrow_y, 3000)

source = os.path.basename(def_file)
title_y = die_box.top + 2000
text(units_legend, f"dfe_engine placed cells by unit ({source})", die_box.left, title_y, 4400, valign=BOTTOM)
text(hold_legend, f"dfe_engine hold cells ({source})", die_box.left, title_y, 4400, valign=BOTTOM)

# Legends under the die, in two columns. Each picture gets swatches of its
# own, so that no swatch of one legend shows in the other picture.
LINE = 4600
LINES = 7
SWATCH = 2800
legend_top = die_box.bottom - 11000
column_width = die_box.width() // 2


def legend_entry(legend_layer, label, column, line):
    x = die_box.left + column * column_width
    y = legend_top - line * LINE
    swatch = layout.layer(100 + len(swatches), 0)
    swatches.append(swatch)
    top.shapes(swatch).insert(pya.Box(x, y - SWATCH, x + 2 * SWATCH, y))
    for number, part in enumerate(label.split("\n")):
        text(legend_layer, part, x + 2 * SWATCH + 1500, y - SWATCH // 2 - number * LINE, 3000)
    return swatch


swatches = []
units_swatches = {}
line = 0
column = 0
entries = [(key, label if key == "fill" else f"{label} ({counts.get(key, 0):,})") for key, label, _ in UNITS]
entries += [("macro", "register-file macro"), ("keepout", "keep-out")]
for key, label in entries:
    height = label.count("\n") + 1
    if line + height > LINES:
        column += 1
        line = 0
    units_swatches[key] = legend_entry(units_legend, label, column, line)
    line += height

total_holds = holds["top"] + holds["inside"]
hold_swatches = {
    "hold": legend_entry(hold_legend, f"hold cell ({total_holds:,}: {holds['top']:,} at the top level, "
                                      f"{holds['inside']:,} inside the hierarchy)", 0, 0),
    "faint": legend_entry(hold_legend, "every other standard cell", 0, 1),
    "macro": legend_entry(hold_legend, "register-file macro", 0, 2),
    "keepout": legend_entry(hold_legend, "keep-out", 0, 3),
}

# ============================================================================
# Pictures
# ============================================================================

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.max_hier()

WIDTH = 1200


def add(layer, fill, frame_colour=None, pattern=0):
    node = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = fill if frame_colour is None else frame_colour
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)


def add_frame(legend_layer, legend_swatches):
    for layer in (keepout_layer, legend_swatches["keepout"]):
        add(layer, 0x606060, 0x303030, pattern=5)
    for layer in (macro_layer, legend_swatches["macro"]):
        add(layer, 0xFFFFFF, 0x303030)
    add(outline_layer, 0x303030)
    add(text_layer, 0x000000)
    add(legend_layer, 0x000000)


def save(path, lines):
    frame = pya.DBox(die_box.left / 1000 - 7, (legend_top - lines * LINE) / 1000 - 1,
                     die_box.right / 1000 + 7, title_y / 1000 + 7)
    height = round(WIDTH * frame.height() / frame.width())
    view.save_image_with_options(path, WIDTH, height, 2, 2, 0, frame, False)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail("no picture written: " + path)


# Later layers are drawn over earlier ones.
view.clear_layers()
for key, _, colour in UNITS:
    add(layer_of[(key, False)], colour)
    add(layer_of[(key, True)], colour)
    add(units_swatches[key], colour, 0x808080)
add_frame(units_legend, units_swatches)
save(units_png, LINES)

view.clear_layers()
for key, _, _ in UNITS:
    if key != "fill":
        add(layer_of[(key, False)], 0xE2E2E2)
add(hold_swatches["faint"], 0xE2E2E2, 0x808080)
for key, _, _ in UNITS:
    add(layer_of[(key, True)], 0xC0182A)
add(hold_swatches["hold"], 0xC0182A)
add_frame(hold_legend, hold_swatches)
save(hold_png, len(hold_swatches))

placed = sum(counts.values())
print(f"unit_image: {placed} placed cells, {len(macros)} macros, {unplaced} unplaced left out, "
      f"{total_holds} hold cells ({holds['inside']} inside the hierarchy)")
for key, label, _ in UNITS:
    print(f"unit_image: {counts.get(key, 0):7d}  {label.replace(chr(10), ' ')}")
