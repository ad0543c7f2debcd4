# GDS merge

import fnmatch
import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["DEF"]
gds_file = os.environ["GDS"]
macro_masters = ["fakeram7_256x32", "fakeram_32x46", "fakeregfile_32x46", "fakeregfile_64x64"]
flavors = ["L", "R", "SL"]

# Macros have no layout in the platform, so they stay as empty cells that the
# checks treat as black boxes. Any other empty cell stops the merge.
empty_allowed = ["fakeram*", "fakeregfile*"]

# Take the platform's layer map and pin datatypes, with absolute LEF paths,
# because the technology file names its LEF relative to the DEF's folder
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor) for flavor in flavors]
lef_files += [os.path.join(platform, "lef", macro + ".lef") for macro in macro_masters]
config.lef_files = lef_files
config.macro_resolution_mode = 1

# Read the routed DEF
print("stream: reading %s" % def_file, flush=True)
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print("stream: top cell %s, %d cells" % (top.name, layout.cells()), flush=True)

# Empty the cells that the LEF abstracts filled, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Merge the cell layouts of every flavor
for flavor in flavors:
    library = os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % flavor)
    print("stream: merging %s" % library, flush=True)
    layout.read(library)

# Copy the design alone, leaving the unused library cells behind
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(top)

# Check that every cell has a layout, macros aside
missing = []
empty = []
for cell in result.each_cell():
    if cell.is_empty():
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty_allowed):
            empty.append(cell.name)
        else:
            missing.append(cell.name)
for name in sorted(empty):
    print("stream: %s left empty, as a black box" % name)
if missing:
    for name in sorted(missing):
        print("stream: FAIL no layout for %s" % name)
    sys.exit(1)

print("stream: writing %s" % gds_file, flush=True)
result.write(gds_file)
print("stream: done, %d cells" % result.cells())
