# GDS streaming
# Run by KLayout: klayout -zz -rd build_dir=... -rd pdk_root=... -rd flow_home=... -r flow/stream.py
import os
import sys

import pya

sram = "sky130_sram_2kbyte_1rw1r_32x512_8"
platform_dir = os.path.join(flow_home, "platforms", "sky130hd")
cell_gds = os.path.join(pdk_root, "sky130A", "libs.ref", "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds")
sram_gds = os.path.join(pdk_root, "sky130A", "libs.ref", "sky130_sram_macros", "gds", sram + ".gds")
in_def = os.path.join(build_dir, "final.def")
out_gds = os.path.join(build_dir, "final.gds")

# Read the DEF with absolute LEF paths
# The kit's layer technology names its LEF relative to the DEF's folder, and
# a GDS streamed without it loses its vias with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "sky130hd.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.abspath(os.path.join(platform_dir, "lef", "sky130_fd_sc_hd.tlef")),
    os.path.abspath(os.path.join(platform_dir, "lef", "sky130_fd_sc_hd_merged.lef")),
    os.path.abspath(os.path.join(build_dir, "sram", sram + ".lef")),
]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(in_def, options)
top = layout.top_cell()
print(f"stream: read {in_def}, top cell {top.name}")

# Replace the cell abstracts with the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in (cell_gds, sram_gds):
    layout.read(gds)
    print(f"stream: merged {gds}")

# Keep the top cell's tree only and fail on any empty cell
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(layout.cell(top.name))
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not cell.name.startswith("VIA_")]
if empty:
    print("stream: cells without layout: " + " ".join(sorted(empty)[:20]))
    sys.exit(1)
vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
if vias == 0:
    print("stream: the GDS has no vias")
    sys.exit(1)
result.write(out_gds)
print(f"stream: wrote {out_gds}, {result.cells()} cells, {vias} via cells")
