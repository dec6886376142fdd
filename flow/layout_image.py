# Layout picture of a routed level

import os
import re
import struct
import zlib

import pya

level = os.environ["LEVEL"]
build = os.environ.get("BUILD", "build")
def_file = os.environ["DEF"]
image = os.environ["IMAGE"]
width = int(os.environ.get("WIDTH", "800"))
lef_dir = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lef"

# Read the DEF with its LEFs, each kind of shape on a layer of its own
lefs = [f"{lef_dir}/asap7_tech_1x_201209.lef"]
lefs += [f"{lef_dir}/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL")]
lefs += [f"{lef_dir}/{name}.lef" for name in ("fakeregfile_64x64", "fakeregfile_128x64")]
if level == "wleq_cluster":
    lefs += [f"{build}/{name}/final/{name}.lef" for name in ("wleq_lane", "wleq_update")]
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.routing_suffix = ".NET"
config.routing_datatype = 10
config.special_routing_suffix = ".SUPPLY"
config.special_routing_datatype = 20
config.via_geometry_suffix = ".VIA"
config.via_geometry_datatype = 30
config.pins_suffix = ".PIN"
config.lef_pins_suffix = ".LEFPIN"
config.obstructions_suffix = ".OBS"
config.produce_labels = False
config.produce_lef_labels = False
config.produce_cell_outlines = True
config.cell_outline_layer = "CELL"
layout = pya.Layout()
print(f"layout_image: reading {def_file}")
layout.read(def_file, options)
top = layout.top_cell()
layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}
if "CELL" not in layers or not any(name.endswith(".NET") for name in layers):
    raise RuntimeError(f"layout_image: {def_file} has no cells or no signal wires")

# Leave out the filler and decap cells, so that the gaps between cells show
fillers = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(("FILLER", "DECAP"))}
removed = 0
for instance in list(top.each_inst()):
    if instance.cell_index in fillers:
        instance.delete()
        removed += 1
print(f"layout_image: {removed} filler and decap cells left out")

# Move the die outline and the outlines of blocks and register files apart
layers["DIE"] = layout.layer(pya.LayerInfo("DIE"))
layers["BLOCK"] = layout.layer(pya.LayerInfo("BLOCK"))
top.move(layers["CELL"], layers["DIE"])
for cell in layout.each_cell():
    if cell.name.startswith("fakeregfile_") or cell.name in ("wleq_lane", "wleq_update"):
        cell.move(layers["CELL"], layers["BLOCK"])

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("drop-small-cells", "false")
view.clear_layers()


def add(name, fill, frame=None, dither=0):
    if name not in layers:
        return
    info = layout.get_info(layers[name])
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}" if info.layer >= 0 else info.name
    node.name = name
    node.fill_color = fill
    node.frame_color = fill if frame is None else frame
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)


# Cells, supply and signal wires, each drawn in a pass of its own
add("DIE", 0x202830, 0x8090a0, dither=1)
add("BLOCK", 0x262b36, 0x9aa3b6)
add("CELL", 0x5b8fd0, 0x7fb0f0)
wire_colors = {"M1": 0x9e9e9e, "M2": 0x43a047, "M3": 0xe53935, "M4": 0x1e88e5, "M5": 0xfdd835,
               "M6": 0xab47bc, "M7": 0xfb8c00}
for metal in wire_colors:
    add(f"{metal}.SUPPLY", 0xb0b0b0)
for metal, color in wire_colors.items():
    add(f"{metal}.NET", color)
view.max_hier()

box = top.dbbox()
frame = box.enlarged(box.width() * 0.01, box.width() * 0.01)
height = round(width * frame.height() / frame.width())
view.zoom_box(frame)


def render(patterns, background):
    view.set_config("background-color", background)
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        properties.visible = any(pattern in properties.name for pattern in patterns)
        node.next()
    return view.get_pixels_with_options(width, height, 0, 2, 0, frame)


cells = render(("DIE", "BLOCK", "CELL"), "#0c0f14")
supply = render((".SUPPLY",), "#000000")
wires = render((".NET",), "#000000")

# Blend the supply and the signal wires over the cells. The opacity scales
# with the brightest channel, which follows how much of the pixel the shapes
# cover. Four bits a channel keep the file small.
picture = pya.PixelBuffer(width, height)
for y in range(height):
    for x in range(width):
        color = cells.pixel(x, y)
        for layer, opacity in ((supply, 0.3), (wires, 0.5)):
            over = layer.pixel(x, y) & 0xffffff
            if over:
                alpha = opacity * max((over >> 16) & 0xff, (over >> 8) & 0xff, over & 0xff) / 255
                color = 0xff000000 | sum(
                    round(((color >> shift) & 0xff) * (1 - alpha) + ((over >> shift) & 0xff) * alpha) << shift
                    for shift in (0, 8, 16))
        picture.set_pixel(x, y, color & 0xfff0f0f0)

# Mark the spare cells, each a white dot and each group in a cyan frame,
# since at this scale a cell is smaller than a pixel
spares = {}
units = 1000.0
with open(def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = re.match(r"\s*-\s+(spare_(\S+)_[a-z0-9]+_\d+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            spares.setdefault(match.group(2), []).append((int(match.group(3)) / units, int(match.group(4)) / units))


def pixel(x, y):
    return (round((x - frame.left) / frame.width() * (width - 1)),
            round((frame.top - y) / frame.height() * (height - 1)))


for group, places in sorted(spares.items()):
    points = [pixel(x, y) for x, y in places]
    left, right = min(p[0] for p in points) - 3, max(p[0] for p in points) + 3
    bottom, top_edge = max(p[1] for p in points) + 3, min(p[1] for p in points) - 3
    for x in range(left, right + 1):
        for y in (top_edge, bottom):
            if 0 <= x < width and 0 <= y < height:
                picture.set_pixel(x, y, 0xff00f0f0)
    for y in range(top_edge, bottom + 1):
        for x in (left, right):
            if 0 <= x < width and 0 <= y < height:
                picture.set_pixel(x, y, 0xff00f0f0)
    for px, py in points:
        for x in range(px - 1, px + 2):
            for y in range(py - 1, py + 2):
                if 0 <= x < width and 0 <= y < height:
                    picture.set_pixel(x, y, 0xfff0f0f0)
    print(f"layout_image: {len(places)} spare cells of the {group} group marked")

# Write the PNG with the name of its generator in a text chunk after the header
data = bytes(picture.to_png_data())
text = b"Software\0flow/layout_image.py"
chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text))
with open(image, "wb") as handle:
    handle.write(data[:33] + chunk + data[33:])
print(f"layout_image: wrote {image} ({width} x {height})")
