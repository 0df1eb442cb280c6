# Placement picture of a routed block, for its run record.
# usage: klayout -zz -rd gds=BLOCK.gds -rd out=PICTURE.png -r flow/placement_image.py
# Only the cell boundary layer and the well layer are drawn, so the macros
# stand out dark against the rows of standard cells.
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier_levels = 1
view.zoom_fit()
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
for layer in view.each_layer():
    layer.visible = layer.source_layer in (1, 235)
view.save_image(out, 400, 400)
