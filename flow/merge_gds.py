import glob
import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
build = os.environ["BUILD_DIR"]
design = "motala_iq" if len(sys.argv) < 2 else sys.argv[1]
allow_empty = re.compile(r"fakeregfile_.*")

# reader settings from the kit's technology file
# The technology file names its LEF relative to the DEF, so the paths are given in full here; without
# the technology LEF the vias are lost, and without the cell LEFs every flipped row is mirrored about
# the wrong axis, both with warnings only.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "SL", "R")
] + [os.path.join(lef_dir, "fakeregfile_32x46.lef")]

layout = db.Layout()
layout.read(os.path.join(build, "final.def"), options)
top = layout.cell(design)
if top is None:
    sys.exit(f"merge_gds: no cell {design} in final.def")

# cell layouts over the abstract cells of the DEF
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(path)

# every cell below the top must have a layout
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not allow_empty.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit(f"merge_gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

# the signal vias must have come through
via = layout.find_layer(21, 0)
if via is None or top.begin_shapes_rec(via).at_end():
    sys.exit("merge_gds: no V1 shapes in the merged layout")

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)
merged.write(os.path.join(build, "final.gds"))
print(f"merge_gds: wrote final.gds, {len(list(top.called_cells()))} cells below {design}")
