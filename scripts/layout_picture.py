# Renders a placed or routed DEF to a PNG for the README.
# klayout -zz -r scripts/layout_picture.py -rd def=IN.def -rd lefs="A.lef B.lef" -rd out=OUT.png
import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lef_files = [platform + "asap7_tech_1x_201209.lef"]
lef_files += [platform + f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lef_files += [platform + f"{sram}.lef" for sram in
              ("fakeregfile_128x64", "fakeram_256x128", "fakeram7_64x28", "fakeram7_64x256", "fakeram_32x46")]
# The reader takes LEF paths from the DEF's folder, so make them absolute.
lef_files += [os.path.abspath(lef) for lef in globals().get("lefs", "").split()]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()

# The supply mesh would hide the cells, so only the lower layers are shown.
shown = ("M1", "M2", "M3", "M4")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name
    properties.visible = name == "" or name.startswith(shown) or "OUTLINE" in name.upper() or "boundary" in name.lower()
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(globals()["out"], 1200, 600)
