import os
import re

import pya

build = os.environ["BUILD_DIR"]
platform = os.environ["PLATFORM_DIR"]
sram = os.environ["SRAM_DIR"]
def_file = os.environ.get("PICTURE_DEF", os.path.join(build, "6_detail_place.def"))
png_file = os.environ.get("PICTURE_PNG", os.path.join(build, "reports", "placed.png"))

# Cell sizes from the LEF views
lef_files = [
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", "sg13g2_io.lef"),
    os.path.join(platform, "lef", "bondpad_70x70.lef"),
] + [os.path.join(sram, "lef", name + ".lef") for name in os.environ["SRAM_MACROS"].split()]
sizes = {}
for lef in lef_files:
    master = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))

# Placed components of the DEF
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
component = re.compile(r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", re.M)
section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("chip")
layers = {}
styles = {
    "die": (0x404040, 0xffffff, 1),
    "pad": (0x505050, 0xa0a0a0, 0),
    "fill": (0xb0b0b0, 0xe0e0e0, 0),
    "macro": (0x303030, 0x707070, 0),
    "halo": (0x909090, 0xffffff, 1),
    "other": (0xb8b8b8, 0xb8b8b8, 0),
}
# Units get their own colours, in order of first appearance
palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2,
           0x17becf, 0xbcbd22, 0x4060a0, 0xa04060, 0x40a080, 0xa08040, 0x6040a0]


def layer(kind):
    if kind not in layers:
        layers[kind] = len(layers) + 1
    return layout.layer(layers[kind], 0)


def box(kind, x1, y1, x2, y2):
    top.shapes(layer(kind)).insert(pya.DBox(x1, y1, x2, y2))


box("die", *die)
for name, master, x, y, orient in component.findall(section):
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = float(x) / units, float(y) / units
    if master.startswith("RM_IHPSG13"):
        box("halo", x - 20, y - 20, x + width + 20, y + height + 20)
        kind = "macro"
    elif master.startswith(("sg13g2_IOPad", "bondpad")):
        kind = "pad"
    elif master.startswith(("sg13g2_Filler", "sg13g2_Corner")):
        kind = "fill"
    else:
        # Cells keep their unit's name; repair buffers and ties have none
        parts = name.replace("\\", "").split(".")
        if len(parts) > 2 and parts[0] == "u_core":
            kind = "unit " + re.sub(r"_[0-9]+$|\[[0-9]+\]$", "", parts[1])
        else:
            kind = "other"
    box(kind, x, y, x + width, y + height)

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
units_seen = 0
for kind, number in sorted(layers.items(), key=lambda item: (item[0] not in styles, item[0])):
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    if kind in styles:
        frame, fill, hollow = styles[kind]
    else:
        frame = fill = palette[units_seen % len(palette)]
        units_seen += 1
        hollow = 0
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = 1 if hollow else 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1200, 1200)
print("wrote", png_file, "with", len(layers), "layers")
