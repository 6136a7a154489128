# ----------------------------------------------------------------------
# layout_image.py
# PNG picture of a DEF with the kit's LEF views
# ----------------------------------------------------------------------

import glob
import os

import pya

lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
macros = ["fakeram_256x128", "fakeregfile_128x64", "fakeram7_256x32", "fakeregfile_32x46", "fakeregfile_64x64"]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = (
    [lef_dir + "asap7_tech_1x_201209.lef"]
    + sorted(glob.glob(lef_dir + "asap7sc7p5t_28_*_1x_220121a.lef"))
    + [lef_dir + name + ".lef" for name in macros]
)
options.lefdef_config.read_lef_with_def = False

# The supply grid would hide the placement
options.lefdef_config.produce_special_routing = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, int(width), int(height))
