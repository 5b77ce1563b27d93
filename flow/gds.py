# Streams the final DEF to GDS with the platform's layer map. The DEF's cells
# are read as empty placeholders and filled from the cell library's GDS, so
# every cell stays an instance. The fakeram macros have no layout and stay
# empty.
import os
import sys

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram7_2048x39.lef",
)]
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(top_name)

for flavour in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % flavour))

empty = sorted({cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top_name})
unexpected = [name for name in empty if not name.startswith("fakeram")]
if unexpected:
    print("gds: cells without layout: %s" % " ".join(unexpected))
    sys.exit(1)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.delete()

layout.write(out_gds)
print("gds: wrote %s, %d cells, black boxes %s" % (out_gds, layout.cells(), " ".join(empty)))
