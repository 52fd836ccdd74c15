# ============================================================================
# gds_image.py    PNG picture of the final GDS
# ============================================================================
#
# Usage: $PYTHON_EXE scripts/gds_image.py GDS PNG [WIDTH]

import os
import sys

import klayout.db as db
import klayout.lay as lay

gds_path, picture_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
layers = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")

view = lay.LayoutView()
view.load_layout(gds_path, True)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()

# Fill layers and the cells' insides hide the routing at this scale.
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    if node.source_layer in (0, 1, 2, 3) or node.source_datatype not in (0,):
        node.visible = node.source_layer >= 15
    iterator.next()

box = view.box()
height = int(width * box.height() / box.width())
view.save_image(picture_path, width, height)
print(f"gds_image: {picture_path} {width} x {height}")
