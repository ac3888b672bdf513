# GDS of the block: the routed DEF streamed with the platform's layer map, and
# the kit's layouts of the standard cells and memories in place of their
# abstracts. Run by KLayout with -rd def_file=DEF -rd out=GDS.
import os
import sys
import pya

pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macros = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]

lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
             os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lef_files += [os.path.join(pdk, "sg13g2_sram", "lef", name + ".lef") for name in macros]
gds_files = [os.path.join(pdk, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
gds_files += [os.path.join(pdk, "sg13g2_sram", "gds", name + ".gds") for name in macros]

# DEF with the cell and macro layouts
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layout_files = gds_files
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Every cell placed in the block must have come from a layout, not from its
# abstract (the memories hold empty cells of their own)
empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if empty:
    print("gds: cells without a layout: " + ", ".join(sorted(empty)[:20]))
    sys.exit(1)

top.name = "pic"
layout.write(out)
print("gds: wrote", out, "with", layout.cells(), "cells")
