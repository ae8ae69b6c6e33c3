# Routed layout picture of mtu: metal layers M2 to M9 of the final GDS.
# Run as: klayout -zz -r flow/image_routed.py -rd gds=FINAL.gds -rd out=PICTURE.png
import pya

# ASAP7 GDS layer numbers of M2 to M9
METALS = {20: 0x4f81bd, 30: 0x9bbb59, 40: 0xc0504d, 50: 0x8064a2, 60: 0xf79646, 70: 0x4bacc6, 80: 0x7f7f7f, 90: 0xd4af37}

view = pya.LayoutView()
view.load_layout(globals()["gds"], True)
view.max_hier()
view.clear_layers()
layout = view.cellview(0).layout()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in METALS and info.datatype == 0:
        properties = pya.LayerPropertiesNode()
        properties.source = f"{info.layer}/0@1"
        properties.fill_color = METALS[info.layer]
        properties.frame_color = METALS[info.layer]
        properties.dither_pattern = 0
        properties.transparent = True
        view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(globals()["out"], 1000, 1580)
