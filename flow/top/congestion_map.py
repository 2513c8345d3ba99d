import os
import re

import klayout.db as kdb
import klayout.lay as klay

build = os.environ["BUILD"]
platform = os.environ["PLATFORM"]
macro_lefs = [f"{platform}/lef/{name}.lef" for name in os.environ["LEVEL_MACROS"].split()]
macro_lefs += [entry.split("=", 1)[1].split(":")[0] for entry in os.environ["LEVEL_BLOCKS"].split()]

# MACRO SIZES
sizes = {}
for path in macro_lefs:
    text = open(path).read()
    for match in re.finditer(r"^MACRO\s+(\S+)\s*$", text, re.M):
        width, height = re.compile(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)").search(text, match.end()).groups()
        sizes[match.group(1)] = (float(width), float(height))

# DIE AND MACROS
text = open(f"{build}/3_3_place.def").read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
x0, y0, x1, y1 = (float(value) / units for value in re.search(
    r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
macros = []
for name, master, x, y in re.findall(r"- (\S+) (\S+)\s+\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", components):
    if master in sizes:
        width, height = sizes[master]
        macros.append((float(x) / units, float(y) / units, width, height))

# CONGESTION MARKERS
# Each marker is a gcell edge short of tracks. Shortfalls of one, two or three,
# and four or more tracks get a colour each.
markers = {1: [], 2: [], 4: []}
pattern = re.compile(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
for short, left, bottom, right, top in pattern.findall(open(f"{build}/reports/congestion_markers.rpt").read()):
    level = 4 if int(short) >= 4 else 2 if int(short) >= 2 else 1
    markers[level].append((float(left), float(bottom), float(right), float(top)))

# PICTURE
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
marker_layers = {level: layout.layer(10 + level, 0) for level in markers}
edge = 0.4
for box in ((x0, y0, x1, y0 + edge), (x0, y1 - edge, x1, y1), (x0, y0, x0 + edge, y1), (x1 - edge, y0, x1, y1)):
    top.shapes(die_layer).insert(kdb.DBox(*box))
for x, y, width, height in macros:
    top.shapes(macro_layer).insert(kdb.DBox(x, y, x + width, y + height))
for level, boxes in markers.items():
    for box in boxes:
        top.shapes(marker_layers[level]).insert(kdb.DBox(*box))

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
styles = [(die_layer, 0x000000), (macro_layer, 0xa0a0a0)]
styles += [(marker_layers[1], 0xf0c000), (marker_layers[2], 0xff7000), (marker_layers[4], 0xd00000)]
for layer_index, colour in styles:
    node = klay.LayerPropertiesNode()
    node.source_layer_index = layer_index
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(kdb.DBox(x0 - 2, y0 - 2, x1 + 2, y1 + 2))
view.save_image(f"{build}/reports/top_congestion.png", 2400, int(2400 * (y1 - y0 + 4) / (x1 - x0 + 4)))
print(f"congestion map: {len(macros)} macros, {sum(len(boxes) for boxes in markers.values())} markers")
