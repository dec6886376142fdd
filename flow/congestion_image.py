# Congestion picture of the top's global route

import os
import struct
import zlib

import pya

grid_file = os.environ["GRID"]
image = os.environ["IMAGE"]
width = int(os.environ.get("WIDTH", "800"))

# Usage over capacity in bins of 10% from 50%, the last one overflow
bins = [(0x1e3a8a, "50%"), (0x2563eb, "60%"), (0x16a34a, "70%"), (0xeab308, "80%"), (0xf97316, "90%"),
        (0xdc2626, ">100%")]

layout = pya.Layout()
top = layout.create_cell("congestion")
bin_layers = [layout.layer(100 + index, 0) for index in range(len(bins))]
block_layer = layout.layer(1, 0)
keepout_layer = layout.layer(2, 0)
die_layer = layout.layer(3, 0)
text_layer = layout.layer(4, 0)

# Read the grid
regions = [pya.Region() for _ in bins]
die = None
blocks = []
keepouts = []
gcells = 0
with open(grid_file) as handle:
    for line in handle:
        fields = line.split()
        if not fields or fields[0] == "#":
            continue
        if fields[0] == "die" and len(fields) == 6:
            die = pya.Box(*(int(value) for value in fields[1:5]))
            layout.dbu = 1 / int(fields[5])
        elif fields[0] == "block" and len(fields) == 6:
            blocks.append((fields[1], pya.Box(*(int(value) for value in fields[2:6]))))
        elif fields[0] == "keepout" and len(fields) == 5:
            keepouts.append(pya.Box(*(int(value) for value in fields[1:5])))
        elif fields[0] == "gcell" and len(fields) == 9:
            gcells += 1
            x0, y0, x1, y1 = (int(value) for value in fields[1:5])
            h_use, h_cap, v_use, v_cap = (float(value) for value in fields[5:9])
            ratios = [use / cap for use, cap in ((h_use, h_cap), (v_use, v_cap)) if cap > 0]
            if not ratios:
                continue
            ratio = max(ratios)
            if ratio > 1.0:
                regions[-1].insert(pya.Box(x0, y0, x1, y1))
            elif ratio >= 0.5:
                regions[min(int(ratio * 10 + 1e-9) - 5, len(bins) - 2)].insert(pya.Box(x0, y0, x1, y1))
        else:
            raise RuntimeError(f"{grid_file}: unparsed line: {line.strip()}")
if die is None or gcells == 0:
    raise RuntimeError(f"{grid_file}: no die or no gcells")
print(f"congestion_image: {gcells} gcells, {sum(region.count() for region in regions)} at 50% or more")


def label(text, x, y, centered=True):
    shape = pya.Text(text, x, y)
    if centered:
        shape.halign = pya.Text.HAlignCenter
    shape.valign = pya.Text.VAlignCenter
    top.shapes(text_layer).insert(shape)


# Draw the bins, then the blocks and the keep-out over them. Only the
# partitions get a name, the register files are too narrow for one.
for region, layer in zip(regions, bin_layers):
    top.shapes(layer).insert(region.merged())
for name, box in blocks:
    top.shapes(block_layer).insert(box)
    if "." not in name:
        label(name, box.center().x, box.center().y)
for box in keepouts:
    top.shapes(keepout_layer).insert(box)
    label("keep-out", box.center().x, box.center().y)
top.shapes(die_layer).insert(die)

# Legend under the die
step = die.width() // 40
for index, (_, name) in enumerate(bins):
    x = die.left + index * step * 13 // 4
    top.shapes(bin_layers[index]).insert(pya.Box(x, die.bottom - 2 * step, x + step, die.bottom - step))
    label(name, x + step * 5 // 4, die.bottom - 3 * step // 2, centered=False)
label("usage / capacity, M2-M7, worse of H and V", die.left + 20 * step, die.bottom - 3 * step // 2, centered=False)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#0c0f14")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "4")
view.set_config("text-color", "#e0e0e0")
view.clear_layers()


def add(layer, fill, frame, dither=0):
    info = layout.get_info(layer)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)


for layer, (color, _) in zip(bin_layers, bins):
    add(layer, color, color)
add(block_layer, 0x2a2f3a, 0x9aa3b6)
add(keepout_layer, 0x3a2a2a, 0xd0a0a0)
add(die_layer, 0x000000, 0x8090a0, dither=1)
add(text_layer, 0xe0e0e0, 0xe0e0e0)

view.max_hier()
frame = die.enlarged(die.width() // 100, die.width() // 100)
frame += pya.Box(die.left, die.bottom - die.width() // 16, die.right, die.bottom)
height = round(width * frame.height() / frame.width())
pixels = view.get_pixels_with_options(width, height, 0, 2, 0, pya.DBox.from_ibox(frame) * layout.dbu)

# Write the PNG with the name of its generator in a text chunk after the header
data = bytes(pixels.to_png_data())
text = b"Software\0flow/congestion_image.py"
chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text))
with open(image, "wb") as handle:
    handle.write(data[:33] + chunk + data[33:])
print(f"congestion_image: wrote {image} ({width} x {height})")
