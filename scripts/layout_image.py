# ------------------------------------------------------------------------------
# layout_image.py    placement picture coloured by unit, through KLayout
# ------------------------------------------------------------------------------

# Run as: klayout -zz -r scripts/layout_image.py -rd layout_def=FILE.def -rd layout_png=FILE.png
# [-rd layout_highlight=PREFIX,PREFIX]
# Cell sizes come from the platform's LEF files at run time.

import os
import re
import pya

# ------------------------------------------------------------------------------
# Master sizes
# ------------------------------------------------------------------------------

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
sizes    = {}
for name in os.listdir(platform):
    if not name.endswith(".lef"):
        continue
    master = None
    for line in open(os.path.join(platform, name)):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            master = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and master:
            sizes[master] = (float(found.group(1)), float(found.group(2)))

# ------------------------------------------------------------------------------
# Units and colours
# ------------------------------------------------------------------------------

units = [("u_record_builder",     "#2ca02c"),
         ("g_aes",                "#d62728"),
         ("u_ghash_unit",         "#1f77b4"),
         ("u_context_controller", "#ff7f0e"),
         ("u_apb_registers",      "#9467bd"),
         ("",                     "#bbbbbb")]

# Cells to show in black ahead of their unit, such as an ECO's (name prefixes,
# separated by commas: -rd layout_highlight=eco1_,u_top.new_flops)
highlight = globals().get("layout_highlight", "")
units = [(prefix, "#000000") for prefix in highlight.split(",") if prefix] + units

layout = pya.Layout()
layout.dbu = 0.001
top    = layout.create_cell("placement")
layers = [layout.layer(index, 0) for index in range(len(units))]
macros = layout.layer(100, 0)
die    = layout.layer(101, 0)

# ------------------------------------------------------------------------------
# Components
# ------------------------------------------------------------------------------

text  = open(layout_def).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
area  = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
top.shapes(die).insert(pya.DBox(0, 0, int(area.group(3)) / scale, int(area.group(4)) / scale))

section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
for instance, master, x, y, orient in pattern.findall(section):
    if master not in sizes or master.startswith("TAPCELL"):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height)
    if master.startswith("fakeram"):
        top.shapes(macros).insert(box)
        continue
    name = instance.replace("\\", "")
    for index, (prefix, colour) in enumerate(units):
        if name.startswith(prefix):
            top.shapes(layers[index]).insert(box)
            break

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for index, (prefix, colour) in enumerate(units):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index}/0"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
for source, colour in (("100/0", 0x555555), ("101/0", 0x000000)):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 1 if source == "101/0" else 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(layout_png, 1000, 690)
