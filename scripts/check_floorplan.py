#!/usr/bin/env python3
"""Holds a placed DEF and the layout settings to the floorplan and scan targets."""
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

PIN_EDGE = {"N": "left", "FS": "left", "S": "right", "FN": "right"}
CLOCK_AT_TOP = {"N", "FN"}
NORTH_MASTER = "fakeram_256x128"
CONTEXT_MASTER = "fakeram7_128x64"
# Macro positions snap to the placement grid, which can take one site off a channel.
SNAP = 0.054
WEST = ("pa_", "qreq_", "qp_", "se_")
EAST = ("bs_",)
NORTH = ("core_clk", "core_rst_n")
SOUTH = ("ring_", "test_mode", "scan_")


def read_settings(path):
    """Plain 'set NAME VALUE' lines of the layout settings; braces give lists or dicts."""
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if not match:
            continue
        value = match.group(2)
        if value.startswith("{"):
            value = value.strip("{}").split()
        else:
            try:
                value = float(value)
            except ValueError:
                pass
        settings[match.group(1)] = value
    return settings


def read_lef(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}, "inputs": 0}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                masters[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                pins = masters[name]["pins"].values()
                masters[name]["inputs"] = sum(1 for p in pins if p["use"] == "SIGNAL" and p["direction"] == "INPUT")
                name = None
    return masters


def statements(text):
    """DEF statements of one section, split at ';'."""
    return [s.split() for s in text.split(";") if s.strip()]


def section(text, name):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    layout = {}
    layout["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    layout["die"] = [v / layout["dbu"] for v in die]

    rows = []
    steps = set()
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x), int(y), int(count_x) * max(int(step_x), 1), int(count_y)))
        if int(count_x) > 1:
            steps.add(int(step_x) / layout["dbu"])
    layout["rows"] = rows
    layout["site_steps"] = steps

    components = {}
    for words in statements(section(text, "COMPONENTS")):
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        placed = None
        for key in ("PLACED", "FIXED", "FIRM", "COVER"):
            if key in words:
                at = words.index(key)
                placed = (int(words[at + 2]) / layout["dbu"], int(words[at + 3]) / layout["dbu"], words[at + 5])
        components[name] = {"master": master, "placed": placed}
    layout["components"] = components

    pins = {}
    for words in statements(section(text, "PINS")):
        if words[0] != "-":
            continue
        pin = {"layer": None, "placed": None}
        if "LAYER" in words:
            pin["layer"] = words[words.index("LAYER") + 1]
        for key in ("PLACED", "FIXED"):
            if key in words:
                at = words.index(key)
                pin["placed"] = (int(words[at + 2]) / layout["dbu"], int(words[at + 3]) / layout["dbu"])
        pin["direction"] = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
        pin["use"] = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        pins[words[1]] = pin
    layout["pins"] = pins

    blockages = []
    for words in statements(section(text, "BLOCKAGES")):
        if "PLACEMENT" in words and "RECT" in words:
            at = words.index("RECT")
            coords = [int(w) / layout["dbu"] for w in words[at:] if re.match(r"-?\d+$", w)][:4]
            blockages.append({"soft": "SOFT" in words, "rect": coords})
    layout["blockages"] = blockages

    layers = set()
    for name in ("SPECIALNETS", "NETS"):
        for match in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", section(text, name)):
            layers.add((name, match.group(1)))
    layout["wire_layers"] = layers

    nets = {}
    for words in statements(section(text, "NETS")):
        if words[0] != "-":
            continue
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        nets[words[1]] = connections
    layout["nets"] = nets
    return layout


def rect_area(rect):
    return max(0.0, rect[2] - rect[0]) * max(0.0, rect[3] - rect[1])


def overlap(a, b):
    return rect_area((max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])))


def union_area(rects):
    xs = sorted({r[0] for r in rects} | {r[2] for r in rects})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered, top = 0.0, -1e18
        for low, high in spans:
            if high > top:
                covered += high - max(low, top)
                top = high
        area += covered * (right - left)
    return area


class Check:
    def __init__(self, layout, masters, settings, tall=None, revision="tall"):
        self.layout = layout
        self.masters = masters
        self.settings = settings
        self.tall = tall
        self.revision = revision
        self.failures = []
        self.lines = []

    def report(self, ok, text):
        self.lines.append(("PASS " if ok else "FAIL ") + text)
        if not ok:
            self.failures.append(text)

    def box(self, name):
        comp = self.layout["components"][name]
        width, height = self.masters[comp["master"]]["size"]
        x, y, orient = comp["placed"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def macros(self):
        return sorted(n for n, c in self.layout["components"].items()
                      if self.masters.get(c["master"], {}).get("class") == "BLOCK")

    def core(self):
        dbu = self.layout["dbu"]
        rows = self.layout["rows"]
        if not rows:
            return None
        site_height = self.masters_site_height()
        return (min(r[0] for r in rows) / dbu, min(r[1] for r in rows) / dbu,
                max(r[0] + r[2] for r in rows) / dbu, max(r[1] for r in rows) / dbu + site_height)

    def masters_site_height(self):
        for comp in self.layout["components"].values():
            master = self.masters.get(comp["master"])
            if master and master["class"] == "CORE":
                return master["size"][1]
        return 0.27

    def std_cells(self):
        for name, comp in self.layout["components"].items():
            master = self.masters.get(comp["master"])
            if master is None:
                self.report(False, f"component {name} has an unknown master {comp['master']}")
                continue
            if master["class"] == "BLOCK":
                continue
            if re.match(r"(FILLER|DECAP)", comp["master"]):
                continue
            yield name, comp, master

    # Utilization as the plan defines it: standard cells over the core less macros and halos
    def utilization(self):
        halo = self.settings["macro_halo"]
        core = self.core()
        footprints = []
        for name in self.macros():
            x0, y0, x1, y1 = self.box(name)
            footprints.append((x0 - halo, y0 - halo, x1 + halo, y1 + halo))
        free = rect_area(core) - union_area(footprints)
        cells = sum(m["size"][0] * m["size"][1] for _, _, m in self.std_cells())
        value = 100.0 * cells / free
        target = 100.0 * self.settings["short_utilization" if self.tall else "core_utilization"]
        tolerance = self.settings.get("utilization_tolerance", 6.0)
        self.report(abs(value - target) <= tolerance,
                    f"utilization {value:.1f}% of the free core ({free:.0f} um2), target {target:.0f}% +-{tolerance:.0f}")
        width, height = core[2] - core[0], core[3] - core[1]
        aspect = width / height
        if self.tall is None:
            self.report(abs(aspect - self.settings["aspect_ratio"]) < 0.02,
                        f"core {width:.1f} x {height:.1f} um, aspect {aspect:.3f} (long edges north and south)")
            if self.revision == "4k60":
                self.outline(core)
            return
        # Short revision: the tall die less a south strip of at least 3% of its height, in whole rows
        tall_die, die = self.tall["die"], self.layout["die"]
        tall_height = tall_die[3] - tall_die[1]
        strip = tall_height - (die[3] - die[1])
        rows = strip / self.masters_site_height()
        self.report(abs((die[2] - die[0]) - (tall_die[2] - tall_die[0])) < 1e-6
                    and 0.03 * tall_height <= strip + 1e-6 and abs(rows - round(rows)) < 1e-6
                    and round(rows) == int(self.settings["short_rows"]),
                    f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um: the tall die less {strip:.3f} um "
                    f"({strip / tall_height:.2%}, {rows:.2f} rows) at the south edge; core aspect {aspect:.3f}")

    # Derivative's outline: the 1.6:1 core rounded up to whole sites and rows, the core margin around it
    def outline(self, core):
        die = self.layout["die"]
        row_height = self.masters_site_height()
        steps = self.layout["site_steps"]
        site_width = min(steps) if steps else 0.0
        width, height = core[2] - core[0], core[3] - core[1]
        problems = []
        if len(steps) != 1:
            problems.append(f"rows step by {sorted(steps)} um, not one site width")
        sites = width / site_width if site_width else 0.0
        rows = height / row_height
        if abs(sites - round(sites)) > 1e-3 or abs(rows - round(rows)) > 1e-3:
            problems.append("not whole sites and rows")
        # Rounding each side up from an exact 1.6:1 core leaves the width at most a site over and
        # at most 1.6 rows short of 1.6 times the height.
        excess = width - self.settings["aspect_ratio"] * height
        if not -self.settings["aspect_ratio"] * row_height - 1e-3 < excess < site_width + 1e-3:
            problems.append(f"width {excess:+.3f} um from {self.settings['aspect_ratio']} times the height")
        margin = round(self.settings["core_margin"] / row_height) * row_height
        gaps = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
        if any(abs(gap - margin) > 1e-3 for gap in gaps):
            problems.append("core margins " + " ".join(f"{gap:.3f}" for gap in gaps) + f" um, not {margin:.3f}")
        self.report(not problems, f"outline: core {round(sites)} sites x {round(rows)} rows ({width:.3f} x {height:.3f} um), "
                    f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um"
                    + (": " + "; ".join(problems) if problems else ""))

    # Halos: no standard cell within a macro's halo; macros inside the core and apart
    def keepouts(self):
        halo = self.settings["macro_halo"]
        macros = self.macros()
        boxes = {name: self.box(name) for name in macros}
        core = self.core()
        for name, box in boxes.items():
            inside = box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3 and box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3
            if not inside:
                self.report(False, f"macro {name} lies outside the core")
        for index, first in enumerate(macros):
            for second in macros[index + 1:]:
                if overlap(boxes[first], boxes[second]) > 1e-4:
                    self.report(False, f"macros {first} and {second} overlap")
        intruders = 0
        for name, comp, master in self.std_cells():
            if comp["placed"] is None:
                self.report(False, f"cell {name} is not placed")
                continue
            x, y, _ = comp["placed"]
            cell = (x, y, x + master["size"][0], y + master["size"][1])
            for box in boxes.values():
                if overlap(cell, (box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3)) > 1e-4:
                    intruders += 1
                    break
        self.report(intruders == 0, f"{len(boxes)} macros keep a {halo} um halo free of cells ({intruders} cells inside)")

    # Pin channels: a soft blockage beside a macro's pin edge marks one. Its width is held to the hold
    # buffers that it must take, and its cell density at placement to the planned density.
    def channels(self):
        settings = self.settings
        halo = settings["macro_halo"]
        buffer_area = self.masters[settings["hold_buffer"]]["size"]
        buffer_area = buffer_area[0] * buffer_area[1]
        core = self.core()
        boxes = {name: self.box(name) for name in self.macros()}
        soft = [b["rect"] for b in self.layout["blockages"] if b["soft"]]
        found = {}
        for name, box in boxes.items():
            comp = self.layout["components"][name]
            side = PIN_EDGE.get(comp["placed"][2])
            if side is None:
                continue
            edge = box[0] if side == "left" else box[2]
            marks = [b for b in soft if b[1] < box[3] and b[3] > box[1]
                     and (abs(b[2] - (edge - halo)) < 0.2 if side == "left" else abs(b[0] - (edge + halo)) < 0.2)]
            banded = comp["master"] == NORTH_MASTER or box[1] < core[1] + 1.0
            if not marks:
                if banded:
                    self.report(False, f"the pin edge of {name} faces no channel")
                continue
            neighbours = []
            for other, obox in boxes.items():
                if other == name or obox[3] <= box[1] or obox[1] >= box[3]:
                    continue
                if side == "left" and obox[2] <= edge + 1e-3:
                    neighbours.append(obox[2])
                if side == "right" and obox[0] >= edge - 1e-3:
                    neighbours.append(obox[0])
            if side == "left":
                rect = (max(neighbours, default=core[0]), box[1], edge, box[3])
            else:
                rect = (edge, box[1], min(neighbours, default=core[2]), box[3])
            key = (round(rect[0], 2), round(rect[2], 2), round(rect[1]))
            entry = found.setdefault(key, {"rect": rect, "macros": []})
            entry["macros"].append(name)
            entry["rect"] = (rect[0], min(entry["rect"][1], rect[1]), rect[2], max(entry["rect"][3], rect[3]))

        cells = [(comp["placed"][0], comp["placed"][1], comp["placed"][0] + m["size"][0], comp["placed"][1] + m["size"][1])
                 for _, comp, m in self.std_cells() if comp["placed"]]
        for entry in sorted(found.values(), key=lambda e: (e["rect"][1], e["rect"][0])):
            rect = entry["rect"]
            width = rect[2] - rect[0]
            height = rect[3] - rect[1]
            inputs = sum(self.masters[self.layout["components"][m]["master"]]["inputs"] for m in entry["macros"])
            needed = (2 * halo + settings["channel_escape"]
                      + inputs * settings["hold_buffers_per_input"] * buffer_area / (settings["channel_density"] * height))
            used = sum(overlap(cell, rect) for cell in cells)
            density = used / max(rect_area(rect), 1e-9)
            names = ",".join(entry["macros"])
            self.report(width + SNAP >= needed and density <= settings["channel_density"],
                        f"channel x {rect[0]:.2f}-{rect[2]:.2f} y {rect[1]:.2f}-{rect[3]:.2f}: width {width:.2f} um "
                        f"(needs {needed:.2f} for {inputs} inputs), cell density {100 * density:.1f}% [{names}]")

    # Orientation: every macro has its clock and address end towards the logic band
    def orientations(self):
        core = self.core()
        wrong = []
        for name in self.macros():
            comp = self.layout["components"][name]
            orient = comp["placed"][2]
            box = self.box(name)
            if comp["master"] == NORTH_MASTER:
                if orient not in ("S", "FS") or box[3] < core[3] - 1.0:
                    wrong.append(f"{name} {orient}")
            elif orient not in CLOCK_AT_TOP:
                wrong.append(f"{name} {orient}")
            elif comp["master"] == "fakeram7_64x256" and box[1] > core[1] + 1.0:
                wrong.append(f"{name} off the south edge")
        self.report(not wrong, "macro orientations: north banks flipped (MX or R180) at the north edge, others R0 or MY"
                    + (": " + "; ".join(wrong) if wrong else ""))

    # Derivative's bands: activity banks in the upper half of the core form the north band, and
    # every other macro but the context tables stands in the south band
    def band_members(self):
        core = self.core()
        middle = (core[1] + core[3]) / 2
        boxes = {name: self.box(name) for name in self.macros()}
        master = lambda name: self.layout["components"][name]["master"]
        north = [n for n in boxes if master(n) == NORTH_MASTER and boxes[n][1] > middle]
        contexts = [n for n in boxes if master(n) == CONTEXT_MASTER]
        south = [n for n in boxes if n not in north and n not in contexts]
        return boxes, north, south, contexts

    def bands(self):
        halo = self.settings["macro_halo"]
        core = self.core()
        boxes, north, south, contexts = self.band_members()
        components = self.layout["components"]
        wrong = []

        for name in north:
            orient = components[name]["placed"][2]
            if orient not in ("S", "FS"):
                wrong.append(f"{name} {orient} in the north band")
            if boxes[name][3] < core[3] - 1.0:
                wrong.append(f"{name} off the north edge")
        for name in south:
            orient = components[name]["placed"][2]
            if orient not in CLOCK_AT_TOP:
                wrong.append(f"{name} {orient} in the south band")
            if boxes[name][1] > core[1] + 1.0:
                wrong.append(f"{name} off the south edge")

        # The south band's banks must be the last pair
        banks = [n for n in boxes if components[n]["master"] == NORTH_MASTER]
        index = {}
        for name in banks:
            match = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
            if match:
                index[name] = int(match.group(1))
            else:
                wrong.append(f"bank {name} has no index")
        south_banks = sorted(index[n] for n in south if n in index)
        last_pair = sorted(index.values())[-2:]
        if len(banks) != len(index) or south_banks != last_pair or len(last_pair) != 2:
            wrong.append(f"the south band holds banks {south_banks}, not the last pair {last_pair}")

        north_bottom = min((boxes[n][1] for n in north), default=core[3])
        south_top = max((boxes[n][3] for n in south if n not in banks), default=core[1])
        low, high = south_top + 2 * halo, north_bottom - 2 * halo
        for name in contexts:
            orient = components[name]["placed"][2]
            if orient not in CLOCK_AT_TOP:
                wrong.append(f"context table {name} {orient}")
            if boxes[name][1] < low - 1e-3 or boxes[name][3] > high + 1e-3:
                wrong.append(f"{name} at y {boxes[name][1]:.2f}-{boxes[name][3]:.2f}, outside the logic band")

        self.report(not wrong, f"bands: {len(north)} activity banks flipped (MX or R180) at the north edge; "
                    f"{len(south)} macros R0 or MY at the south edge, banks {south_banks} among them; "
                    f"{len(contexts)} context tables R0 or MY in the logic band (y {low:.2f}-{high:.2f} with halos)"
                    + (": " + "; ".join(wrong[:8]) + (" ..." if len(wrong) > 8 else "") if wrong else ""))

        # The south band's banks leave a passage for the logic band under the north band.
        tops = [boxes[n][3] for n in south if n in banks]
        passage = north_bottom - max(tops, default=core[1]) - 2 * halo
        needed = 2 * self.settings["logic_macro_corridor"]
        self.report(bool(tops) and passage >= needed - 1e-3,
                    f"passage between the south bank pair and the north band {passage:.2f} um (at least {needed:.1f})")

    # Pin sides
    def pin_sides(self):
        die = self.layout["die"]
        halo = self.settings["macro_halo"]
        if self.revision == "4k60":
            boxes, north, _, _ = self.band_members()
            north_bottom = min((boxes[n][1] for n in north), default=die[3])
        else:
            north_bottom = min((self.box(n)[1] for n in self.macros()
                                if self.layout["components"][n]["master"] == NORTH_MASTER), default=die[3])
        band_top = north_bottom - halo
        band_bottom = band_top - self.settings["pin_band_height"]
        height = die[3] - die[1]
        width = die[2] - die[0]
        wrong = []
        counts = defaultdict(int)
        for name, pin in self.layout["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                if pin["layer"] != "M7":
                    wrong.append(f"supply pin {name} on {pin['layer']}, not M7")
                continue
            if pin["placed"] is None:
                wrong.append(f"{name} unplaced")
                continue
            x, y = pin["placed"]
            base = name.replace("\\", "")
            if base.startswith(WEST) or base.startswith(EAST):
                edge_x = die[0] if base.startswith(WEST) else die[2]
                ok = abs(x - edge_x) < 1.0 and band_bottom - 1e-3 <= y <= band_top + 1e-3 and y > die[1] + 0.05 * height
                side = "west" if base.startswith(WEST) else "east"
            elif base.startswith(NORTH):
                ok = abs(y - die[3]) < 1.0 and abs(x - (die[0] + die[2]) / 2) < width / 6
                side = "north"
            elif base.startswith(SOUTH):
                ok = abs(y - die[1]) < 1.0 and abs(x - (die[0] + die[2]) / 2) < width / 6
                side = "south"
            else:
                ok, side = False, "none"
            counts[side] += 1
            if not ok:
                wrong.append(f"{name} at ({x:.2f}, {y:.2f})")
        summary = ", ".join(f"{k} {v}" for k, v in sorted(counts.items()))
        floor = f" and above {die[1] + 0.05 * height:.1f} um" if self.revision == "4k60" else ""
        self.report(not wrong, f"pin sides ({summary}); west and east within {band_bottom:.1f}-{band_top:.1f} um{floor}"
                    + (": " + "; ".join(wrong[:8]) + (" ..." if len(wrong) > 8 else "") if wrong else ""))

    # Layers: signals and pins on M2 to M7, supplies up to M7, nothing on M8 or M9
    def layers(self):
        low, high = self.settings["signal_layers"].split("-") if isinstance(self.settings["signal_layers"], str) else ("M2", "M7")
        number = lambda layer: int(re.sub(r"\D", "", layer) or 0)
        wrong = []
        for kind, layer in sorted(self.layout["wire_layers"]):
            if not layer.startswith("M"):
                continue
            if number(layer) > number(high) or (kind == "NETS" and number(layer) < number(low)):
                wrong.append(f"{kind} on {layer}")
        for name, pin in self.layout["pins"].items():
            layer = pin["layer"] or ""
            if layer.startswith("M") and not number(low) <= number(layer) <= number(high):
                wrong.append(f"pin {name} on {layer}")
        self.report(not wrong, f"routing layers {low} to {high}" + (": " + "; ".join(wrong[:8]) if wrong else ""))

    # Scan chains, traced through the nets of the DEF
    def chains(self):
        components = self.layout["components"]
        drivers = {}
        loads = defaultdict(list)
        pin_net = {}
        for net, connections in self.layout["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    pin_net[pin] = net
                    continue
                pin_net[(inst, pin)] = net
                master = self.masters.get(components[inst]["master"], {})
                direction = master.get("pins", {}).get(pin, {}).get("direction", "INPUT")
                if direction == "OUTPUT":
                    drivers[net] = (inst, pin)
                else:
                    loads[net].append((inst, pin))

        def trace(net):
            for _ in range(100):
                if net is None:
                    return None
                ports = [pin for inst, pin in self.layout["nets"].get(net, []) if inst == "PIN"
                         and self.layout["pins"].get(pin, {}).get("direction") == "INPUT"]
                if ports:
                    return ("port", ports[0])
                driver = drivers.get(net)
                if driver is None:
                    return None
                master = components[driver[0]]["master"]
                if master.startswith(("SDFH", "DFF")):
                    return ("register", driver[0])
                through = "CLK" if master.startswith("ICG") else "A"
                if not master.startswith(("ICG", "BUF", "INV", "HB", "CKINV")):
                    return None
                net = pin_net.get((driver[0], through))
            return None

        flops = [n for n, c in components.items() if c["master"].startswith("SDFH")]
        plain = [n for n, c in components.items() if c["master"].startswith(("DFF", "DHL", "DLL"))]
        self.report(not plain, f"{len(flops)} scan flops, {len(plain)} flops without scan")
        clock = {}
        for flop in flops:
            source = trace(pin_net.get((flop, "CLK")))
            clock[flop] = source[1] if source and source[0] == "port" else None
        enable = [f for f in flops if trace(pin_net.get((f, "SE"))) != ("port", "scan_en")]
        self.report(not enable, f"scan_en reaches every SE pin ({len(enable)} do not)")

        asynchronous = set(self.settings.get("async_ports", []))
        first = set()
        for flop in flops:
            source = trace(pin_net.get((flop, "D")))
            if source and ((source[0] == "port" and source[1] in asynchronous)
                           or (source[0] == "register" and clock.get(source[1]) != clock[flop])):
                first.add(flop)

        count = int(self.settings["scan_chains"])
        ring_chain = int(self.settings["scan_ring_chain"])
        lengths = {}
        seen = set()
        problems = []
        for chain in range(count):
            name = f"scan_in[{chain}]"
            net = pin_net.get(name) or pin_net.get(name.replace("[", "\\[").replace("]", "\\]"))
            order = []
            while net is not None:
                flop = next_scan_flop(net, loads, pin_net, components)
                if flop is None:
                    break
                if flop in seen:
                    problems.append(f"chain {chain} loops at {flop}")
                    break
                seen.add(flop)
                order.append(flop)
                net = pin_net.get((flop, "QN"))
            ends = trace_forward(net, self.layout["nets"], pin_net, components) if net else None
            if not ends or f"scan_out[{chain}]" not in ends:
                problems.append(f"chain {chain} does not end on scan_out[{chain}]")
            want = self.settings["scan_ring_clock"] if chain == ring_chain else self.settings["scan_core_clock"]
            clocks = {clock[f] for f in order}
            if clocks != {want}:
                problems.append(f"chain {chain} runs on {sorted(map(str, clocks))}, not {want}")
            if order and order[-1] in first:
                problems.append(f"chain {chain} ends on the first synchronizer stage {order[-1]}")
            lengths[chain] = len(order)
        missing = len(flops) - len(seen)
        core_lengths = [lengths[c] for c in range(count) if c != ring_chain]
        if core_lengths and max(core_lengths) - min(core_lengths) > 1:
            problems.append(f"core chains range from {min(core_lengths)} to {max(core_lengths)} flops")
        if missing:
            problems.append(f"{missing} scan flops are on no chain")
        text = " ".join(f"{c}:{lengths.get(c, 0)}" for c in range(count))
        self.report(not problems, f"{count} scan chains, lengths {text}; {len(first)} first synchronizer stages"
                    + (": " + "; ".join(problems[:8]) if problems else ""))


def next_scan_flop(net, loads, pin_net, components):
    """The flop whose SI a net reaches, directly or through buffers that repair put in."""
    frontier = [net]
    for _ in range(16):
        following = []
        for current in frontier:
            for inst, pin in loads.get(current, []):
                if pin == "SI":
                    return inst
                if pin == "A" and components[inst]["master"].startswith(("BUF", "HB", "INV", "CKINV")):
                    following.append(pin_net.get((inst, "Y")))
        frontier = [n for n in following if n]
        if not frontier:
            break
    return None


def trace_forward(net, nets, pin_net, components):
    """The ports that a chain's last net reaches, directly or through buffers."""
    ports = set()
    frontier = [net]
    for _ in range(16):
        following = []
        for current in frontier:
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    ports.add(pin.replace("\\", ""))
                elif pin == "A" and components[inst]["master"].startswith(("BUF", "HB", "INV", "CKINV")):
                    following.append(pin_net.get((inst, "Y")))
        frontier = [n for n in following if n]
        if not frontier:
            break
    return ports


def run(layout, masters, settings, tall=None, revision="tall"):
    check = Check(layout, masters, settings, tall, revision)
    check.utilization()
    check.keepouts()
    check.channels()
    if revision == "4k60":
        check.bands()
    else:
        check.orientations()
    check.pin_sides()
    check.layers()
    check.chains()
    return check


def replace_span(text, match, group, value):
    return text[:match.start(group)] + value + text[match.end(group):]


def perturbations(text, short=False):
    """Layouts that must fail: each breaks one target."""
    if short:
        die = re.search(r"DIEAREA \( 0 0 \) \( \d+ (\d+) \)", text)
        taller = str(int(die.group(1)) + 270) if die else None
        yield "short die one row taller", replace_span(text, die, 1, taller) if die else None
    west = re.search(r"^\s*- pa_data\S* .*?(?:PLACED|FIXED) \( -?\d+ (-?\d+) \)", text, re.M | re.S)
    yield "west pin moved into the south 5% of its edge", replace_span(text, west, 1, "1000") if west else None
    bank = re.search(r"^\s*- \S+ fakeram_256x128 \+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) (S|FS)", text, re.M)
    yield "activity bank turned to R0", replace_span(text, bank, 1, "N") if bank else None
    strap = re.search(r"NEW (M7) \d+ \+ SHAPE STRIPE", text)
    yield "supply strap on M8", replace_span(text, strap, 1, "M8") if strap else None
    link = re.search(r"\( \S+ SI \)", text)
    yield "scan flop taken off its chain", text[:link.start()] + text[link.end():] if link else None
    blockages = re.search(r"^BLOCKAGES.*?^END BLOCKAGES\n", text, re.S | re.M)
    yield "soft blockages removed", text[:blockages.start()] + text[blockages.end():] if blockages else None


def macro_line(text, master, orientations):
    return re.search(r"^\s*- \S+ %s \+ (?:FIXED|PLACED|FIRM) (\( (-?\d+) (-?\d+) \) (%s)) ;" % (master, orientations), text, re.M)


def derivative_perturbations(text):
    """Layouts of the derivative that must fail, each with the failure that it must bring."""
    top = max((int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)), default=None)
    shorter = re.sub(r"^ROW \S+ \S+ -?\d+ %d .*\n" % top, "", text, flags=re.M) if top is not None else None
    yield "core one row lower at the north edge", shorter, "outline:"

    bank = macro_line(text, NORTH_MASTER, "N|FN")
    flipped = {"N": "FS", "FN": "S"}[bank.group(4)] if bank else None
    yield "south activity bank flipped, pin edge kept", replace_span(text, bank, 4, flipped) if bank else None, "in the south band"

    bank = macro_line(text, NORTH_MASTER, "S|FS")
    yield ("north activity bank moved 10 um off the north edge",
           replace_span(text, bank, 3, str(int(bank.group(3)) - 10000)) if bank else None, "off the north edge")

    lowered = re.sub(r"^(\s*- \S+ %s \+ (?:FIXED|PLACED|FIRM) \( -?\d+ )(-?\d+)( \) F?S ;)" % NORTH_MASTER,
                     lambda match: match.group(1) + str(int(match.group(2)) - 4000) + match.group(3), text, flags=re.M)
    yield "north band lowered 4 um onto the passage", lowered, "passage between"

    north, south = macro_line(text, NORTH_MASTER, "S|FS"), macro_line(text, NORTH_MASTER, "N|FN")
    swapped = None
    if north and south:
        first, second = sorted((north, south), key=lambda match: match.start())
        swapped = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
                   + first.group(1) + text[second.end(1):])
    yield "a north and a south activity bank swap places", swapped, "not the last pair"

    staging = macro_line(text, "fakeram7_64x256", "N|FN")
    yield ("staging buffer lifted 2 um off the south edge",
           replace_span(text, staging, 3, str(int(staging.group(3)) + 2000)) if staging else None, "off the south edge")

    context = macro_line(text, CONTEXT_MASTER, "N|FN")
    yield ("context table moved 9 um down into the south band's halo",
           replace_span(text, context, 3, str(int(context.group(3)) - 9000)) if context else None, "outside the logic band")

    expected = {"west pin": "pin sides", "activity bank turned": "in the north band", "supply strap": "routing layers",
                "scan flop": "scan chains", "soft blockages": "faces no channel"}
    for name, broken in perturbations(text):
        yield name, broken, next(value for key, value in expected.items() if name.startswith(key))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--report")
    parser.add_argument("--tall", help="DEF of the tall revision, when the layout is the short one")
    parser.add_argument("--revision", choices=("tall", "short", "g1200", "4k60"),
                        help="revision of the layout; without it, short when --tall is given and tall otherwise")
    parser.add_argument("--self-test", action="store_true",
                        help="also check that each of a set of broken copies of the layout fails")
    args = parser.parse_args()
    revision = args.revision or ("short" if args.tall else "tall")
    if revision in ("short", "g1200") and not args.tall:
        parser.error(f"revision {revision} is checked against the tall revision's DEF (--tall)")
    if revision in ("tall", "4k60") and args.tall:
        parser.error(f"revision {revision} takes no --tall")

    settings = read_settings(args.settings)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += sorted(glob.glob(os.path.join(platform, "fakeram*.lef")))
    masters = read_lef(lefs)
    text = open(args.def_file).read()

    tall = read_def(args.tall) if args.tall else None
    check = run(read_def(args.def_file), masters, settings, tall, revision)
    output = "\n".join(check.lines)
    print(output)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(output + "\n")
    status = 1 if check.failures else 0

    if args.self_test:
        import tempfile
        if revision == "4k60":
            cases = derivative_perturbations(text)
        else:
            cases = ((name, broken, None) for name, broken in perturbations(text, tall is not None))
        for name, broken, expected in cases:
            if broken is None or broken == text:
                print(f"SELF-TEST FAIL could not make a layout with {name}")
                status = 1
                continue
            with tempfile.NamedTemporaryFile("w", suffix=".def") as stream:
                stream.write(broken)
                stream.flush()
                caught = [f for f in run(read_def(stream.name), masters, settings, tall, revision).failures
                          if f not in check.failures]
            # The derivative's cases must be caught by the check that each one breaks, which is listed first.
            if expected is not None:
                aimed = [f for f in caught if expected in f]
                if not aimed:
                    print(f"SELF-TEST FAIL {name}: no failure names '{expected}'" + "".join("; " + f for f in caught[:2]))
                    status = 1
                    continue
                caught = aimed + [f for f in caught if expected not in f]
            print(f"SELF-TEST {'PASS' if caught else 'FAIL'} {name}: " + ("; ".join(caught[:2]) if caught else "not caught"))
            if not caught:
                status = 1
    print("FLOORPLAN CHECK " + ("FAIL" if status else "PASS"))
    return status


if __name__ == "__main__":
    sys.exit(main())
