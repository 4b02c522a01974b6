# GDS of the final layout: the DEF's wires with the cells' own GDS, read by KLayout.

import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
design = os.environ["DESIGN_NAME"]

# The platform's layer map, with every LEF named by its full path: the technology file names
# them from the DEF's own folder, and a DEF elsewhere would lose its vias without an error.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lef_names = ["asap7_tech_1x_201209.lef"]
lef_names += ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]
lef_names += ["fakeram_256x64.lef", "fakeram_256x128.lef"]
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in lef_names]
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit("gds: no cell %s in %s" % (design, def_file))

# Cell layouts replace the LEF views of the same name, and stay cells placed by reference.
cell_files = [os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt) for vt in ("L", "R", "SL")]
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_files:
    layout.read(path, merge)

# Cells that the libraries brought but the design doesn't use
for index in [cell.cell_index() for cell in layout.top_cells() if cell.name != design]:
    layout.prune_cell(index, -1)

# The SRAM macros have no GDS in the kit. They keep their LEF view (pins and outline), which is
# reported here.
used = {layout.cell(index).name for index in top.called_cells()}
vias = {name for name in used if name.startswith("VIA_")}
with_gds = set()
for path in cell_files:
    library = pya.Layout()
    library.read(path)
    with_gds.update(cell.name for cell in library.each_cell())
for name in sorted(used - with_gds - vias):
    print("gds: %s has no GDS and keeps its LEF view" % name)

# KLayout stamps the library and every cell with the time of writing unless told not to.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print("gds: wrote %s with %d cells" % (gds_file, len(used - vias) + 1))
