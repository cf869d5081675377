#!/usr/bin/env python3
"""Spare cells of a layout: mix, count, reach from the registers, and tie-off."""

import argparse
import collections
import math
import os
import re
import sys

SPARE = re.compile(r"^spare_c(\d+)_([a-z]+\d*)_(\d+)$")
TIE = re.compile(r"^spare_c(\d+)_tie(lo|hi)$")
TIE_MASTER = re.compile(r"^TIE(LO|HI)x1_")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CONSTANT = re.compile(r"^\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+$")
UNITS = {"g_engine": "engine", "u_reg_file": "reg_file", "u_se_demux": "se_demux"}
SOURCE = re.compile(r"\((DEF|netlist)\)$")
MOST_LINES = 12


class CheckError(Exception):
    pass


def read_lefs(paths):
    """{master: (width, height, {pin: (direction, use)})}"""
    masters = {}
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f"no LEF {path}")
        name = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    masters[name] = [0.0, 0.0, {}]
                elif name and words[0] == "SIZE":
                    masters[name][0] = float(words[1])
                    masters[name][1] = float(words[3])
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name][2][pin] = ["", "SIGNAL"]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name][2][pin][0] = words[1]
                elif name and pin and words[0] == "USE":
                    masters[name][2][pin][1] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not masters:
        raise CheckError("no cells in the LEF files")
    return masters


def read_mix(path):
    """Rows (kind, cell, count) of spare_mix, and the cell that spare_flop names"""
    if not os.path.exists(path):
        raise CheckError(f"no spare script {path}")
    text = open(path).read()
    block = re.search(r"^set spare_mix \{\n(.*?)^\}", text, re.M | re.S)
    flop = re.search(r"^set spare_flop (\S+)$", text, re.M)
    if not (block and flop):
        raise CheckError(f"{path}: spare_mix or spare_flop not found")
    mix = []
    for line in block.group(1).splitlines():
        words = line.split()
        if len(words) != 3 or not words[2].isdigit():
            raise CheckError(f"{path}: mix line not understood: {line.strip()}")
        mix.append((words[0], words[1], int(words[2])))
    return mix, flop.group(1)


def statements(lines, path, section):
    """DEF statements of a section, each from its '-' to its ';'"""
    current = None
    for number, line in lines:
        stripped = line.strip()
        if stripped.startswith(f"END {section}"):
            if current is not None:
                raise CheckError(f"{path}:{number}: {section} ends inside a statement")
            return
        if current is None:
            if not stripped:
                continue
            if not stripped.startswith("- "):
                raise CheckError(f"{path}:{number}: line not understood in {section}: {stripped[:80]}")
            current = [number, stripped]
        else:
            current[1] += " " + stripped
        if stripped.endswith(";"):
            yield current
            current = None
    raise CheckError(f"{path}: END {section} missing")


def read_def(path):
    """Units, components {name: (master, x, y, orient)} in microns (x None if unplaced), and the nets
    that touch a spare or carry a spare name, {net: [(instance or PIN, pin)]}"""
    if not os.path.exists(path):
        raise CheckError(f"no DEF {path}")
    units = None
    components = {}
    nets = {}
    with open(path) as stream:
        lines = enumerate(stream, 1)
        for number, line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words and words[0] == "COMPONENTS":
                expected = int(words[1])
                for number, text in statements(lines, path, "COMPONENTS"):
                    match = re.match(r"- (\S+) (\S+)\s*(.*);$", text)
                    if not match:
                        raise CheckError(f"{path}:{number}: component not understood: {text[:80]}")
                    name, master, rest = match.groups()
                    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
                    if place:
                        components[name] = (master, int(place.group(1)), int(place.group(2)), place.group(3))
                    elif "UNPLACED" in rest or not rest.strip():
                        components[name] = (master, None, None, None)
                    else:
                        raise CheckError(f"{path}:{number}: placement not understood: {text[:80]}")
                if len(components) != expected:
                    raise CheckError(f"{path}: COMPONENTS gives {expected}, {len(components)} read")
            elif words and words[0] == "NETS":
                expected = int(words[1])
                count = 0
                for number, text in statements(lines, path, "NETS"):
                    count += 1
                    head = text.split(" + ", 1)[0].rstrip(" ;")
                    match = re.match(r"- (\S+)((?:\s*\(\s*\S+\s+\S+(?:\s+\+\s+SYNTHESIZED)?\s*\))*)\s*$", head)
                    if not match:
                        raise CheckError(f"{path}:{number}: net not understood: {head[:80]}")
                    name = match.group(1)
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+?)\s*\)", match.group(2))
                    if name.startswith("spare_") or any(inst.startswith("spare_") for inst, pin in pins):
                        nets[name] = pins
                if count != expected:
                    raise CheckError(f"{path}: NETS gives {expected}, {count} read")
    if units is None or not components:
        raise CheckError(f"{path}: units or components missing")
    scale = float(units)
    components = {name: (master, None if x is None else x / scale, None if y is None else y / scale, orient)
                  for name, (master, x, y, orient) in components.items()}
    return components, nets


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\[\d+:\d+\]|\S", text)


def read_netlist(path):
    """Instances {name: (master, {pin: net or None})}, port names and assigns [(left, right)]"""
    if not os.path.exists(path):
        raise CheckError(f"no netlist {path}")
    words = verilog_tokens(open(path).read())
    instances = {}
    ports = set()
    assigns = []
    statement = []
    for word in words:
        if word == "endmodule":
            if statement:
                raise CheckError(f"{path}: statement left open at endmodule: {' '.join(statement[:8])}")
            continue
        if word != ";":
            statement.append(word)
            continue
        if not statement:
            continue
        head = statement[0]
        if head in ("module", "wire"):
            pass
        elif head in ("input", "output", "inout"):
            bounds = None
            for word in statement[1:]:
                match = re.match(r"\[(\d+):(\d+)\]$", word)
                if match:
                    low, high = sorted(int(value) for value in match.groups())
                    bounds = range(low, high + 1)
                elif word != ",":
                    name = word.lstrip("\\")
                    ports.update([f"{name}[{bit}]" for bit in bounds] if bounds else [name])
        elif head == "assign":
            if len(statement) != 4 or statement[2] != "=":
                raise CheckError(f"{path}: assign not understood: {' '.join(statement)}")
            assigns.append((statement[1].strip("\\"), statement[3].strip("\\")))
        else:
            if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
                raise CheckError(f"{path}: statement not understood: {' '.join(statement[:10])}")
            master = head
            name = statement[1].lstrip("\\")
            pins = {}
            body = statement[3:-1]
            index = 0
            while index < len(body):
                if body[index] == ",":
                    index += 1
                    continue
                if body[index] != "." or index + 3 >= len(body) or body[index + 2] != "(":
                    raise CheckError(f"{path}: connection of {name} not understood: {' '.join(body[index:index + 6])}")
                pin = body[index + 1]
                if body[index + 3] == ")":
                    pins[pin] = None
                    index += 4
                elif index + 4 < len(body) and body[index + 4] == ")":
                    pins[pin] = body[index + 3].lstrip("\\")
                    index += 5
                elif body[index + 3] == "{" and "}" in body[index + 4:]:
                    close = body.index("}", index + 4)
                    bits = [word.lstrip("\\") for word in body[index + 4:close] if word != ","]
                    if close + 1 >= len(body) or body[close + 1] != ")" or len(bits) * 2 - 1 != close - index - 4:
                        raise CheckError(f"{path}: bus connection {name}/{pin} not understood")
                    for position, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = net
                    index = close + 2
                else:
                    raise CheckError(f"{path}: connection {name}/{pin} not understood")
            instances[name] = (master, pins)
        statement = []
    if statement:
        raise CheckError(f"{path}: file ends inside a statement")
    if not instances:
        raise CheckError(f"{path}: no instances")
    return instances, ports, assigns


def netlist_nets(instances, ports):
    """{net: [(instance or PIN, pin)]} of the nets that touch a spare or carry a spare name"""
    nets = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net is not None:
                nets[net].append((name, pin))
    nets = {net: pins for net, pins in nets.items()
            if net.startswith("spare_") or any(inst.startswith("spare_") for inst, pin in pins)}
    for net in nets:
        if net in ports:
            nets[net].append(("PIN", net))
    return nets


def centre(masters, master, x, y, orient):
    width, height = masters[master][:2]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def unit_of(name):
    match = re.match(r"(g_engine)\\?\[(\d+)\\?\]|(u_reg_file|u_se_demux)[./]", name)
    if not match:
        return "shared"
    if match.group(1):
        return f"engine {match.group(2)}"
    return UNITS[match.group(3)]


def spare_members(components):
    """{cluster: {'spares': [(name, kind)], 'ties': [name]}} and names that fit no pattern"""
    clusters = collections.defaultdict(lambda: {"spares": [], "ties": []})
    strays = []
    for name in components:
        if not name.startswith("spare_"):
            continue
        spare = SPARE.match(name)
        tie = TIE.match(name)
        if tie:
            clusters[int(tie.group(1))]["ties"].append(name)
        elif spare:
            clusters[int(spare.group(1))]["spares"].append((name, spare.group(2)))
        else:
            strays.append(name)
    return clusters, strays


def check_mix(mix, flop):
    misses = []
    masters = [cell for kind, cell, count in mix] + [flop]
    for cell in masters:
        if not re.match(r"^[A-Z0-9]+x[12]_ASAP7_75t_L$", cell):
            misses.append(f"the mix names {cell}, which is no LVT cell of drive x1 or x2")
    for function in ("INV", "BUF", "NAND2", "NOR2", "AOI21", "OAI21", "XOR2"):
        if not any(cell.startswith(function + "x") for cell in masters):
            misses.append(f"the mix has no {function}")
    if not any(cell.startswith(("MUX2", "AO22x")) for cell in masters):
        misses.append("the mix has no MUX2 or AO22 in its place")
    return misses


def tie_off(source, components, masters, nets, pin_net, clusters, constants=None):
    """Tie-off misses of one view of the connections: DEF or netlist"""
    constants = constants or {}
    misses = []
    owner = {}
    for cluster, members in clusters.items():
        for name, kind in members["spares"]:
            owner[name] = (cluster, kind)
        for name in members["ties"]:
            owner[name] = (cluster, "tie")

    def direction(inst, pin):
        if inst == "PIN":
            return "PORT"
        master = components[inst][0] if inst in components else None
        if master not in masters or pin not in masters[master][2]:
            return "UNKNOWN"
        return masters[master][2][pin][0]

    def drivers(net):
        return [(inst, pin) for inst, pin in nets.get(net, []) if inst == "PIN" or direction(inst, pin) == "OUTPUT"]

    for name, (cluster, kind) in sorted(owner.items()):
        if name not in components:
            continue
        master = components[name][0]
        if master not in masters:
            misses.append(f"{name}: cell {master} is in no LEF ({source})")
            continue
        for pin, (pin_direction, use) in sorted(masters[master][2].items()):
            if use in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            if kind == "tie":
                if net is None:
                    continue
                for inst, other in nets[net]:
                    if inst == name and other == pin:
                        continue
                    if inst == "PIN" or not inst.startswith("spare_"):
                        misses.append(f"tie net {net} of {name} reaches {inst}/{other}, which is no spare ({source})")
                    elif direction(inst, other) != "INPUT":
                        misses.append(f"tie net {net} of {name} reaches {inst}/{other}, which is no input ({source})")
                continue
            if pin_direction == "OUTPUT":
                if net is not None and len(nets[net]) > 1:
                    loads = [f"{inst}/{other}" for inst, other in nets[net] if (inst, other) != (name, pin)]
                    misses.append(f"spare output {name}/{pin} drives {', '.join(loads[:3])} ({source})")
                continue
            if pin_direction != "INPUT":
                continue
            if kind == "dff" and pin == "CLK":
                found = drivers(net) if net else []
                if not found or any(TIE_MASTER.match(components[inst][0]) for inst, other in found if inst != "PIN"):
                    misses.append(f"spare flop {name} has no clock on {pin} ({source})")
                continue
            if net is None:
                misses.append(f"spare input {name}/{pin} is open ({source})")
                continue
            if net in constants:
                misses.append(f"spare input {name}/{pin} is tied to the constant {constants[net]}, not to a tie cell ({source})")
                continue
            found = drivers(net)
            if len(found) != 1:
                misses.append(f"spare input {name}/{pin} is on net {net} with {len(found)} drivers ({source})")
                continue
            inst, other = found[0]
            if inst == "PIN" or not TIE_MASTER.match(components[inst][0]):
                misses.append(f"spare input {name}/{pin} is on net {net}, driven by {inst}/{other}, which is no tie cell ({source})")
            elif owner.get(inst, (None,))[0] != cluster:
                misses.append(f"spare input {name}/{pin} is tied by {inst}, which is not of its cluster ({source})")
    return misses


def count_synthesized(path):
    return len(read_netlist(path)[0])


def check(args):
    masters = read_lefs(args.lef)
    mix, flop = read_mix(args.mix)
    components, def_nets = read_def(args.defile)
    instances, ports, assigns = read_netlist(args.netlist)
    misses = check_mix(mix, flop)

    # Cluster contents against the mix
    expected = collections.Counter()
    for kind, cell, count in mix:
        expected[(kind, cell)] += count
    if args.flops:
        expected[("dff", flop)] += 1
    clusters, strays = spare_members(components)
    for name in strays:
        misses.append(f"{name} starts with spare_ but fits no spare or tie name")
    if not clusters:
        raise CheckError(f"{args.defile}: no spare cells")
    full = {}
    for cluster, members in sorted(clusters.items()):
        label = f"spare_c{cluster:02d}"
        found = collections.Counter((kind, components[name][0]) for name, kind in members["spares"])
        problems = []
        for key in sorted(set(expected) | set(found)):
            if found[key] != expected[key]:
                problems.append(f"{key[1]} ({key[0]}) {found[key]} of {expected[key]}")
        if not members["ties"]:
            problems.append("no tie cell")
        names = [name for name, kind in members["spares"]] + members["ties"]
        unplaced = [name for name in names if components[name][1] is None]
        if unplaced:
            problems.append(f"{len(unplaced)} cells unplaced")
        missing = [name for name, kind in members["spares"] if components[name][0] not in masters]
        if missing:
            problems.append(f"cells in no LEF: {', '.join(missing[:3])}")
        if problems:
            misses.append(f"cluster {label} is incomplete: {'; '.join(problems)}")
            continue
        points = [centre(masters, *components[name]) for name, kind in members["spares"]]
        points += [centre(masters, *components[name]) for name in members["ties"]]
        full[label] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))

    # Count
    spares = sum(len(members["spares"]) for members in clusters.values())
    ties = sum(len(members["ties"]) for members in clusters.values())
    if args.min is not None:
        needed = args.min
        basis = "the given minimum"
    else:
        synthesized = count_synthesized(args.synth)
        needed = math.ceil(0.01 * synthesized)
        basis = f"1% of the {synthesized} synthesized cells"
    if spares < needed:
        misses.append(f"{spares} spare cells are fewer than {needed} ({basis})")
    kinds = collections.Counter(components[name][0] for members in clusters.values() for name, kind in members["spares"])
    print(f"Spare cells: {spares} in {len(clusters)} clusters ({len(full)} complete), {ties} tie cells; at least {needed} ({basis})")
    for cell, count in sorted(kinds.items()):
        print(f"  {cell:24s} {count:5d}")

    # Reach from every register and clock gate
    worst = {}
    beyond = []
    for name, (master, x, y, orient) in components.items():
        if not SEQUENTIAL.match(master) or name.startswith("spare_"):
            continue
        if x is None:
            misses.append(f"register {name} is unplaced")
            continue
        if master not in masters:
            raise CheckError(f"register {name}: cell {master} is in no LEF")
        rx, ry = centre(masters, master, x, y, orient)
        reach, nearest = min(((math.hypot(cx - rx, cy - ry), label) for label, (cx, cy) in full.items()),
                             default=(math.inf, "none"))
        unit = unit_of(name)
        if unit not in worst or reach > worst[unit][0]:
            worst[unit] = (reach, name, nearest)
        if reach > args.reach:
            beyond.append((reach, name))
    for unit in ("reg_file", "se_demux", "shared"):
        if unit not in worst:
            misses.append(f"no register of {unit} found")
    if not any(unit.startswith("engine") for unit in worst):
        misses.append("no register of an engine found")
    for unit, (reach, name, nearest) in sorted(worst.items()):
        print(f"Farthest register of {unit:10s} {reach:6.1f} um from {nearest} ({name})")
    if beyond:
        beyond.sort(reverse=True)
        listed = ", ".join(f"{name} {reach:.1f} um" for reach, name in beyond[:5])
        misses.append(f"{len(beyond)} registers lie beyond {args.reach:g} um of a complete cluster: {listed}")

    # Tie-off, in the layout and in the netlist
    def_pin_net = {(inst, pin): net for net, pins in def_nets.items() for inst, pin in pins}
    misses += tie_off("DEF", components, masters, def_nets, def_pin_net, clusters)
    net_nets = netlist_nets(instances, ports)
    net_pin_net = {(name, pin): net for name, (master, pins) in instances.items() if name.startswith("spare_")
                   for pin, net in pins.items()}
    constants = {net: net for net in net_pin_net.values() if net and CONSTANT.match(net)}
    for left, right in assigns:
        if left.startswith("spare_") or right.startswith("spare_"):
            misses.append(f"the netlist assigns {right} to {left}, which names a spare net")
    netlist_view = {name: (master, 0, 0, "N") for name, (master, pins) in instances.items()}
    misses += tie_off("netlist", netlist_view, masters, net_nets, net_pin_net, clusters, constants)
    spare_names = {name for name in components if name.startswith("spare_")}
    netlist_spares = {name for name in instances if name.startswith("spare_")}
    for name in sorted(spare_names ^ netlist_spares)[:10]:
        misses.append(f"{name} is in {'the DEF' if name in spare_names else 'the netlist'} only")
    return misses


# Faults for the check's own test: each writes a copy of the layout and the netlist with one fault

def inject(args):
    os.makedirs(args.work, exist_ok=True)
    masters = read_lefs(args.lef)
    components, nets = read_def(args.defile)
    clusters, strays = spare_members(components)
    lines = open(args.defile).read().split("\n")
    netlist = open(args.netlist).read()
    victim = sorted(name for members in clusters.values() for name, kind in members["spares"] if kind == "nand2")
    if not victim:
        raise CheckError("no spare nand2 to break")
    victim = victim[0]
    master = components[victim][0]
    inputs = sorted(pin for pin, (direction, use) in masters[master][2].items() if direction == "INPUT")
    outputs = sorted(pin for pin, (direction, use) in masters[master][2].items() if direction == "OUTPUT")

    def net_of(inst, pin):
        for net, pins in nets.items():
            if (inst, pin) in pins:
                return net
        raise CheckError(f"{inst}/{pin} is on no net")

    def edit_net(net, change):
        for index, line in enumerate(lines):
            if re.match(rf"^\s*- {re.escape(net)}(\s|$)", line):
                start = index
                break
        else:
            raise CheckError(f"net {net} not in the DEF")
        end = start
        while not lines[end].rstrip().endswith(";"):
            end += 1
        text = change("\n".join(lines[start:end + 1]))
        lines[start:end + 1] = text.split("\n")

    def edit_instance(name, change):
        nonlocal netlist
        pattern = re.compile(rf"^(\s*\S+\s+\\?{re.escape(name)}\s*\()(.*?)(\);)", re.M | re.S)
        match = pattern.search(netlist)
        if not match:
            raise CheckError(f"instance {name} not in the netlist")
        netlist = netlist[:match.start()] + match.group(1) + change(match.group(2)) + match.group(3) + netlist[match.end():]

    def drop_pin(body, pin):
        parts = [part for part in re.split(r",\s*", body) if not re.match(rf"^\.{pin}\(", part.strip())]
        return ",\n    ".join(part.strip() for part in parts)

    expected = ""
    if args.inject == "open-input":
        pin = inputs[0]
        net = net_of(victim, pin)
        edit_net(net, lambda text: text.replace(f"( {victim} {pin} )", "", 1))
        edit_instance(victim, lambda body: drop_pin(body, pin))
        expected = f"spare input {victim}/{pin} is open"
    elif args.inject == "missing-cell":
        for pin in inputs:
            edit_net(net_of(victim, pin), lambda text, pin=pin: text.replace(f"( {victim} {pin} )", "", 1))
        lines[:] = [line for line in lines if not re.match(rf"^\s*- {re.escape(victim)} ", line)]
        for index, line in enumerate(lines):
            match = re.match(r"^COMPONENTS (\d+) ;$", line)
            if match:
                lines[index] = f"COMPONENTS {int(match.group(1)) - 1} ;"
        netlist = re.sub(rf"^\s*\S+\s+\\?{re.escape(victim)}\s*\(.*?\);\n", "", netlist, count=1, flags=re.M | re.S)
        expected = f"cluster spare_c{int(SPARE.match(victim).group(1)):02d} is incomplete"
    elif args.inject == "tie-leak":
        register = sorted(name for name, (cell, x, y, orient) in components.items()
                          if cell.startswith("SDFH") and not name.startswith("spare_"))[0]
        net = net_of(victim, inputs[0])
        edit_net(net, lambda text: text.replace(f"( {victim} {inputs[0]} )", f"( {victim} {inputs[0]} ) ( {register} SI )", 1))
        edit_instance(register.replace("\\", ""), lambda body: re.sub(r"\.SI\([^)]*\)", f".SI({net})", body, count=1))
        expected = f"reaches {register}/SI, which is no spare"
    elif args.inject == "driven-output":
        cluster = int(SPARE.match(victim).group(1))
        other = sorted(name for index, members in clusters.items() if index != cluster
                       for name, kind in members["spares"] if kind == "inv")[0]
        load_net = net_of(other, "A")
        edit_net(load_net, lambda text: text.replace(f"( {other} A )", f"( {other} A ) ( {victim} {outputs[0]} )", 1))
        edit_instance(victim, lambda body: body + f",\n    .{outputs[0]}({load_net})")
        expected = f"spare output {victim}/{outputs[0]} drives"
    elif args.inject == "far-register":
        centres = {}
        for cluster, members in clusters.items():
            points = [centre(masters, *components[name]) for name, kind in members["spares"]]
            centres[cluster] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
        xs = [x for cell, x, y, orient in components.values() if x is not None]
        ys = [y for cell, x, y, orient in components.values() if y is not None]
        best = max(((min(math.hypot(x - cx, y - cy) for cx, cy in centres.values()), x, y)
                    for x in [min(xs) + step * (max(xs) - min(xs)) / 40 for step in range(41)]
                    for y in [min(ys) + step * (max(ys) - min(ys)) / 40 for step in range(41)]))
        if best[0] <= args.reach:
            raise CheckError("no place lies beyond the reach of every cluster")
        register = sorted(name for name, (cell, x, y, orient) in components.items()
                          if cell.startswith("SDFH") and not name.startswith("spare_"))[0]
        units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", "\n".join(lines[:200]), re.M).group(1))
        for index, line in enumerate(lines):
            if re.match(rf"^\s*- {re.escape(register)} ", line):
                lines[index] = re.sub(r"\( -?\d+ -?\d+ \)", f"( {round(best[1] * units)} {round(best[2] * units)} )", line, count=1)
                break
        expected = f"of a complete cluster: {register} "
    else:
        raise CheckError(f"no fault {args.inject}")
    with open(os.path.join(args.work, "layout.def"), "w") as stream:
        stream.write("\n".join(lines))
    with open(os.path.join(args.work, "netlist.v"), "w") as stream:
        stream.write(netlist)
    with open(os.path.join(args.work, "expected.txt"), "w") as stream:
        stream.write(expected + "\n")
    print(f"fault {args.inject} written to {args.work}; the check must fail with: {expected}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defile", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--mix", required=True, help="the spare stage's script, which holds the mix")
    parser.add_argument("--synth", help="synthesized netlist, whose cell count sets the minimum")
    parser.add_argument("--min", type=int, help="minimum number of spare cells, in place of 1%% of --synth")
    parser.add_argument("--reach", type=float, default=30.0, help="distance from any register to a complete cluster (um)")
    parser.add_argument("--flops", action="store_true", help="each cluster holds a spare flop")
    parser.add_argument("--inject", help="write a copy with a fault to --work instead of checking")
    parser.add_argument("--work")
    args = parser.parse_args()
    try:
        if args.inject:
            if not args.work:
                raise CheckError("--inject needs --work")
            inject(args)
            return
        if args.min is None and not args.synth:
            raise CheckError("give --synth or --min")
        misses = check(args)
    except CheckError as error:
        print(f"SPARE CHECK FAIL: {error}")
        sys.exit(1)
    if misses:
        groups = collections.defaultdict(list)
        for miss in misses:
            source = SOURCE.search(miss)
            groups[source.group(1) if source else ""].append(miss)
        for source, items in groups.items():
            for miss in items[:MOST_LINES]:
                print(f"SPARE CHECK FAIL: {miss}")
            if len(items) > MOST_LINES:
                print(f"SPARE CHECK FAIL: and {len(items) - MOST_LINES} more{f' ({source})' if source else ''}")
        sys.exit(1)
    print("Spare check passed")


if __name__ == "__main__":
    main()
