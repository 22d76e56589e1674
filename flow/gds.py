# GDS merge

import os
import sys

import pya

# Read the technology with every LEF given by absolute path
# The platform's layer map is kept, and only its LEF list is replaced, since
# KLayout resolves relative LEF paths from the DEF's own folder.
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
platform = os.path.join(flow_home, "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lefs.append(os.path.join(lef_dir, "fakeram7_256x256.lef"))
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# Read the routed design
design = "rudp"
layout = pya.Layout()
print(f"reading {in_def}")
layout.read(in_def, options)
top_index = layout.cell(design).cell_index()

# Clear cell views so that the kit's GDS fills them
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
gds_dir = os.path.join(platform, "gds")
for vt in ("L", "R", "SL"):
    path = os.path.join(gds_dir, f"asap7sc7p5t_28_{vt}_220121a.gds")
    print(f"merging {path}")
    layout.read(path)

# Copy the top cell alone
merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

# Check for empty cells
# The SRAM has an abstract only, so its cell stays empty.
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram7_"):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

merged.write(out_gds)
print(f"wrote {out_gds}, {errors} errors")
sys.exit(1 if errors else 0)
