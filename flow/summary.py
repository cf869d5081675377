"""Table of the stage figures that the layout stages leave in build/flow/reports."""
import glob
import os
import sys

COLUMNS = ["stage", "cells", "utilization_pct", "slvt_pct", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps"]


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "build/flow/reports"
    files = sorted(glob.glob(os.path.join(folder, "*.metrics")))
    if not files:
        sys.exit(f"no stage figures in {folder}")
    rows = []
    for path in files:
        figures = dict(line.split(None, 1) for line in open(path) if line.strip())
        rows.append([figures.get(column, "-").strip() for column in COLUMNS])
    widths = [max(len(column), *(len(row[i]) for row in rows)) for i, column in enumerate(COLUMNS)]
    lines = ["  ".join(column.ljust(width) for column, width in zip(COLUMNS, widths))]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)) for row in rows]
    text = "\n".join(lines)
    print(text)
    with open(os.path.join(folder, "summary.txt"), "w") as stream:
        stream.write(text + "\n")


if __name__ == "__main__":
    main()
