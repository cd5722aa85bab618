import glob
import os
import re
import sys

import pya

# INPUTS
# def_file and gds_file come from klayout's -rd options.
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
known_sizes = ["1024x16", "1024x32", "1024x64", "512x16", "512x32", "256x16"]


# Under klayout, sys.exit with a message exits 0 and prints nothing. Failures print to stderr and exit with a
# number instead, so the make rule sees them.
def fail(message):
    print("merge: " + message, file=sys.stderr, flush=True)
    sys.exit(1)


def sram_lef(size):
    name = "RM_IHPSG13_1P_%s_c2_bm_bist.lef" % size
    local = os.path.join(platform, "lef", name)
    return local if os.path.exists(local) else os.path.join(kit, "sg13g2_sram", "lef", name)


# Only the SRAMs that the DEF places are read, so that each block takes the views of its own macros.
if not os.path.exists(def_file):
    fail("missing %s" % def_file)
with open(def_file) as source:
    placed = set(re.findall(r"RM_IHPSG13_1P_(\w+?)_c2_bm_bist", source.read()))
sram_sizes = [size for size in known_sizes if size in placed]
if not sram_sizes:
    fail("no SRAM in %s" % def_file)

lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lef_files += [sram_lef(size) for size in sram_sizes]
gds_files = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
gds_files += [os.path.join(kit, "sg13g2_sram", "gds", "RM_IHPSG13_1P_%s_c2_bm_bist.gds" % size) for size in sram_sizes]
for path in lef_files + gds_files + [def_file]:
    if not os.path.exists(path):
        fail("missing %s" % path)

# DEF WITH ABSTRACTS
# The layer map puts every pin shape on its metal's drawing datatype as well as on the pin datatype, so the
# block's pins are real metal in the GDS. LEF paths are absolute, as the platform's technology file names
# them relative to the DEF's folder and would lose the vias of a DEF read from elsewhere.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = True
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.dbu = 0.001
config.via_cellname_prefix = "VIA_"

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Every cell but the top and the DEF's vias is an abstract from LEF. Each is emptied and takes the drawn layout
# of the same name.
abstracts = {
    cell.name
    for cell in layout.each_cell()
    if cell.cell_index() != top.cell_index() and not cell.name.startswith(config.via_cellname_prefix)
}
for cell in layout.each_cell():
    if cell.name in abstracts:
        cell.clear()
for path in gds_files:
    layout.read(path)

# A library cell that is used but still empty has no GDS.
missing = [cell.name for cell in layout.each_cell() if cell.name in abstracts and cell.is_empty() and cell.parent_cells() > 0]
if missing:
    fail("no layout for %s" % " ".join(sorted(missing)[:20]))

# Cells of the libraries that the design does not use stand as extra top cells: drop them.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(gds_file)
print("merge: %s with %d cells" % (gds_file, layout.cells()))
