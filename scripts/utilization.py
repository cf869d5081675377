#!/usr/bin/env python3
"""Utilization of a DEF as the plan defines it: standard cells over the core less the SRAMs and halos."""
import argparse
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Check, read_def, read_lef, read_settings, rect_area, union_area  # noqa: E402


def platform_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += sorted(glob.glob(os.path.join(platform, "fakeram*.lef")))
    if not lefs:
        sys.exit(f"no LEF files under {platform}")
    return lefs


def utilization(layout, masters, halo):
    check = Check(layout, masters, {})
    core = check.core()
    if core is None:
        raise ValueError("the DEF has no rows, so it has no core")
    footprints = []
    for name in check.macros():
        x0, y0, x1, y1 = check.box(name)
        footprints.append((x0 - halo, y0 - halo, x1 + halo, y1 + halo))
    free = rect_area(core) - union_area(footprints) if footprints else rect_area(core)
    cells = [m for _, _, m in check.std_cells()]
    if check.failures:
        raise ValueError("; ".join(check.failures[:3]))
    if not cells:
        raise ValueError("the DEF has no standard cells")
    area = sum(m["size"][0] * m["size"][1] for m in cells)
    return {"cells": len(cells), "cell_area": area, "free_area": free, "macros": len(footprints),
            "percent": 100.0 * area / free}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, help="layout settings, for the macro halo")
    parser.add_argument("--max", type=float, required=True, help="highest utilization allowed, in percent")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    try:
        figures = utilization(read_def(args.def_file), read_lef(platform_lefs()), settings["macro_halo"])
    except (ValueError, KeyError, AttributeError, OSError) as error:
        print(f"UTILIZATION FAIL {args.def_file}: {error}")
        return 1
    line = (f"{figures['percent']:.1f}% ({figures['cells']} cells, {figures['cell_area']:.0f} um2 "
            f"over {figures['free_area']:.0f} um2 free of {figures['macros']} macros and halos), limit {args.max:.1f}%")
    if figures["percent"] > args.max:
        print("UTILIZATION FAIL " + line)
        return 1
    print("UTILIZATION PASS " + line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
