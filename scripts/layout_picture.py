# ======================================================================
# layout_picture.py
# PNG of a routed DEF without the top supply layers
# ======================================================================
# Usage: klayout -zz -rd design=DEF -rd image=PNG -rd width=W -rd height=H
#        -rd lefs="LEF ..." [-rd hide="M8 V8 M9"] -r scripts/layout_picture.py
# The top's M8 and M9 straps cover the whole die, so they are hidden by
# default to show the cells and signal wires below.
import pya

hidden = set((globals().get("hide") or "V7 M8 V8 M9").split())

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(design, options, True)
view.max_hier()

layout = view.cellview(0).layout()
shown = 0
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    info = layout.get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
    name = info.name if info is not None else ""
    if name.split(".")[0] in hidden:
        properties.visible = False
        view.set_layer_properties(node, properties)
    else:
        shown += 1
    node.next()
if shown == 0:
    raise SystemExit("layout_picture: no layer left to draw")

view.zoom_fit()
view.save_image(image, int(width), int(height))
