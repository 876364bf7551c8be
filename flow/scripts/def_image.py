"""Picture of a routed database before the GDS merge, for trial records:
python def_image.py DEF PNG [WIDTH]

The DEF (written from the database with write_def) is read with the kit's LEF abstracts, so cells
show their pins and routing only. The metal layers are drawn in the colours of layout_image.py.
"""

import os
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

# LEF layer name, colour; drawn bottom to top
LAYERS = [
    ("TopMetal1", 0x3050A0),
    ("TopMetal2", 0x8090C0),
    ("Metal1", 0x60B060),
    ("Metal2", 0xD04040),
    ("Metal3", 0x40A0D0),
    ("Metal4", 0xE0A030),
    ("Metal5", 0xA050C0),
]
SRAMS = ["RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]


def main():
    deff, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2")
    sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = [
        os.path.join(platform, "lef", name)
        for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")
    ] + [os.path.join(sram_lef, sram + ".lef") for sram in SRAMS]
    layout = db.Layout()
    layout.read(deff, options)
    numbers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        numbers[info.name] = f"{info.layer}/{info.datatype}"
    missing = [name for name, _ in LAYERS if name not in numbers]
    if missing:
        sys.exit(f"def_image: no layer {', '.join(missing)} in {deff}")
    with tempfile.TemporaryDirectory() as folder:
        gds = os.path.join(folder, "layout.gds")
        layout.write(gds)
        view = lay.LayoutView()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                           ("text-visible", "false"), ("cell-box-visible", "false"),
                           ("ghost-cells-visible", "false")):
            view.set_config(key, value)
        cellview = view.load_layout(gds, False)
        view.clear_layers()
        for name, color in LAYERS:
            node = lay.LayerPropertiesNode()
            node.source = f"{numbers[name]}@{cellview + 1}"
            node.fill_color = color
            node.frame_color = color
            node.dither_pattern = 2
            node.width = 0
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        box = view.cellview(cellview).layout().top_cell().dbbox()
        view.save_image_with_options(png, width, int(width * box.height() / box.width()), 0, 1, 0, box,
                                     False)


if __name__ == "__main__":
    main()
