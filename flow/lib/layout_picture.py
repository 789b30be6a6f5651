# klayout -zz -rd gds=FILE -rd png=FILE -r flow/lib/layout_picture.py
# a small picture of a level's GDS with its cells and macros; the supply
# straps on Metal5 and TopMetal1 are left out, since they hide the rest
import os
import klayout.lay as lay

gds = gds  # noqa: F821 (given with -rd)
png = png  # noqa: F821
properties = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.lyp")
hidden = {"Metal5", "TopMetal1", "TopMetal2", "TopVia1", "TopVia2", "Via4"}

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(properties)
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    if any(name in node.name for name in hidden):
        node.visible = False
    iterator.next()
view.zoom_fit()
view.save_image(png, 1000, 640)
