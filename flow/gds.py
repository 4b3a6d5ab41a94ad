# GDS of the final layout: the DEF streamed through the kit's layer map, with the
# standard-cell and SRAM layouts merged in
# klayout -zz -r flow/gds.py -rd source=DEF -rd target=GDS
import os

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
srams = os.path.join(kit, "libs.ref", "sg13g2_sram")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macros = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

# The technology and cell LEFs are the flow platform's, as in the layout's own session,
# since their via rules carry other names than the kit's. Every path is absolute, because
# the reader takes relative ones from the DEF's folder and silently drops the vias that it
# cannot find.
config = pya.LEFDEFReaderConfiguration()
config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(srams, "lef", name + ".lef") for name in macros]
config.read_lef_with_def = False
config.dbu = 0.001
options = pya.LoadLayoutOptions()
options.lefdef_config = config

layout = pya.Layout()
layout.read(source, options)
top = layout.top_cell()

# cell layouts replace the abstracts of the same name
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
libraries = [os.path.join(cells, "gds", "sg13g2_stdcell.gds")]
libraries += [os.path.join(srams, "gds", name + ".gds") for name in macros]
drawn = set()
for library in libraries:
    content = pya.Layout()
    content.read(library)
    drawn.update(cell.name for cell in content.each_cell())
    layout.read(library, merge)

# every cell that the design places must have come with a layout
used = [layout.cell(index).name for index in top.each_child_cell()]
missing = sorted(name for name in used if name not in drawn and not name.startswith("VIA"))
if missing:
    raise SystemExit("gds: no layout for " + " ".join(missing))

save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(target, save)
print(f"gds: {top.name} from {source}, {len(used)} child cells, written to {target}")
