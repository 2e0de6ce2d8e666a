# Picture of a placed level: cells, memories, partitions and pin sides

import collections
import re

import pya

# Size and class of each master, from its LEF
sizes = {}
block_masters = set()
physical_masters = set()
for path in lefs.split():
    with open(path) as lef:
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", lef.read(), re.M | re.S):
            width, height = re.search(r"^\s*SIZE (\S+) BY (\S+)", body, re.M).groups()
            sizes[name] = (float(width), float(height))
            if re.search(r"^\s*CLASS BLOCK", body, re.M):
                block_masters.add(name)
            if re.search(r"^\s*CLASS CORE (WELLTAP|SPACER)", body, re.M):
                physical_masters.add(name)

# Placement and pins from the DEF, without any wiring
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_labels = True
config.produce_instance_names = True
name_key = config.instance_property_name
options.lefdef_config = config
source = pya.Layout()
source.read(placed, options)
level = source.top_cell()
die = level.bbox()
um = round(1.0 / source.dbu)

# Picture layers, lowest first
picture = pya.Layout()
picture.dbu = source.dbu
top = picture.create_cell(level.name)
layers = {}
for name in ("cells", "port buffers", "memories", "partitions", "pins", "die", "labels"):
    layers[name] = picture.layer(len(layers) + 1, 0, name)

def add(name, shape):
    top.shapes(layers[name]).insert(shape)

def label(text, x, y, size, rotate=False, align=pya.HAlign.HAlignCenter):
    shape = pya.Text(text, pya.Trans(1 if rotate else 0, False, x, y), size, 2)
    shape.halign = align
    shape.valign = pya.VAlign.VAlignCenter
    add("labels", shape)

# Instances, without taps and fill. Port buffers keep the names that the
# placer's port buffering gives them.
drawn = collections.Counter()
for instance in level.each_inst():
    master = instance.cell.name
    if master not in sizes or master in physical_masters:
        continue
    width, height = sizes[master]
    box = instance.trans * pya.Box(0, 0, round(width * um), round(height * um))
    name = instance.property(name_key) or ""
    if master in partitions.split():
        kind = "partitions"
    elif master in block_masters:
        kind = "memories"
    elif re.match(r"(input|output)\d+$", str(name)):
        kind = "port buffers"
    else:
        kind = "cells"
    add(kind, box)
    drawn[kind] += 1
    if kind == "partitions":
        label(str(name), box.center().x, box.center().y, 8 * um)
    if kind == "memories":
        unit = str(name).split(".")[0]
        along = max(box.width(), box.height())
        size = min(4 * um, along * 10 // (8 * len(unit) + 8))
        label(unit, box.center().x, box.center().y, size, rotate=box.height() > box.width())
add("die", die)

# Pins as short bars outside their side
margin = 3 * um
sides = {"west": [], "east": [], "south": [], "north": []}
for index in source.layer_indexes():
    if not source.get_info(index).name.endswith(".LABEL"):
        continue
    for shape in level.shapes(index).each():
        if not shape.is_text() or shape.text_string in ("VDD", "VSS"):
            continue
        at = shape.text_pos
        gaps = {"west": at.x - die.left, "east": die.right - at.x,
                "south": at.y - die.bottom, "north": die.top - at.y}
        side = min(gaps, key=gaps.get)
        sides[side].append(re.match(r"[a-z]+", shape.text_string).group())
        drawn["pins"] += 1
        half = um // 4
        if side in ("west", "east"):
            x = die.left if side == "west" else die.right
            outward = -margin if side == "west" else margin
            add("pins", pya.Box(x, at.y - half, x + outward, at.y + half))
        else:
            y = die.bottom if side == "south" else die.top
            outward = -margin if side == "south" else margin
            add("pins", pya.Box(at.x - half, y, at.x + half, y + outward))

# A side's pin groups go beside it where they fit, else into the key
text_size = max(die.width(), die.height()) // 70
offset = margin + text_size
key_lines = []
for side, prefixes in sides.items():
    if not prefixes:
        continue
    text = f"{', '.join(sorted(set(prefixes)))} ({len(prefixes)} pins)"
    along = die.height() if side in ("west", "east") else die.width()
    if len(text) * text_size * 8 // 10 > along:
        key_lines.append(f"{side}: {text}")
    elif side == "west":
        label(text, die.left - offset, die.center().y, text_size, rotate=True)
    elif side == "east":
        label(text, die.right + offset, die.center().y, text_size, rotate=True)
    elif side == "south":
        label(text, die.center().x, die.bottom - offset, text_size)
    else:
        label(text, die.center().x, die.top + offset, text_size)

# Key under the die
key_y = die.bottom - offset - 3 * text_size
key_x = die.left
for name in [name for name in layers if drawn[name]]:
    add(name, pya.Box(key_x, key_y - text_size // 2, key_x + text_size, key_y + text_size // 2))
    label(name, key_x + 2 * text_size, key_y, text_size, align=pya.HAlign.HAlignLeft)
    key_x += (len(name) + 5) * text_size
for line in key_lines:
    key_y -= 2 * text_size
    label(line, die.left, key_y, text_size, align=pya.HAlign.HAlignLeft)

# Drawing
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.show_layout(picture, False)
# The labels' frame colour is that of the background, since the view marks
# each text's origin with it
colors = {"cells": ("#8fb0d8", "#8fb0d8"), "port buffers": ("#e07800", "#e07800"),
          "memories": ("#6cbf75", "#1d5a27"), "partitions": ("#e4e4e4", "#505050"),
          "pins": ("#c00000", "#c00000"), "die": (None, "#000000"), "labels": ("#000000", "#ffffff")}
# Port buffers get a frame 3 pixels wide, since one buffer is smaller than a
# pixel at this scale
view.clear_layers()
for name, index in layers.items():
    fill, frame = colors[name]
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(index).layer}/0@1"
    properties.name = name
    properties.frame_color = int(frame[1:], 16)
    if fill:
        properties.fill_color = int(fill[1:], 16)
        properties.dither_pattern = 0
    else:
        properties.dither_pattern = 1
    properties.width = 3 if name == "port buffers" else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
frame = top.bbox().enlarged(text_size, text_size).to_dtype(picture.dbu)
width = int(image_width)
height = round(width * frame.height() / frame.width())
view.save_image_with_options(image, width, height, 0, 0, 0, frame, False)
counts = ", ".join(f"{count} {name}" for name, count in drawn.items())
print(f"picture: {image}, {width} x {height} pixels, {counts}")
