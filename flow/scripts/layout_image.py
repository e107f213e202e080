# ============================================================================
# layout_image.py : PNG picture of a placed DEF
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
lefs = sys.argv[3:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 900, 860)
