#!/usr/bin/env python3
"""Share of SLVT standard cells in a DEF, fill and SRAMs left out."""
import argparse
import re
import sys

SLVT = re.compile(r"_ASAP7_75t_SL$")
CELL = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
LEFT_OUT = re.compile(r"^(FILLER|DECAP)")


def components(path):
    text = open(path).read()
    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise ValueError("no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(1), re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--max", type=float, required=True, help="highest SLVT share allowed, in percent")
    args = parser.parse_args()

    try:
        masters = components(args.def_file)
    except (ValueError, OSError) as error:
        print(f"SLVT FAIL {args.def_file}: {error}")
        return 1
    cells = [m for m in masters if CELL.search(m) and not LEFT_OUT.match(m)]
    if not cells:
        print(f"SLVT FAIL {args.def_file}: no standard cells")
        return 1
    slvt = sum(1 for m in cells if SLVT.search(m))
    share = 100.0 * slvt / len(cells)
    line = f"{share:.1f}% ({slvt} of {len(cells)} cells), limit {args.max:.1f}%"
    print(("SLVT FAIL " if share > args.max else "SLVT PASS ") + line)
    return 1 if share > args.max else 0


if __name__ == "__main__":
    sys.exit(main())
