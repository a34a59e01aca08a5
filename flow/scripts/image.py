import os

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = os.environ["IMAGE_LEFS"].split()

view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)
view.max_hier()
# IMAGE_SHOW names the layers to draw, for a routed block whose fill would hide its wires
show = os.environ.get("IMAGE_SHOW", "").split()
for layer in view.each_layer():
    name = layer.source_name or layer.name or ""
    if show:
        layer.visible = name.split()[0].split(".")[0] in show if name else False
    else:
        layer.visible = not name.startswith(("M8", "M9", "V"))
view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], 1400, 1000)
