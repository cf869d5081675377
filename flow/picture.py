"""Picture of a placed or routed layout, drawn by KLayout from its DEF and the kit's LEF views."""
import argparse
import glob
import os

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--no-routing", action="store_true", help="leave out the signal wires of a routed DEF")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += sorted(glob.glob(os.path.join(platform, "fakeram*.lef")))

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.produce_placement_blockages = False
    # The supply straps would hide everything else at this scale.
    config.produce_special_routing = False
    if args.no_routing:
        config.produce_routing = False

    view = lay.LayoutView()
    view.load_layout(args.def_file, options, True)
    view.max_hier()
    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
    height = max(1, int(args.width * box.height() / max(box.width(), 1e-3)))
    view.save_image(args.image, args.width, height)
    if not os.path.getsize(args.image):
        raise SystemExit(f"no image written to {args.image}")


if __name__ == "__main__":
    main()
