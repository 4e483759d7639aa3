# GDS from the routed DEF
#
# Usage: klayout -zz -r scripts/stream_gds.py -rd def=6_final.def -rd out=6_final.gds
#          [-rd top=fcs] [-rd platform=$FLOW_HOME/platforms/asap7]
#
# The LEF files are given by absolute path, because the platform's .lyt lists
# them relative to the DEF's folder, and a DEF read from elsewhere then loses
# its vias with only a warning. The kit's cells are kept as instances of their
# own GDS cells. The SRAMs have no GDS and stay empty (black boxes).

import glob
import os
import re
import sys

import pya

ALLOW_EMPTY = re.compile(r"fakeram.*")

platform = globals().get("platform") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name = globals().get("top") or "fcs"
def_path = globals().get("def")
out_path = globals().get("out")
if not def_path or not out_path:
    print("stream_gds: ERROR: give -rd def=FILE -rd out=FILE")
    sys.exit(1)


def log(message):
    print(f"[fcs] stream_gds: {message}", flush=True)


# Read the DEF with the platform's layer map and every LEF by absolute path
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lef_dir = os.path.join(platform, "lef")
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(lef_dir, name + ".lef") for name in ("fakeram_256x64", "fakeram7_128x64")]
for path in lefs:
    if not os.path.isfile(path):
        print(f"stream_gds: ERROR: no LEF {path}")
        sys.exit(1)
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)
if top is None:
    print(f"stream_gds: ERROR: no cell {top_name} in {def_path}")
    sys.exit(1)
log(f"read {def_path} with {len(lefs)} LEF files")

# Empty the LEF views and load the cells' layouts in their place
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
gds_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
for path in gds_files:
    layout.read(path)
log(f"merged {len(gds_files)} cell libraries")

# Keep the top and what it instantiates
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not ALLOW_EMPTY.match(cell.name):
        print(f"stream_gds: ERROR: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"stream_gds: ERROR: orphan cell {cell.name}")
        errors += 1
vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
if vias == 0:
    print("stream_gds: ERROR: the layout has no via cells, the LEF vias were lost")
    errors += 1
if errors:
    sys.exit(1)

# Write without timestamps, so that one layout always gives the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(out_path, options)
log(f"wrote {out_path}: {result.cells()} cells, {vias} via cells")
