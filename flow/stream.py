# streams the final DEF with the platform's KLayout technology and the kit's cell and macro GDS
import os
import re
import pya

flow_home = os.environ["FLOW_HOME"]
pdk_root = os.environ["PDK_ROOT"]
platform = os.path.join(flow_home, "platforms", "ihp-sg13g2")
srams = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram")
masters = ["RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist",
           "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_1024x32_c2_bm_bist"]

# the technology's LEF paths count from the DEF's folder, so give them absolute
lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lefs += [os.path.join(srams, "lef", name + ".lef") for name in masters]
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cells and macros from their GDS
gds_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
gds_files += [os.path.join(srams, "gds", name + ".gds") for name in masters]
for path in gds_files:
    layout.read(path)

missing = []
for cell in layout.each_cell():
    if cell.is_empty() and cell.parent_cells() > 0 and not re.match(r"RM_IHPSG13_\dP_BITKIT", cell.name):
        missing.append(cell.name)
if missing:
    raise RuntimeError("cells without layout: " + " ".join(missing[:20]))

layout.write(out_file)
print("streamed", out_file)
