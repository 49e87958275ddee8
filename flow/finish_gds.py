"""GDS of the routed block in KLayout (-rd def_in=DEF -rd gds_out=GDS -rd settings=SETTINGS)."""

import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from tclsettings import read_settings  # noqa: E402


def tcl_list(raw, platform_dir):
    words = raw.replace("\\", " ").replace("[list", " ").replace("]", " ").split()
    return [word.replace("$platform_dir", platform_dir) for word in words]


values = read_settings(settings)  # noqa: F821
platform_dir = values["platform_dir"].replace("$::env(FLOW_HOME)", os.environ["FLOW_HOME"])
layer_map = values["layer_map"].replace("$platform_dir", platform_dir)
lefs = tcl_list(values["tech_lef"], platform_dir) + tcl_list(values["cell_lefs"], platform_dir) \
    + tcl_list(values["macro_lefs"], platform_dir)
cell_gds = tcl_list(values["cell_gds"], platform_dir)
for path in [layer_map] + lefs + cell_gds + [def_in]:  # noqa: F821
    if not os.path.isfile(path):
        sys.exit(f"finish_gds: {path} is missing")

# The layer map's LEF paths count from the DEF's folder, so the LEFs are named here in full
technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# Cells of the kit's GDS take the place of their LEF views and stay instances. The SRAM has no GDS and
# keeps its LEF view.
libraries = []
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
options.lefdef_config.macro_layouts = libraries

layout = pya.Layout()
layout.read(def_in, options)  # noqa: F821
top = layout.top_cells()
if len(top) != 1 or top[0].name != "tpe":
    sys.exit(f"finish_gds: expected the one top cell tpe, found {[cell.name for cell in top]}")

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != "tpe"]
missing = [name for name in empty if not name.startswith("fakeram")]
if missing:
    sys.exit(f"finish_gds: cells without layout: {', '.join(sorted(missing)[:10])}")

layout.write(gds_out)  # noqa: F821
print(f"finish_gds: wrote {gds_out} with {layout.cells()} cells")  # noqa: F821
