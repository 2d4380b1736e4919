"""Layout picture of a placed or routed database."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
LEFS = ["lef/asap7_tech_1x_201209.lef"] + [f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + \
    [f"lef/{name}.lef" for name in ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_64x256")]

# Colors by layer: cell and memory outlines and pins
STYLE = {
    "OUTLINE": (0x5080b0, 1),
    "M5.PIN": (0xc02020, 0),
    "M7.PIN": (0xc02020, 0),
    "M4.PIN": (0x20a040, 0),
    "M6.PIN": (0x20a040, 0),
}

# Signal wires by layer, for a routed database
ROUTED_STYLE = {
    "M2": (0x3060c0, 2),
    "M3": (0x30a060, 2),
    "M4": (0xc08020, 2),
    "M5": (0xc03030, 2),
    "M6": (0x8040c0, 2),
    "M7": (0x20a0b0, 2),
}


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[3:] not in ([], ["--routed"]):
        sys.exit("usage: layout_picture.py DEF PNG [--routed]")
    def_path, png_path = sys.argv[1:3]
    routed = sys.argv[3:] == ["--routed"]
    styles = ROUTED_STYLE if routed else STYLE
    if not os.path.exists(def_path):
        sys.exit(f"layout_picture: {def_path} is missing")

    # Read the DEF over its LEFs
    options = db.LoadLayoutOptions()
    options.warn_level = 0
    config = options.lefdef_config
    config.lef_files = [os.path.join(PLATFORM, path) for path in LEFS]
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_obstructions = True
    config.obstructions_suffix = ".OBS"
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.produce_regular_routing = routed
    config.produce_special_routing = not routed
    config.produce_via_geometry = False
    config.produce_blockages = False
    config.produce_labels = False
    config.produce_lef_pins = False
    view = lay.LayoutView()
    view.load_layout(def_path, options, True)
    view.add_missing_layers()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.max_hier()

    # Keep the layers that show the floorplan
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        name = node.source_name or node.source.split("@")[0]
        style = styles.get(name)
        node.visible = style is not None
        if style:
            color, dither = style
            node.fill_color = color
            node.frame_color = color
            node.dither_pattern = dither
        layers.next()
    view.zoom_fit()
    view.save_image(png_path, 1200, 520)
    print(f"layout_picture: wrote {png_path}")


if __name__ == "__main__":
    main()
