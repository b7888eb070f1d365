import os

import pya

# klayout -zz -r layout_image.py -rd layout=DEF_OR_GDS [-rd lefs=LEF,LEF] [-rd layers=A,B] -rd image=PNG
options = pya.LoadLayoutOptions()
if "lefs" in globals() and lefs:
    options.lefdef_config.lef_files = lefs.split(",")
    options.lefdef_config.macro_resolution_mode = 1
view = pya.LayoutView()
view.load_layout(layout, options, True)
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.lyp"))
# a DEF read through its LEFs has named layers only, which the GDS numbers of the .lyp miss
view.add_missing_layers()
view.max_hier()

# placement shows cells on Metal1 and the straps; a routed layout shows its wiring
if "layers" in globals() and layers:
    shown = tuple(layers.split(","))
else:
    shown = ("Metal1", "Metal5", "TopMetal1", "PR_bnd", "prBoundary")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    label = properties.name or properties.source.split("@")[0].strip()
    properties.visible = any(label.startswith(name) for name in shown)
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(image, 900, 740)
