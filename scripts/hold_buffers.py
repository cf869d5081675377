#!/usr/bin/env python3
"""Hold buffers of a final netlist, counted by what they feed and where their path starts."""

import argparse
import collections
import re
import sys

HOLD_NAME = re.compile(r"^hold\d+$")
BUFFER_MASTER = re.compile(r"^(BUF|HB)")
REGISTER_MASTER = re.compile(r"^(SDFH|DFFH|DFFL|SDFL)")


def fail(message):
    print(f"HOLD BUFFERS FAIL: {message}")
    sys.exit(1)


def read_lefs(paths):
    """{master: (width, height, {pin: direction})} from LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = [0.0, 0.0, {}]
                elif name and words[0] == "SIZE":
                    masters[name][0] = float(words[1])
                    masters[name][1] = float(words[3])
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name][2][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not masters:
        fail("no cells in the LEF files")
    return masters


def tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhdo][0-9a-fA-FxXzZ]+|\[\d+:\d+\]|[().,;{}=]|\[\d+\]", text)


def read_netlist(path):
    """Ports by direction, and instances as (master, {pin: [nets]})."""
    with open(path) as stream:
        words = tokens(stream.read())
    ports = {}
    instances = {}
    index = 0
    statement = []
    while index < len(words):
        word = words[index]
        index += 1
        if word != ";":
            statement.append(word)
            continue
        if not statement:
            continue
        head = statement[0]
        if head in ("input", "output"):
            bounds = None
            for word in statement[1:]:
                if word == ",":
                    continue
                match = re.match(r"\[(\d+):(\d+)\]$", word)
                if match:
                    bounds = sorted(int(value) for value in match.groups())
                    continue
                name = word.lstrip("\\")
                if bounds:
                    for bit in range(bounds[0], bounds[1] + 1):
                        ports[f"{name}[{bit}]"] = head
                else:
                    ports[name] = head
        elif head in ("module", "endmodule", "wire", "assign", "inout"):
            if head == "assign":
                fail(f"assign statement not handled: {' '.join(statement)[:80]}")
        else:
            if len(statement) < 3 or statement[2] != "(":
                if head != "endmodule":
                    fail(f"statement not understood: {' '.join(statement)[:80]}")
            else:
                master = head
                name = statement[1].lstrip("\\")
                pins = {}
                position = 3
                while position < len(statement):
                    if statement[position] == ".":
                        pin = statement[position + 1]
                        depth = 0
                        nets = []
                        position += 2
                        while position < len(statement):
                            word = statement[position]
                            if word == "(":
                                depth += 1
                            elif word == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            elif word not in ("{", "}", ","):
                                nets.append(word.lstrip("\\"))
                            position += 1
                        pins[pin] = nets
                    position += 1
                instances[name] = (master, pins)
        statement = []
    if not instances:
        fail(f"no instances in {path}")
    return ports, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--csv", help="one row a hold buffer")
    parser.add_argument("--max-scan-only", type=int)
    parser.add_argument("--max-no-scan", type=int)
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    ports, instances = read_netlist(args.netlist)

    # Drivers and loads of each net
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        if master not in masters:
            fail(f"cell {master} of {name} is in no LEF")
        directions = masters[master][2]
        for pin, nets in pins.items():
            direction = directions.get(pin) or directions.get(f"{pin}[0]")
            if direction is None:
                fail(f"pin {pin} of {master} is in no LEF")
            for net in nets:
                if direction == "OUTPUT":
                    drivers[net] = (name, pin)
                elif direction == "INPUT":
                    loads[net].append((name, pin))
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("", port)
        else:
            loads[port].append(("", port))

    def is_buffer(name):
        return name != "" and BUFFER_MASTER.match(instances[name][0]) is not None

    def sinks_of(name):
        found = []
        stack = [instances[name][1]["Y"][0]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                if is_buffer(load):
                    stack.append(instances[load][1]["Y"][0])
                else:
                    found.append((load, pin))
        return found

    def source_of(name):
        net = instances[name][1]["A"][0]
        for _ in range(500):
            if net not in drivers:
                return "undriven", net
            driver, pin = drivers[net]
            if driver == "":
                return "port", pin
            if not is_buffer(driver):
                master = instances[driver][0]
                if REGISTER_MASTER.match(master):
                    return "register", driver
                if master.startswith("fakeram"):
                    return "sram", driver
                return "logic", driver
            net = instances[driver][1]["A"][0]
        fail(f"buffer loop behind {name}")

    holds = sorted(name for name in instances if HOLD_NAME.match(name))
    if not holds:
        fail(f"no hold buffers in {args.netlist}")

    counts = collections.Counter()
    areas = collections.Counter()
    kinds = collections.Counter()
    rows = []
    for name in holds:
        master = instances[name][0]
        if not BUFFER_MASTER.match(master):
            fail(f"hold buffer {name} is a {master}")
        sinks = sinks_of(name)
        scan = [s for s in sinks if s[0] and s[1] == "SI" and REGISTER_MASTER.match(instances[s[0]][0])]
        if sinks and len(scan) == len(sinks):
            group = "scan only"
        elif scan:
            group = "scan and other"
        else:
            source_kind, source = source_of(name)
            if source_kind == "port":
                group = "no scan: input port"
            elif any(s[0] == "" for s in sinks):
                group = "no scan: output port"
            elif any(instances[s[0]][0].startswith("fakeram") for s in sinks):
                group = "no scan: SRAM input"
            elif source_kind == "sram":
                group = "no scan: SRAM output"
            elif source_kind in ("register", "logic"):
                group = "no scan: register to register"
            else:
                fail(f"hold buffer {name} has no source ({source_kind} {source})")
        width, height, _ = masters[master]
        counts[group] += 1
        areas[group] += width * height
        kinds[(group, master)] += 1
        rows.append((name, master, group, len(sinks)))

    scan_only = counts["scan only"]
    no_scan = sum(value for key, value in counts.items() if key.startswith("no scan"))
    print(f"{'class':34s} {'buffers':>8s} {'area_um2':>9s}  cells")
    for group in sorted(counts):
        cells = ", ".join(f"{kinds[(group, m)]} {m.replace('_ASAP7_75t_', '_')}" for m in sorted({m for g, m in kinds if g == group}))
        print(f"{group:34s} {counts[group]:8d} {areas[group]:9.1f}  {cells}")
    print(f"{'all':34s} {len(holds):8d} {sum(areas.values()):9.1f}")
    print(f"scan only {scan_only}, no scan {no_scan}, both {counts['scan and other']}")

    if args.csv:
        with open(args.csv, "w") as stream:
            stream.write("buffer,master,class,sinks\n")
            for row in rows:
                stream.write(",".join(str(value) for value in row) + "\n")

    status = 0
    if args.max_scan_only is not None and scan_only > args.max_scan_only:
        print(f"HOLD BUFFERS FAIL: {scan_only} feed only scan inputs, more than {args.max_scan_only}")
        status = 1
    if args.max_no_scan is not None and no_scan > args.max_no_scan:
        print(f"HOLD BUFFERS FAIL: {no_scan} feed no scan input, more than {args.max_no_scan}")
        status = 1
    if status == 0 and (args.max_scan_only is not None or args.max_no_scan is not None):
        print("HOLD BUFFERS PASS")
    return status


if __name__ == "__main__":
    sys.exit(main())
