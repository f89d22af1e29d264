import sys

import pya

gds, out, size = sys.argv[1], sys.argv[2], int(sys.argv[3])
view = pya.LayoutView()
view.load_layout(gds, 0)
view.clear_layers()
# M2 to M9 in solid colors; the cells' own layers are left out so that the wiring shows
colors = {20: 0x3060ff, 30: 0x30c030, 40: 0xff4040, 50: 0xffc020, 60: 0xc040ff, 70: 0x40e0e0, 80: 0xffffff, 90: 0x808080}
for layer, color in colors.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/0@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    props.transparent = False
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#000000")
view.save_image(out, size, int(size * float(sys.argv[4])))
