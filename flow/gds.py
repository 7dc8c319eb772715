# klayout -b -r flow/gds.py -rd def_file=DEF -rd gds_file=GDS

import os
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
sram = os.path.join(kit, "libs.ref", "sg13g2_sram")
sram_cell = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The LEF paths are given in full and never taken from the DEF's folder, where a stale or missing
# LEF would drop the signal vias with only a warning.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.paths_relative_to_cwd = True
config.read_lef_with_def = False
config.lef_files = [
    os.path.join(cells, "lef", "sg13g2_tech.lef"),
    os.path.join(cells, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram, "lef", sram_cell + ".lef"),
]
config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False

# cells come from their GDS, never from the LEF abstracts
config.macro_resolution_mode = 2
config.macro_layout_files = [
    os.path.join(cells, "gds", "sg13g2_stdcell.gds"),
    os.path.join(sram, "gds", sram_cell + ".gds"),
]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# every placed cell must have its layout
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name.startswith("VIA_"):
        continue
    if cell.is_ghost_cell() or cell.is_empty():
        missing.append(cell.name)
if missing:
    print("gds: cells without layout: " + " ".join(sorted(missing)[:20]))
    sys.exit(1)

vias = sum(1 for instance in top.each_inst() if instance.cell.name.startswith("VIA_"))
if vias == 0:
    print("gds: the routed DEF gave no vias")
    sys.exit(1)

layout.write(gds_file)
print("gds: wrote %s, top cell %s, %d cells, %d via instances" % (gds_file, top.name, layout.cells(), vias))
