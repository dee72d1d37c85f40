import os

import pya

out_dir = globals()["out_dir"]
design = globals()["design"]

# Cell outlines, M1 to M9 and the SRAM and partition outlines, lowest first.
layers = [
    ("235/0", 0x808080, 1),
    ("19/0", 0x9090ff, 5),
    ("20/0", 0x4060ff, 5),
    ("30/0", 0x20b040, 5),
    ("40/0", 0xe0a000, 5),
    ("50/0", 0xd04040, 5),
    ("60/0", 0x40c0c0, 5),
    ("70/0", 0xc040c0, 5),
    ("80/0", 0x606060, 5),
    ("90/0", 0x202020, 5),
]

view = pya.LayoutView()
view.load_layout(os.path.join(out_dir, "final", design + ".gds"), False)
view.clear_layers()
for source, color, pattern in layers:
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.save_image(os.path.join(out_dir, "reports", "layout.png"), 800, 620)
