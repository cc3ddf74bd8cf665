import sys

import klayout.db as db
import klayout.lay as lay

gds, lyp, png = sys.argv[1:4]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
if lyp:
    view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1400, 360)
