"""Streams a level's final DEF to GDS with the cells' and macros' own layouts."""
import os
import sys

import klayout.db as db

design = os.environ["DESIGN"]
build = os.environ["BUILD"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
sram_macros = os.environ["SRAM_MACROS"].split()
blocks = os.environ.get("HARD_BLOCKS", "").split()

lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lefs += [os.path.join(sram_dir, "lef", macro + ".lef") for macro in sram_macros]
lefs += [os.path.abspath(os.path.join("build", block, "views", block + ".lef")) for block in blocks]
layouts = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
layouts += [os.path.join(sram_dir, "gds", macro + ".gds") for macro in sram_macros]
layouts += [os.path.abspath(os.path.join("build", block, "final.gds")) for block in blocks]
for path in lefs + layouts:
    if not os.path.isfile(path):
        sys.exit(f"gds: {path} is missing")

# READ
# Every cell comes from its GDS by its LEF's FOREIGN name, and the LEF only places the pins' labels.
# The reader takes relative paths from the DEF's folder, so the blocks' paths are absolute.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = lefs
config.macro_layout_files = layouts
config.macro_resolution_mode = 2
config.dbu = 0.001
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
layout = db.Layout()
layout.read(os.path.join(build, "final.def"), options)

# CHECK
# A placed cell that no GDS supplied would stream as an empty box. Some of the SRAMs' own subcells are
# empty in the kit's layout, so only the cells that the DEF places are held to this.
top = layout.top_cells()
if len(top) != 1 or top[0].name != design:
    sys.exit(f"gds: top cells {[cell.name for cell in top]}, expected {design}")
placed = {layout.cell(index).name for index in top[0].each_child_cell()}
empty = sorted(name for name in placed if layout.cell(name).is_empty() and not name.startswith("VIA_"))
if empty:
    sys.exit(f"gds: {len(empty)} cells without layout: {' '.join(empty[:10])}")

# WRITE
# No time stamps, so the same database always gives the same file.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(os.path.join(build, "final.gds"), save)
print(f"GDS {design} cells {layout.cells()} written {os.path.join(build, 'final.gds')}")
