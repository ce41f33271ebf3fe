"""Draws a placed or routed DEF as a PNG for the README and runs/.

usage: layout_picture.py OUT.png DEF LEF [LEF ...]
"""
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    out, def_file, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]

    # cells as outlines only, so that the picture shows the floorplan and placement density
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (0/0)"
    config.produce_via_geometry = False
    config.produce_pins = False
    config.produce_obstructions = True
    config.produce_special_routing = False
    config.produce_blockages = True

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(def_file, options, True)
    view.max_hier()
    view.add_missing_layers()
    view.zoom_fit()
    view.save_image(out, 1200, 900)


if __name__ == "__main__":
    main()
