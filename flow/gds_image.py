# ------------------------------------------------------------------
# gds_image.py     picture of the routed layout from its GDS
# ------------------------------------------------------------------

# Run as: klayout -zz -r flow/gds_image.py -rd gds=FILE -rd lyp=FILE -rd png=FILE

import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cell fill and fill cells only cloud the picture at this scale.
hidden = ("Activ", "GatPoly", "Cont", "pSD", "nSD", "NWell", "PWell", "ThickGateOx")
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    if any(properties.name.startswith(name) for name in hidden):
        properties.visible = False
        view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
view.save_image(png, 1600, 1160)
