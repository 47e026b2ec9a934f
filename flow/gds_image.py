# ----------------------------------------------------------------------------
# gds_image.py: picture of the merged GDS, drawn by KLayout
# ----------------------------------------------------------------------------
# klayout -zz -r flow/gds_image.py -rd gds=GDS -rd lyp=LAYER_PROPERTIES -rd out=PNG

import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
# Pin labels would run off the die at this scale
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(out, 2400, 1800)
print("gds_image: wrote " + out)
