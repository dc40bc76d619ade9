#!/usr/bin/env python3
"""Draw a small PNG of a placed or routed ft_node layout from its DEF."""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

KIT_LEF = "platforms/asap7/lef"
LEF_FILES = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
]
MACRO = "fakeregfile_128x64"

# layer, fill colour, dither pattern; cells are coloured by threshold voltage
STYLE = [
    ("DIE", 0x000000, 1),
    ("BLOCKAGE", 0xb0b0b0, 9),
    ("RVT", 0x4070d0, 0),
    ("LVT", 0x40a040, 0),
    ("SLVT", 0xd04040, 0),
    ("SRAM", 0xe0c040, 0),
    ("MARKED", 0x000000, 0),
    ("HIGHLIGHT", 0xe020e0, 0),
]
# marked cells are drawn this much larger, so that a single gate shows
MARK_GROW = {"MARKED": 0.3, "HIGHLIGHT": 1.5}
POWER = [("M8", 0xb070e0, 5), ("M9", 0x70b070, 5)]


def read_def(path, power, names):
    kit = os.path.join(os.environ["FLOW_HOME"], KIT_LEF)
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(kit, name) for name in LEF_FILES]
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_special_routing = power
    config.produce_routing = False
    config.produce_pins = False
    config.produce_via_geometry = False
    config.macro_resolution_mode = 1
    if names:
        config.instance_property_name = 1
    layout = db.Layout()
    layout.read(path, options)
    return layout


def flat_picture(layout, power, marks, highlights=()):
    """One box per instance, on a layer by kind, plus blockages and the mesh."""
    picture = db.Layout()
    picture.dbu = layout.dbu
    top = picture.create_cell("ft_node")
    source = layout.top_cell()
    layers = {name: picture.layer(db.LayerInfo(name)) for name, _, _ in STYLE + POWER}
    top.shapes(layers["DIE"]).insert(source.bbox())
    for instance in source.each_inst():
        name = instance.cell.name
        instance_name = str(instance.property(1) or "").replace("\\", "") if marks or highlights else ""
        if instance_name in highlights:
            kind = "HIGHLIGHT"
        elif any(mark in instance_name for mark in marks):
            kind = "MARKED"
        elif name.startswith(MACRO):
            kind = "SRAM"
        elif name.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        elif name.endswith("_SL"):
            kind = "SLVT"
        elif name.endswith("_L"):
            kind = "LVT"
        else:
            kind = "RVT"
        box = instance.bbox()
        if kind in MARK_GROW:
            box = box.enlarged(int(MARK_GROW[kind] / layout.dbu))
        top.shapes(layers[kind]).insert(box)
    extra = ["BLOCKAGE"] + (["M8", "M9"] if power else [])
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = "BLOCKAGE" if info.name == "PLACEMENT_BLK" else info.name
        if name in extra and info.datatype == 0:
            top.shapes(layers[name]).insert(source.shapes(index))
    return picture


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200, help="image width in pixels")
    parser.add_argument("--power", action="store_true", help="draw the M8 and M9 mesh too")
    parser.add_argument("--mark", action="append", default=[],
                        help="draw instances whose name holds this text in black (repeatable)")
    parser.add_argument("--highlight", action="append", default=[],
                        help="draw the instance of this exact name larger, in magenta (repeatable)")
    args = parser.parse_args()

    layout = flat_picture(read_def(args.def_file, args.power, args.mark + args.highlight),
                          args.power, args.mark, set(args.highlight))
    marked = layout.top_cell().shapes(layout.layer(db.LayerInfo("MARKED"))).size()
    highlighted = layout.top_cell().shapes(layout.layer(db.LayerInfo("HIGHLIGHT"))).size()
    if args.mark:
        print(f"marked instances: {marked}")
        if marked == 0:
            sys.exit("no instance matches --mark")
    if args.highlight:
        print(f"highlighted instances: {highlighted}")
        if highlighted != len(set(args.highlight)):
            sys.exit("not every --highlight names an instance")

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for name, colour, dither in STYLE + (POWER if args.power else []):
        node = lay.LayerPropertiesNode()
        node.source = name
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()

    box = layout.top_cell().dbbox()
    height = max(1, int(args.width * box.height() / box.width()))
    view.save_image(args.png, args.width, height)
    if not os.path.exists(args.png):
        sys.exit("layout image was not written")
    print(args.png)


if __name__ == "__main__":
    main()
