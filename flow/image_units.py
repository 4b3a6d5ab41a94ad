import os
import re

import pya

# placement picture with the cells coloured by unit
# -rd source=DEF -rd target=PNG [-rd width=N]
try:
    width = int(width)
except NameError:
    width = 1500

kit = os.environ["PDK_ROOT"]
lefs = [
    os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    os.path.join(kit, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
]

# unit by the first level of the instance name
UNITS = [
    ("u_vin", "#1f77b4"), ("u_vdwt", "#17becf"), ("u_lbuf", "#aec7e8"),
    ("u_hdwt", "#2ca02c"), ("u_dquant", "#98df8a"), ("u_cbuf", "#bcbd22"),
    ("u_rc", "#ff7f0e"), ("u_hbuf", "#ffbb78"), ("u_coder", "#d62728"),
    ("u_bsout", "#ff9896"), ("u_rbuf", "#9467bd"), ("u_rin", "#c5b0d5"),
    ("u_rout", "#8c564b"), ("u_ctrl", "#e377c2"), ("u_mbist", "#f7b6d2"),
    ("u_ring", "#7f7f7f"), ("u_tap", "#c7c7c7"),
]
OTHER = "#404040"
MACRO = "#000000"

sizes = {}
for lef in lefs:
    name = None
    with open(lef) as text:
        for line in text:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                name = fields[1]
            elif len(fields) >= 4 and fields[0] == "SIZE" and name:
                sizes[name] = (float(fields[1]), float(fields[3]))

with open(source) as text:
    deftext = text.read()
units_per_micron = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", deftext).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", deftext).groups()]
components = deftext[deftext.index("\nCOMPONENTS"):deftext.index("END COMPONENTS")]
placement = re.compile(r"^\s*- (\S+) (\S+)(?: .*?)?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)

layout = pya.Layout()
layout.dbu = 1.0 / units_per_micron
top = layout.create_cell("units")
layer_of = {}
for index, (unit, colour) in enumerate(UNITS + [("other", OTHER), ("macro", MACRO), ("die", "#ffffff")]):
    layer_of[unit] = (layout.layer(index + 1, 0), colour)

top.shapes(layer_of["die"][0]).insert(pya.Box(*die))
# Synthesis names only the registers by unit, so every other cell takes the unit that
# most of its nets' named cells belong to, spread a few steps through the netlist.
nets = deftext[deftext.index("\nNETS"):deftext.index("END NETS")]
members = []
for entry in nets.split(";"):
    cells = [c for c in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", entry) if c != "PIN"]
    if 1 < len(cells) <= 40:
        members.append(cells)
unit_of = {}
placed = placement.findall(components)
for name, master, x, y, orient in placed:
    first = name.replace("\\", "").split(".")[0]
    if "." in name and first in layer_of:
        unit_of[name] = first
for step in range(6):
    votes = {}
    for cells in members:
        known = [unit_of[c] for c in cells if c in unit_of]
        if not known:
            continue
        for c in cells:
            if c not in unit_of:
                tally = votes.setdefault(c, {})
                for u in known:
                    tally[u] = tally.get(u, 0) + 1
    if not votes:
        break
    for c, tally in votes.items():
        unit_of[c] = max(tally, key=tally.get)

counts = {}
for name, master, x, y, orient in placed:
    if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        continue
    if master not in sizes:
        continue
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    box = pya.Box(int(x), int(y), int(x) + round(w * units_per_micron), int(y) + round(h * units_per_micron))
    if master.startswith("RM_IHPSG13"):
        unit = "macro"
    else:
        unit = unit_of.get(name, "other")
    counts[unit] = counts.get(unit, 0) + 1
    top.shapes(layer_of[unit][0]).insert(box)

# legend east of the die, one swatch and name a unit, with its cell count
legend_layer = layout.layer(len(layer_of) + 1, 0)
die_width = die[2] - die[0]
die_height = die[3] - die[1]
swatch = die_height // 40
left = die[2] + die_width // 40
entries = UNITS + [("other", OTHER), ("macro", MACRO)]
for index, (unit, _) in enumerate(entries):
    top_y = die[3] - (index + 1) * swatch * 3 // 2
    top.shapes(layer_of[unit][0]).insert(pya.Box(left, top_y - swatch, left + swatch, top_y))
    label = f"{unit.removeprefix('u_')} ({counts.get(unit, 0)})"
    text = pya.Text(label, pya.Trans(left + swatch * 3 // 2, top_y - swatch // 2))
    text.size = swatch
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(legend_layer).insert(text)
legend_width = swatch * 10

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "units"
for unit, (layer, colour) in layer_of.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{layer + 1}/0"
    node.source_layer_index = layer
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16) if unit != "die" else 0x000000
    node.dither_pattern = 0 if unit not in ("die",) else 1
    node.width = 1 if unit != "die" else 2
    view.insert_layer(view.end_layers(), node)
node = pya.LayerPropertiesNode()
node.source = f"{len(layer_of) + 1}/0"
node.source_layer_index = legend_layer
node.frame_color = 0x000000
view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", str(swatch * layout.dbu))
view.set_config("text-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.zoom_box(pya.DBox(die[0] * layout.dbu, die[1] * layout.dbu, (die[2] + die_width // 40 + legend_width) * layout.dbu, die[3] * layout.dbu))
height = int(width * die_height / (die_width + die_width // 40 + legend_width))
view.save_image(target, width, height)
for unit, _ in UNITS + [("other", ""), ("macro", "")]:
    print(f"{unit:10s} {counts.get(unit, 0):7d}")
print(f"image: {target}, {width} x {height}")
