# klayout -zz -r scripts/layout_picture.py -rd def=DEF -rd out=PNG [-rd width=PIXELS]
import os
import pya

def_file = globals().get("def")
png_file = globals().get("out")
pixels = int(globals().get("width", "1200"))
pdk = os.environ["PDK_ROOT"] + "/ihp-sg13g2"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"

options = pya.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
lefs = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef"]
lefs += [pdk + "/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x%s_c2_bm_bist.lef" % size for size in ("64", "48", "16")]
options.lefdef_config.lef_files = lefs

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(platform + "/sg13g2.lyp")
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
box = view.active_cellview().cell.dbbox()
height = int(pixels * box.height() / box.width())
view.save_image_with_options(png_file, pixels, height, 0, 0, 0, box, False)
