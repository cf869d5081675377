#!/usr/bin/env python3
"""Copy an RTL file with literal replacements, each of which must match exactly once."""
import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--replace", nargs=2, action="append", metavar=("OLD", "NEW"), required=True)
    args = parser.parse_args()

    with open(args.source) as handle:
        original = handle.read()

    text = original
    for old, new in args.replace:
        if old == new:
            sys.exit(f"mutate: replacement of '{old}' by itself")
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutate: '{old}' found {count} times in {args.source}, expected once")
        text = text.replace(old, new)

    if text == original:
        sys.exit(f"mutate: {args.output} would equal {args.source}")

    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
