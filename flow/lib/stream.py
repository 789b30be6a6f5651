# klayout -zz -rd level=LEVEL -rd blocks="..." -r flow/lib/stream.py
import glob
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
blocks = [name for name in blocks.split()] if "blocks" in globals() else []

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lefdef.lef_files += sorted(glob.glob(os.path.join(platform, "lef", "RM_IHPSG13_*.lef")))
# LEF paths count from the DEF's folder unless they are absolute
lefdef.lef_files += [os.path.abspath(f"build/layout/{block}/abstract/{block}.lef") for block in blocks]
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False

layout = pya.Layout()
layout.read(f"build/layout/{level}/5_final.def", options)

# cells, macros and hardened blocks take their own layouts
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
cells = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
cells += sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "gds", "RM_IHPSG13_1P_*x64_c2_bm_bist.gds")))
cells += [f"build/layout/{block}/5_final.gds" for block in blocks]
for path in cells:
    layout.read(path, merge)

# cells of the libraries that the design does not use go, with their own
# children, so that the stream has one top cell
top = layout.cell(level)
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
if len(layout.top_cells()) != 1:
    raise RuntimeError(f"{len(layout.top_cells())} top cells left in the stream of {level}")
layout.write(f"build/layout/{level}/5_final.gds")
print(f"streamed build/layout/{level}/5_final.gds")
