import sys

import klayout.db as db
import klayout.lay as lay

# cell bodies, macro obstructions, pins and the top power straps
SHOWN = {"OUTLINE", "M1.OBS", "M1.PIN", "M4.OBS", "M4.PIN", "M5.PIN", "M6.PIN", "M7.PIN", "M9", "M9.PIN"}


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: $PYTHON_EXE layout_image.py DEF PNG TECH_LEF LEF...")
    def_file, image, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.macro_resolution_mode = 1

    view = lay.LayoutView()
    view.load_layout(def_file, options, True)
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current().dup()
        properties.visible = properties.source.split()[0] in SHOWN
        if properties.source.startswith("M9 "):
            properties.transparent = True
            properties.dither_pattern = 2
        view.set_layer_properties(layers, properties)
        layers.next()
    view.max_hier()
    view.zoom_fit()
    view.save_image(image, 1400, 1000)


if __name__ == "__main__":
    main()
