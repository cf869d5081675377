#!/usr/bin/env python3
"""Summaries of scan-hop hold and of flow against sign-off hold at the fast corner."""

import argparse
import collections
import csv
import statistics
import sys


def fail(message):
    print(f"HOLD SUMMARY FAIL: {message}")
    sys.exit(1)


def number(text, what):
    try:
        return float(text)
    except ValueError:
        fail(f"{what}: '{text}' is no number")


def spread(values):
    values = sorted(values)
    count = len(values)
    if count == 0:
        return "none"
    return (f"mean {statistics.mean(values):.1f}, min {values[0]:.1f}, 5% {values[count // 20]:.1f}, "
            f"median {values[count // 2]:.1f}, 95% {values[count * 19 // 20]:.1f}, max {values[-1]:.1f}")


def hops(path):
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        fail(f"no rows in {path}")
    kinds = collections.Counter(row["source_kind"] for row in rows)
    print(f"scan inputs {len(rows)}: " + ", ".join(f"{count} from {kind}" for kind, count in sorted(kinds.items())))

    def relation(row):
        if row["leaf"] == row["source_leaf"]:
            return "same leaf buffer"
        if row["branch"] == row["source_branch"]:
            return "same branch"
        return "other branch"

    groups = collections.defaultdict(list)
    for row in rows:
        if row["source_kind"] != "register":
            continue
        rise = number(row["slack_rise_ps"], row["flop"])
        fall = number(row["slack_fall_ps"], row["flop"])
        capture = (number(row["clock_min_ps"], row["flop"]) + number(row["clock_max_ps"], row["flop"])) / 2
        launch = (number(row["source_clock_min_ps"], row["flop"]) + number(row["source_clock_max_ps"], row["flop"])) / 2
        groups[relation(row)].append((rise, fall, capture - launch))
    print(f"{'hop':18s} {'hops':>6s} {'failing':>8s} {'rise':>5s} {'fall':>5s} {'worst_ps':>9s}  capture minus launch clock (ps)")
    everything = []
    for name in ("same leaf buffer", "same branch", "other branch"):
        members = groups.get(name, [])
        everything += members
        failing = [m for m in members if min(m[0], m[1]) < 0]
        rise = sum(1 for m in failing if m[0] <= m[1])
        fall = len(failing) - rise
        worst = min((min(m[0], m[1]) for m in members), default=0.0)
        print(f"{name:18s} {len(members):6d} {len(failing):8d} {rise:5d} {fall:5d} {worst:9.1f}  {spread([m[2] for m in members])}")
    slews = collections.defaultdict(list)
    for row in rows:
        driver = row["si_driver"].split("_")[0]
        slews["delay cell" if driver.startswith("HB") else "other driver"].append(number(row["si_slew_fall_ps"], row["flop"]))
    for kind in sorted(slews):
        print(f"falling slew at SI driven by {kind} ({len(slews[kind])} pins, ps): {spread(slews[kind])}")
    failing = [min(m[0], m[1]) for m in everything if min(m[0], m[1]) < 0]
    print(f"failing hops {len(failing)} of {len(everything)}; their slack (ps): {spread(failing)}")
    bins = collections.Counter()
    for slack in failing:
        bins[min(int(-slack // 5), 6)] += 1
    print("misses by 5 ps steps: " + ", ".join(
        f"{'>=30' if step == 6 else f'{5 * step}-{5 * step + 5}'}: {bins[step]}" for step in range(7)))


def compare(signoff, flows):
    slacks = {}
    with open(signoff) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["slack", "min", "hold"]:
                slacks[fields[5]] = number(fields[4], fields[5]) * 1000
    if not slacks:
        fail(f"no hold slack in {signoff}")
    for path in flows:
        differences = []
        with open(path) as stream:
            for row in csv.DictReader(stream):
                if row["endpoint"] not in slacks:
                    fail(f"{row['endpoint']} has no sign-off hold slack")
                differences.append(number(row["slack_ps"], row["endpoint"]) - slacks[row["endpoint"]])
        if not differences:
            fail(f"no rows in {path}")
        print(f"{path}: {len(differences)} endpoints, flow minus sign-off (ps): {spread(differences)}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    hop_parser = commands.add_parser("hops")
    hop_parser.add_argument("csv")
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("--signoff", required=True, help="sign-off timing table of one mode at the fast corner")
    compare_parser.add_argument("flows", nargs="+")
    args = parser.parse_args()
    if args.command == "hops":
        hops(args.csv)
    else:
        compare(args.signoff, args.flows)


if __name__ == "__main__":
    main()
