import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

build = os.environ["BUILD"]
platform = os.environ["PLATFORM"]
def_path = os.environ.get("PICTURE_DEF", f"{build}/6_final.def")
out_path = os.environ.get("PICTURE_OUT", f"{build}/reports/top_floorplan.png")
width_px = int(os.environ.get("PICTURE_WIDTH", "2400"))

macro_lefs = [f"{platform}/lef/{name}.lef" for name in os.environ["LEVEL_MACROS"].split()]
block_lefs = [entry.split("=", 1)[1].split(":")[0] for entry in os.environ["LEVEL_BLOCKS"].split()]
cell_lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
tech_lef = f"{platform}/lef/asap7_tech_1x_201209.lef"

# MACRO AND BLOCK SIZES
sizes = {}
for path in macro_lefs + block_lefs:
    text = open(path).read()
    for match in re.finditer(r"^MACRO\s+(\S+)\s*$", text, re.M):
        width, height = re.compile(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)").search(text, match.end()).groups()
        sizes[match.group(1)] = (float(width), float(height))
blocks = {re.search(r"^MACRO\s+(\S+)", open(path).read(), re.M).group(1) for path in block_lefs}

# DIE, MACROS, PINS
text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
x0, y0, x1, y1 = (float(value) / units for value in re.search(
    r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = []
for name, master, x, y in re.findall(r"- (\S+) (\S+)\s+\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", components):
    if master in sizes:
        width, height = sizes[master]
        placed.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, width, height))
pins = text[text.index("\nPINS"):text.index("END PINS")]
pin_points = []
for entry in pins.split("\n    - ")[1:]:
    use = re.search(r"\+ USE (\S+)", entry)
    where = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
    if use and where and use.group(1) in ("SIGNAL", "CLOCK"):
        pin_points.append((entry.split()[0], float(where.group(1)) / units, float(where.group(2)) / units))
lanes = [entry for entry in placed if entry[1] in blocks]
macros = [entry for entry in placed if entry[1] not in blocks]
if len(lanes) != 8 or len(macros) != 16 or not pin_points:
    sys.exit(f"floorplan picture: found {len(lanes)} lanes, {len(macros)} macros and {len(pin_points)} pins")

# ROUTING
# The top's own wires are read from the DEF and drawn pale, so that the
# outlines and names above them can be read.
options = kdb.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [tech_lef] + cell_lefs + macro_lefs + block_lefs
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_via_geometry = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_special_routing = False
config.produce_labels = False
config.produce_lef_labels = False
layout = kdb.Layout()
layout.read(def_path, options)
top = layout.top_cell()
top.clear_insts()
routing_layers = [index for index in layout.layer_indexes()
                  if re.match(r"M[2-7]\b", layout.get_info(index).name or "")]

# OUTLINES AND NAMES
die_layer = layout.layer(kdb.LayerInfo(1001, 0, "die"))
lane_layer = layout.layer(kdb.LayerInfo(1002, 0, "lanes"))
macro_layer = layout.layer(kdb.LayerInfo(1003, 0, "macros"))
pin_layer = layout.layer(kdb.LayerInfo(1004, 0, "pins"))
name_layer = layout.layer(kdb.LayerInfo(1005, 0, "names"))
edge = 0.6
for box in ((x0, y0, x1, y0 + edge), (x0, y1 - edge, x1, y1), (x0, y0, x0 + edge, y1), (x1 - edge, y0, x1, y1)):
    top.shapes(die_layer).insert(kdb.DBox(*box))


def frame(shapes, x, y, width, height, line):
    outer = kdb.Region(kdb.DBox(x, y, x + width, y + height).to_itype(layout.dbu))
    inner = kdb.Region(kdb.DBox(x + line, y + line, x + width - line, y + height - line).to_itype(layout.dbu))
    shapes.insert(outer - inner)


# Names are texts of the viewer's sans font, transformed with the picture.
def label(shapes, string, x, y, size, upright=False, align=0):
    text = kdb.DText(string, kdb.DTrans(kdb.DTrans.R90 if upright else kdb.DTrans.R0, kdb.DVector(x, y)))
    text.size = size
    text.font = 3
    text.halign = [kdb.HAlign.HAlignRight, kdb.HAlign.HAlignCenter, kdb.HAlign.HAlignLeft][align + 1]
    text.valign = kdb.VAlign.VAlignCenter
    shapes(name_layer).insert(text)


for name, master, x, y, width, height in lanes:
    frame(top.shapes(lane_layer), x, y, width, height, 0.8)
    label(top.shapes, name, x + width / 2, y + height / 2, 14.0)

# The mask-table banks are named beside them, towards their lane's centre.
for name, master, x, y, width, height in macros:
    frame(top.shapes(macro_layer), x, y, width, height, 0.6)
    if name.startswith("u_mask_table"):
        bank = name.split(".")[1]
        side = -1 if x < (x0 + x1) / 2 else 1
        edge_x = x + width / 2 + side * (width / 2 + 2)
        label(top.shapes, "u_mask_table", edge_x, y + height / 2 + 4, 5.0, align=side)
        label(top.shapes, bank, edge_x, y + height / 2 - 4, 5.0, align=side)

# Pins are drawn as ticks 3 um deep, so that each edge's windows show.
for name, x, y in pin_points:
    if abs(y - y0) < 1 or abs(y - y1) < 1:
        top.shapes(pin_layer).insert(kdb.DBox(x - 0.15, min(y, y1 - 3), x + 0.15, max(y, y0 + 3)))
    else:
        top.shapes(pin_layer).insert(kdb.DBox(min(x, x1 - 3), y - 0.15, max(x, x0 + 3), y + 0.15))

# PLB COLUMN
# The column's SRAMs are too narrow to name at the die's scale, so a copy of
# its area is drawn three times larger below the die, with their names.
column = [entry for entry in macros if entry[0].startswith("u_plb")]
cx0 = min(entry[2] for entry in column) - 6
cx1 = max(entry[2] + entry[4] for entry in column) + 6
cy0 = min(entry[3] for entry in column) - 4
cy1 = y1
scale = 3.0
inset = layout.create_cell("plb_column")
clip = kdb.Region(kdb.DBox(cx0, cy0, cx1, cy1).to_itype(layout.dbu))
for index in routing_layers + [macro_layer, pin_layer]:
    inset.shapes(index).insert(kdb.Region(top.shapes(index)) & clip)
frame(inset.shapes(die_layer), cx0, cy0, cx1 - cx0, cy1 - cy0, 0.3)
frame(top.shapes(die_layer), cx0, cy0, cx1 - cx0, cy1 - cy0, 0.5)
for name, master, x, y, width, height in column:
    unit, _, part = name.replace(".u_macro", "").rpartition(".")
    size = 2.2 if width < 10 else 3.0
    offset = 1.8 if width < 10 else 2.6
    for string, shift in ((unit, -offset), (part, offset)):
        label(inset.shapes, string, x + width / 2 + shift, y + height / 2, size, upright=True)
inset_x = (x0 + x1) / 2 - scale * (cx1 + cx0) / 2
inset_y = y0 - 12 - scale * cy1
top.insert(kdb.DCellInstArray(inset.cell_index(), kdb.DCplxTrans(scale, 0, False, inset_x, inset_y)))
label(top.shapes, "PLB column, three times larger", (x0 + x1) / 2, inset_y + scale * cy0 - 8, 7.0)
canvas = kdb.DBox(x0 - 2, inset_y + scale * cy0 - 16, x1 + 2, y1 + 2)

# PICTURE
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.clear_layers()
styles = [(index, 0xd8d8d8, 0) for index in routing_layers]
styles += [(die_layer, 0x000000, 0), (lane_layer, 0x1f4e9a, 0), (macro_layer, 0xb03010, 0),
           (pin_layer, 0x108040, 0), (name_layer, 0x000000, 0)]
for layer_index, colour, pattern in styles:
    node = klay.LayerPropertiesNode()
    node.source_layer_index = layer_index
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = pattern
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(canvas)
view.save_image(out_path, width_px, int(width_px * canvas.height() / canvas.width()))
print(f"floorplan picture: {len(lanes)} lanes, {len(macros)} macros, {len(pin_points)} pins, "
      f"{len(routing_layers)} routing layers, {out_path}")
