# ----------------------------------------------------------------------------
# metal_eco_image.py
# Picture of the spare cells that a metal ECO uses
# ----------------------------------------------------------------------------

# Run as: klayout -zz -r flow/metal_eco_image.py -rd def_file=DEF
#   -rd report=RPT -rd lef_files="LEF ..." -rd png=PNG

import os
import re
import sys

import pya


def fail(message):
    print("metal_eco_image: " + message)
    sys.exit(1)


for name in ("def_file", "report", "lef_files", "png"):
    if name not in globals():
        fail("missing -rd " + name)

# ============================================================================
# Report of the stage
# ============================================================================

if not os.path.isfile(report):
    fail("cannot read " + report)
gates = {}
ties = {}
table = None
with open(report) as handle:
    for line in handle:
        words = line.split()
        if not words:
            table = None
        elif words[:3] == ["gate", "kind", "spare"]:
            table = "gates"
        elif words[:3] == ["revision", "net", "from"]:
            table = "ties"
        elif table == "gates":
            gates[words[2].replace("\\", "")] = words[0]
        elif table == "ties":
            ties[words[1].replace("\\", "")] = "left " + words[0]
            ties[words[2].replace("\\", "")] = "took " + words[0]
if not gates and not ties:
    fail(f"{report} lists no spare and no tie move")

# ============================================================================
# Layout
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

if not os.path.isfile(def_file):
    fail("cannot read " + def_file)
dbu_per_micron = None
die = None
components = []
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
            elif words[0] == "COMPONENTS":
                section = words[0]
            continue
        if words[0] == "END" and words[1:] == [section]:
            break
        statement.extend(words)
        if statement[-1] == ";":
            components.append(statement)
            statement = []
if dbu_per_micron is None or die is None or not components:
    fail(f"{def_file} has no UNITS, DIEAREA or COMPONENTS")

scale = 1000 / dbu_per_micron
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("dfe_engine")
cell_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
spare_layer = layout.layer(3, 0)
used_layer = layout.layer(4, 0)
tie_layer = layout.layer(5, 0)
outline_layer = layout.layer(6, 0)
text_layer = layout.layer(10, 0)

# Spares and tie cells are a micron or less wide, so each gets a marker.
MARK = 1600
found = {}
spares = 0
for words in components:
    name = words[1].replace("\\", "")
    master = words[2]
    status = next((word for word in ("PLACED", "FIXED") if word in words), None)
    if status is None:
        continue
    if master not in sizes:
        fail(f"master {master} of {name} is in no LEF")
    at = words.index(status)
    x = round(int(words[at + 2]) * scale)
    y = round(int(words[at + 3]) * scale)
    width, height = (round(size * 1000) for size in sizes[master])
    if words[at + 5] in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(x, y, x + width, y + height)
    kind = classes.get(master, "")
    if kind.startswith("BLOCK"):
        top.shapes(macro_layer).insert(box)
    elif name in gates or name in ties:
        found[name] = box
    elif name.startswith("spare_"):
        top.shapes(spare_layer).insert(box.enlarged(MARK // 2, MARK // 2))
        spares += 1
    elif not (kind in ("CORE SPACER", "CORE WELLTAP") or kind.startswith("ENDCAP")):
        top.shapes(cell_layer).insert(box)

missing = sorted((set(gates) | set(ties)) - set(found))
if missing:
    fail(f"cells of the report missing from {def_file}: {', '.join(missing)}")

die_box = pya.Box(*(round(value * scale) for value in die))
corners = [pya.Point(die_box.left, die_box.bottom), pya.Point(die_box.left, die_box.top),
           pya.Point(die_box.right, die_box.top), pya.Point(die_box.right, die_box.bottom),
           pya.Point(die_box.left, die_box.bottom)]
top.shapes(outline_layer).insert(pya.Path(corners, 250))


def text(string, x, y, size, valign=pya.Text.VAlignCenter):
    label = pya.Text(string, pya.Trans(round(x), round(y)))
    label.size = size
    label.valign = valign
    top.shapes(text_layer).insert(label)


# Markers carry numbers, stacked where cells lie close, and the key beside
# the die names each one.
key = [(name, gates[name] if name in gates else ties[name]) for name in sorted(found, key=lambda n: (n not in gates, n))]
placed_labels = []
key_chars = 0
for number, (name, label) in enumerate(key, 1):
    box = found[name]
    top.shapes(used_layer if name in gates else tie_layer).insert(box.enlarged(MARK, MARK))
    x = box.right + MARK + 500
    y = box.center().y
    while any(abs(x - other_x) < 6000 and abs(y - other_y) < 2000 for other_x, other_y in placed_labels):
        y += 2000
    placed_labels.append((x, y))
    text(str(number), x, y, 1800)
    line = f"{number}  {label}: {name}"
    key_chars = max(key_chars, len(line))
    text(line, die_box.right + 6000, die_box.top - 3000 - (number - 1) * 3600, 2600)

title_y = die_box.top + 2000
text(f"dfe_engine metal ECO: spare cells used ({os.path.basename(def_file)})", die_box.left, title_y, 4400,
     pya.Text.VAlignBottom)

# Legend under the die
LINE = 4600
SWATCH = 2800
legend = [(used_layer, 0xC0182A, f"spare cell used by a gate ({len(gates)})"),
          (tie_layer, 0x1F8F3F, f"revision tie cell left or taken ({len(ties)})"),
          (spare_layer, 0x3F6FBF, f"spare cell left free ({spares})"),
          (cell_layer, 0xE2E2E2, "other standard cell"),
          (macro_layer, 0xFFFFFF, "register-file macro")]
legend_top = die_box.bottom - 6000
for line, (layer, colour, label) in enumerate(legend):
    y = legend_top - line * LINE
    top.shapes(layer).insert(pya.Box(die_box.left, y - SWATCH, die_box.left + 2 * SWATCH, y))
    text(label, die_box.left + 2 * SWATCH + 1500, y - SWATCH // 2, 3000)

# ============================================================================
# Picture
# ============================================================================

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.max_hier()
view.clear_layers()


def add(layer, fill, frame):
    node = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)


add(cell_layer, 0xE2E2E2, 0xE2E2E2)
add(macro_layer, 0xFFFFFF, 0x303030)
add(spare_layer, 0x3F6FBF, 0x3F6FBF)
add(tie_layer, 0x1F8F3F, 0x1F8F3F)
add(used_layer, 0xC0182A, 0xC0182A)
add(outline_layer, 0x303030, 0x303030)
add(text_layer, 0x000000, 0x000000)

# The key's text runs about 2.3 um a character at this size.
WIDTH = 1600
frame = pya.DBox(die_box.left / 1000 - 7, (legend_top - len(legend) * LINE) / 1000 - 1,
                 die_box.right / 1000 + 10 + 2.3 * key_chars, title_y / 1000 + 7)
view.save_image_with_options(png, WIDTH, round(WIDTH * frame.height() / frame.width()), 2, 2, 0, frame, False)
if not os.path.isfile(png) or os.path.getsize(png) == 0:
    fail("no picture written: " + png)
print(f"metal_eco_image: {len(gates)} spares used, {len(ties)} tie cells left or taken, {spares} spares free")
