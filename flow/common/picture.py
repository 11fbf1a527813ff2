# Layout picture

import os
import sys

import pya

lefs = os.environ["PICTURE_LEFS"].split()
definition = os.environ["PICTURE_DEF"]
picture = os.environ["PICTURE"]

# Read the placed DEF over the kit's LEFs
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.produce_cell_outlines = True
view = pya.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
view.zoom_fit()

# Show cell and macro outlines, keep-outs and signal pins, or the layers named
shown = tuple(os.environ.get("PICTURE_LAYERS", "OUTLINE PLACEMENT_BLK M5.PIN").split())
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source.split(" ")[0].split("@")[0] in shown or properties.name in shown
    layer.next()

# Save it and check that it was written
if os.path.exists(picture):
    os.remove(picture)
view.save_image(picture, 800, 1700)
if not os.path.isfile(picture) or os.path.getsize(picture) == 0:
    sys.exit(f"picture: {picture} was not written")
print(f"picture: wrote {picture}")
