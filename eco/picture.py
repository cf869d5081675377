"""Picture of the ECO's cells in the final layout: the region around them, each new cell marked."""
import argparse
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay


def cell_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--record", required=True, help="the ECO stage's record, reports/eco1.txt")
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--margin", type=float, default=6.0, help="microns around the new cells")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += sorted(glob.glob(os.path.join(platform, "fakeram*.lef")))
    sizes = cell_sizes(lefs)

    added = []
    for line in open(args.record):
        if line.startswith("added "):
            fields = line.split()
            if fields[2] not in sizes:
                raise SystemExit(f"no size for {fields[2]}")
            width, height = sizes[fields[2]]
            x, y = float(fields[3]), float(fields[4])
            added.append(db.DBox(x, y, x + width, y + height))
    if not added:
        raise SystemExit(f"no added cell in {args.record}")

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.produce_placement_blockages = False
    config.produce_special_routing = False
    # Wires would hide the cells at this scale.
    config.produce_routing = False

    view = lay.LayoutView()
    view.load_layout(args.def_file, options, True)
    view.max_hier()

    # Cell outlines alone, and the new cells on a layer of their own, drawn solid
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        if "OUTLINE" not in node.source.upper():
            node.visible = False
        layers.next()


    cellview = view.active_cellview()
    layout = cellview.layout()
    marks = layout.layer(db.LayerInfo(1000, 0, "eco"))
    for box in added:
        cellview.cell.shapes(marks).insert(box)
    properties = lay.LayerPropertiesNode()
    properties.source_layer = 1000
    properties.source_datatype = 0
    properties.fill_color = 0xFF2020
    properties.frame_color = 0xFF2020
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

    region = added[0]
    for box in added[1:]:
        region = region + box
    region = region.enlarged(args.margin, args.margin)
    view.zoom_box(region)
    height = max(1, int(args.width * region.height() / max(region.width(), 1e-3)))
    view.save_image(args.image, args.width, height)
    if not os.path.getsize(args.image):
        raise SystemExit(f"no image written to {args.image}")


if __name__ == "__main__":
    main()
