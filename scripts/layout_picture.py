#!/usr/bin/env python3
"""Render a placed or routed DEF of pamplonita as a small PNG for runs/ and the README.

Macros are drawn dark, flip-flops in the colour of their unit (taken from the
instance name), other standard cells grey, and pins red.

Usage: layout_picture.py DESIGN.def OUTPUT.png [WIDTH_PIXELS]
Run with the Python that has the klayout module ($PYTHON_EXE). HIGHLIGHT, a
regular expression, draws the instances that it matches in black on top, and
ZOOM="x0 y0 x1 y1" (um) shows only that window.
"""

import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name) for name in ("fakeram7_256x256.lef", "fakeregfile_128x64.lef")]

# Cell sizes from the LEFs
sizes = {}
for name in lefs:
    macro = None
    with open(name) as lef:
        for line in lef:
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found[1]
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                sizes[macro] = (float(found[1]), float(found[2]))
if not sizes:
    sys.exit("no cell sizes read from the LEFs")

# Units and their colours
units = [
    ("u_ingress_", 0x1f77b4), ("u_acc_fast", 0x2ca02c), ("u_acc_slow", 0x98df8a),
    ("g_one_lane", 0xd62728), ("g_two_lanes", 0xd62728), ("u_egress", 0x9467bd), ("u_migrate_out", 0xff7f0e),
    ("u_migrate_in", 0xffbb78), ("u_slot_map", 0x8c564b), ("u_sequencer", 0xe377c2),
    ("u_regs", 0x17becf), ("u_ring_node", 0xbcbd22),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("pamplonita")
layers = {name: layout.layer(index + 10, 0) for index, (name, _) in enumerate(units)}
other_layer = layout.layer(1, 0)
highlight_layer = layout.layer(5, 0)
highlight = re.compile(os.environ["HIGHLIGHT"]) if os.environ.get("HIGHLIGHT") else None
macro_layer = layout.layer(2, 0)
pin_layer = layout.layer(3, 0)
die_layer = layout.layer(4, 0)

text = open(definition).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
frame = 0.3
for edge in (db.DBox(die[0], die[1], die[2], die[1] + frame), db.DBox(die[0], die[3] - frame, die[2], die[3]),
             db.DBox(die[0], die[1], die[0] + frame, die[3]), db.DBox(die[2] - frame, die[1], die[2], die[3])):
    top.shapes(die_layer).insert(edge)

placed = 0
component = re.compile(r"^\s*- (\S+) (\S+)(?: \+ (?:SOURCE|WEIGHT) \w+)* \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", re.M)
for name, master, x, y, orient in component.findall(text):
    if master not in sizes or re.match(r"(DECAP|FILLER|TAPCELL)", master):
        continue
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    left, bottom = float(x) / scale, float(y) / scale
    box = db.DBox(left, bottom, left + cell_width, bottom + cell_height)
    if highlight and highlight.match(name.replace("\\", "")):
        layer = highlight_layer
    elif master.startswith("fake"):
        layer = macro_layer
    elif re.match(r"(S?DF|DHL|DLL)", master):
        layer = next((layers[unit] for unit, _ in units if name.startswith(unit)), other_layer)
    else:
        layer = other_layer
    top.shapes(layer).insert(box)
    placed += 1
if placed == 0:
    sys.exit("no placed component found in the DEF")

pin = re.compile(r"PLACED \( (-?\d+) (-?\d+) \)", re.M)
pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
if pins_section:
    for x, y in pin.findall(pins_section[1]):
        left, bottom = float(x) / scale, float(y) / scale
        top.shapes(pin_layer).insert(db.DBox(left - 0.4, bottom - 0.4, left + 0.4, bottom + 0.4))

# Drawing
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()


def show(layer, colour, dither=0):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)


show(die_layer, 0x000000)
show(other_layer, 0xc8c8c8)
for unit, colour in units:
    show(layers[unit], colour)
show(macro_layer, 0x404040)
show(pin_layer, 0xff0000)
show(highlight_layer, 0x000000)
window = [float(value) for value in os.environ["ZOOM"].split()] if os.environ.get("ZOOM") else die
view.zoom_box(db.DBox(*window).enlarged(1.0, 1.0))
height = max(1, int(width * (window[3] - window[1]) / (window[2] - window[0])))
view.save_image(picture, width, height)
print(f"wrote {picture} ({width} x {height}, {placed} components)")
