#!/usr/bin/env python3
"""Read-back of the hand-off views, each in a fresh session of an open tool."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pin_compare  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = os.environ.get("FLOW_TOP", "anglesite_cabac")
MODES = ("func", "capture", "shift")
CORNERS = ("slow", "typical", "fast")
THREADS = "4"

# Ports whose arcs are compared, with the clock they are timed against
OUTPUTS = {"bs_valid": "core_clk", "bs_data[5]": "core_clk", "qp_valid": "core_clk", "pa_ready": "core_clk",
           "ring_out_valid": "ring_clk"}
INPUTS = {"pa_valid": "core_clk", "se_data[3]": "core_clk", "qreq_valid": "core_clk", "bs_ready": "core_clk",
          "ring_in_valid": "ring_clk"}
# The model may differ from the block's own timing by the larger of these
TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.02
# A setup arc may also read up to this much later than the block's own figure. The model writer
# and the plain timer differ by a few picoseconds on some AO cells, and a later setup arc only
# costs the top margin; an earlier one, or any clock-to-output difference, could hide a miss.
SETUP_PESSIMISM_PS = 10.0

BLOBS = {"gds": "6_final.gds", "netlist": "6_final.v", "def": "6_final.def", "lef": f"{TOP}.lef",
         "spef": f"{TOP}.spef", "pin_order": "pin_order.csv"}
BLOBS.update({f"liberty_{corner}": f"{TOP}_{corner}.lib" for corner in CORNERS})
BLOBS.update({f"sdc_{mode}": f"{TOP}_{mode}.sdc" for mode in MODES})

# Cells that the netlist has and no Liberty describes: fill and taps, which carry no timing
BLACK_BOX = re.compile(r"module (FILLER|TAPCELL|DECAP)\S* not found\. Creating black box")
LOG_FAULT = re.compile(r"\berror\b|not found|matches nothing|matched nothing|no objects matched", re.I)


class ReadBackError(Exception):
    pass


def view(views, name, overrides):
    path = overrides.get(name) or os.path.join(views, BLOBS[name])
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ReadBackError(f"view {BLOBS[name]} is missing or empty ({path})")
    return path


def macros_of(netlist):
    names = set()
    with open(netlist) as stream:
        for line in stream:
            match = re.match(r"\s*(fakeram\S*)\s", line)
            if match:
                names.add(match.group(1))
    return " ".join(sorted(names))


def run_tool(command, env, log, done):
    """One session of a tool; its log must end the step and show no fault."""
    with open(log, "w") as stream:
        status = subprocess.run(command, cwd=ROOT, env={**os.environ, **env}, stdout=stream,
                                stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    faults = [line for line in text.splitlines() if LOG_FAULT.search(line) and not BLACK_BOX.search(line)]
    if status != 0:
        faults.append(f"exit status {status}")
    if done not in text:
        faults.append(f"no line '{done}'")
    if faults:
        raise ReadBackError(f"{log}: " + "; ".join(faults[:5]) + (f" and {len(faults) - 5} more" if len(faults) > 5 else ""))


def run_sta(step, env, log):
    run_tool(["sta", "-threads", THREADS, "-no_splash", "-exit", "scripts/views_sta.tcl"],
             {"READBACK_STEP": step, "FLOW_TOP": TOP, **env}, log, f"read-back step {step} done")


# SDC

# What a hand-off SDC may not use: files, the environment or the layout's registers
SELF_CONTAINED = re.compile(r"^\s*source\b|::env|-reference_pin|at_mean_arrival|mean_clock_arrival", re.M)


def unconstrained(report):
    """Unconstrained endpoints that check_setup listed, from the framed report."""
    if not os.path.isfile(report):
        raise ReadBackError(f"no endpoint report {report}")
    lines = open(report).read().splitlines()
    if len(lines) < 2 or lines[0] != "unconstrained endpoints begin" or lines[-1] != "unconstrained endpoints end":
        raise ReadBackError(f"{report}: endpoint report not framed")
    body = lines[1:-1]
    if not body:
        return []
    head = re.fullmatch(r"Warning: There (?:is|are) (\d+) unconstrained endpoints?\.", body[0])
    if not head:
        raise ReadBackError(f"{report}: line not understood: {body[0]}")
    names = [line.strip() for line in body[1:]]
    if len(names) != int(head.group(1)) or any(not re.fullmatch(r"\s+\S+", line) for line in body[1:]):
        raise ReadBackError(f"{report}: {head.group(1)} endpoints announced, {len(names)} lines follow")
    return names


def limits_period_ps(limits):
    """core_clk's period in mode func from a limits file, in ps"""
    import tomllib
    with open(limits, "rb") as stream:
        data = tomllib.load(stream)
    for clock in data.get("timing", {}).get("clock", []):
        if clock.get("name") == "core_clk" and "func" in clock.get("modes", ["func"]):
            return float(clock["period_ns"]) * 1000.0
    raise ReadBackError(f"{limits}: no period of core_clk in mode func")


def check_period(sdc, limits):
    """The function mode's core_clk period against the limits file's"""
    periods = re.findall(r"^\s*create_clock\s+-name\s+core_clk\s+-period\s+(\S+)", open(sdc).read(), re.M)
    if len(periods) != 1:
        raise ReadBackError(f"{len(periods)} create_clock lines for core_clk")
    try:
        period = float(periods[0])
    except ValueError:
        raise ReadBackError(f"period of core_clk not understood: {periods[0]}")
    wanted = limits_period_ps(limits)
    if abs(period - wanted) > 1e-6:
        raise ReadBackError(f"period of core_clk {period:g} ps, the limits give {wanted:g} ps")
    return period


def check_sdc(args):
    overrides = dict(item.split("=", 1) for item in args.sdc)
    os.makedirs(args.work, exist_ok=True)
    netlist = view(args.views, "netlist", {})
    macros = macros_of(netlist)
    failures = 0
    for mode in args.modes:
        try:
            sdc = overrides.get(mode) or view(args.views, f"sdc_{mode}", {})
            outside = SELF_CONTAINED.search(open(sdc).read())
            if outside:
                raise ReadBackError(f"{sdc} depends on something outside it: '{outside.group()}'")
            period = check_period(sdc, args.limits) if mode == "func" else None
            report = os.path.join(args.work, f"sdc_{mode}.txt")
            if os.path.exists(report):
                os.remove(report)
            run_sta("sdc", {"READBACK_CORNER": "slow", "READBACK_MACROS": macros, "READBACK_NETLIST": netlist,
                            "READBACK_SDC": sdc, "READBACK_REPORT": report}, os.path.join(args.work, f"sdc_{mode}.log"))
            names = unconstrained(report)
            if names:
                raise ReadBackError(f"{len(names)} unconstrained endpoints, first {', '.join(names[:5])}")
            equal = f", core_clk period {period:g} ps as the limits give" if period is not None else ""
            print(f"SDC {mode}: read without fault, no unconstrained endpoint{equal} ({os.path.relpath(sdc, ROOT)})")
        except ReadBackError as error:
            print(f"SDC {mode}: {error}")
            failures += 1
    if failures:
        print(f"SDC READ-BACK FAIL {failures} of {len(args.modes)} modes")
        return 1
    print(f"SDC READ-BACK PASS {len(args.modes)} modes")
    return 0


# LEF abstract

def check_lef(lef, def_path, order, work):
    report = os.path.join(work, "lef.txt")
    if os.path.exists(report):
        os.remove(report)
    run_tool(["openroad", "-threads", THREADS, "-no_splash", "-exit", "scripts/lef_abstract.tcl"],
             {"READBACK_LEF": lef, "READBACK_REPORT": report, "FLOW_TOP": TOP}, os.path.join(work, "lef.log"),
             "read-back step lef done")
    if not os.path.isfile(report):
        raise ReadBackError(f"no abstract report {report}")
    lines = open(report).read().splitlines()
    if not lines or lines[-1] != "abstract done":
        raise ReadBackError(f"{report}: report cut short")
    size = None
    pins = {}
    obstructions = {}
    for line in lines[:-1]:
        fields = line.split() or [""]
        if fields[0] == "size" and len(fields) == 3:
            size = (float(fields[1]), float(fields[2]))
        elif fields[0] == "pin" and len(fields) == 8:
            name, use, layer = fields[1:4]
            if use != "SIGNAL":
                continue
            box = [float(value) for value in fields[4:]]
            if name in pins and pins[name][0] != layer:
                raise ReadBackError(f"LEF pin {name} on {pins[name][0]} and {layer}")
            if name in pins:
                old = pins[name][1]
                box = [min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3])]
            pins[name] = (layer, box)
        elif fields[0] == "obstruction" and len(fields) == 2:
            obstructions[fields[1]] = obstructions.get(fields[1], 0) + 1
        else:
            raise ReadBackError(f"{report}: line not understood: {line}")
    if size is None:
        raise ReadBackError(f"{report}: no macro size")

    units, width, height, def_pins = pin_compare.read_pins(def_path)
    faults = []
    if (round(size[0] * units), round(size[1] * units)) != (width, height):
        faults.append(f"LEF size {size[0]} x {size[1]} um, DEF die {width / units} x {height / units} um")
    for name in sorted(set(pins) ^ set(def_pins)):
        faults.append(f"pin {name} is in the {'LEF' if name in pins else 'DEF'} only")
    sides = {}
    for name in sorted(set(pins) & set(def_pins)):
        layer, box = pins[name]
        shape = (layer, *(round(value * units) for value in box))
        side = pin_compare.edge(shape, width, height)
        def_side = pin_compare.edge(def_pins[name], width, height)
        if side != def_side or layer != def_pins[name][0]:
            faults.append(f"pin {name}: LEF {side} {layer}, DEF {def_side} {def_pins[name][0]}")
        sides[side] = sides.get(side, 0) + 1
    ordered = {}
    for line in open(order):
        if line.startswith("#"):
            continue
        fields = line.strip().split(",")
        if len(fields) != 5:
            raise ReadBackError(f"{order}: line not understood: {line.strip()}")
        ordered[fields[0]] = fields[1]
    if ordered != {name: pin_compare.edge(shape, width, height) for name, shape in def_pins.items()}:
        faults.append("pin_order.csv does not list the DEF's pins and edges")
    for number in range(1, 8):
        if not obstructions.get(f"M{number}"):
            faults.append(f"no obstruction on M{number}")
    for layer in ("M8", "M9"):
        if obstructions.get(layer):
            faults.append(f"{obstructions[layer]} obstructions on {layer}, which is the top's")
    summary = ", ".join(f"{side} {count}" for side, count in sorted(sides.items()))
    if faults:
        raise ReadBackError("LEF: " + "; ".join(faults[:10]))
    print(f"LEF: {len(pins)} signal pins on the DEF's sides and layers ({summary}); obstructions on "
          f"{' '.join(sorted(obstructions))}")


# Timing models

def wrapper(netlist, path):
    """A top module around the block, so that sta can time its Liberty model."""
    text = open(netlist).read()
    match = re.search(rf"module {TOP} \((.*?)\);(.*?)\n\s*(?:wire|\S+\s+\\?\S+\s*\()", text, re.S)
    if not match:
        raise ReadBackError(f"{netlist}: module header not found")
    ports = [name.strip() for name in match.group(1).split(",")]
    declarations = [line.strip() for line in match.group(2).splitlines()
                    if re.match(r"\s*(input|output|inout)\b", line)]
    if len(declarations) != len(ports):
        raise ReadBackError(f"{netlist}: {len(ports)} ports, {len(declarations)} declarations")
    with open(path, "w") as stream:
        stream.write(f"module {TOP}_model ({', '.join(ports)});\n")
        for line in declarations:
            stream.write(f"  {line}\n")
        connections = ",\n    ".join(f".{name}({name})" for name in ports)
        stream.write(f"  {TOP} block (\n    {connections});\nendmodule\n")


def model_sdc(handoff, path):
    """Clocks, derates and output load of the function mode, ports without delay.

    The model is timed as the top times it: clocks propagated, so that its clock tree arcs count,
    and the global derates applied to its arcs as to any other cell's.
    """
    keep = [line for line in open(handoff)
            if re.match(r"(create_clock|set_propagated_clock|set_load|set_units)\s", line)
            or re.fullmatch(r"set_timing_derate -(early|late) [\d.]+ -(cell|net)_delay\n", line)]
    if not any(line.startswith("create_clock") for line in keep) or not any(line.startswith("set_load") for line in keep):
        raise ReadBackError(f"{handoff}: no clocks or load")
    with open(path, "w") as stream:
        stream.writelines(keep)
        for port, clock in INPUTS.items():
            stream.write(f"set_input_delay -clock {clock} 0 [get_ports {{{port}}}]\n")
        for port, clock in OUTPUTS.items():
            stream.write(f"set_output_delay -clock {clock} 0 [get_ports {{{port}}}]\n")


NUMBER = r"(-?\d+\.\d+)"


def port_figures(report):
    """{(direction, port): ps}: arrival at an output, setup time of an input, both from the clock port."""
    if not os.path.isfile(report):
        raise ReadBackError(f"no port report {report}")
    text = open(report).read()
    if not text.rstrip().endswith("ports done"):
        raise ReadBackError(f"{report}: report cut short")
    figures = {}
    for direction, port, body in re.findall(r"^port (output|input) (\S+) begin\n(.*?)^port \1 \2 end$", text, re.M | re.S):
        arrival = re.search(rf"^\s*{NUMBER}\s+data arrival time$", body, re.M)
        required = re.search(rf"^\s*{NUMBER}\s+data required time$", body, re.M)
        if not arrival:
            raise ReadBackError(f"{report}: no arrival for {port}")
        if direction == "output":
            figures[(direction, port)] = float(arrival.group(1))
            continue
        external = re.search(rf"^\s*{NUMBER}\s+{NUMBER} [v^] input external delay$", body, re.M)
        edges = re.findall(rf"^\s*{NUMBER}\s+{NUMBER}\s+clock \S+ \((?:rise|fall) edge\)$", body, re.M)
        uncertainty = re.search(rf"^\s*{NUMBER}\s+{NUMBER}\s+clock uncertainty$", body, re.M)
        if not (required and external and len(edges) == 2):
            raise ReadBackError(f"{report}: setup path of {port} not understood")
        # Setup time at the port: latest data from the port's launching edge, against the capturing
        # edge, with the clock uncertainty left out, as a timing model has none
        margin = float(uncertainty.group(1)) if uncertainty else 0.0
        figures[(direction, port)] = (float(arrival.group(1)) - float(external.group(1))) \
            - (float(required.group(1)) - float(edges[1][1])) + margin
    expected = {("output", port) for port in OUTPUTS} | {("input", port) for port in INPUTS}
    if set(figures) != expected:
        raise ReadBackError(f"{report}: ports {sorted(expected - set(figures))} not reported")
    return figures


def check_model(corner, liberty, netlist, spef, sdc, macros, work):
    block_report = os.path.join(work, f"block_{corner}.txt")
    model_report = os.path.join(work, f"model_{corner}.txt")
    for report in (block_report, model_report):
        if os.path.exists(report):
            os.remove(report)
    env = {"READBACK_CORNER": corner, "READBACK_OUTPUTS": " ".join(OUTPUTS), "READBACK_INPUTS": " ".join(INPUTS)}
    run_sta("block", {**env, "READBACK_MACROS": macros, "READBACK_NETLIST": netlist, "READBACK_SPEF": spef,
                      "READBACK_SDC": sdc, "READBACK_REPORT": block_report}, os.path.join(work, f"block_{corner}.log"))
    wrapper(netlist, os.path.join(work, "model.v"))
    model_sdc(sdc, os.path.join(work, "model.sdc"))
    run_sta("model", {**env, "READBACK_LIBERTY": liberty, "READBACK_WRAPPER": os.path.join(work, "model.v"),
                      "READBACK_SDC": os.path.join(work, "model.sdc"), "READBACK_REPORT": model_report},
            os.path.join(work, f"model_{corner}.log"))
    block = port_figures(block_report)
    model = port_figures(model_report)
    faults = []
    for key in sorted(block):
        direction, port = key
        difference = model[key] - block[key]
        limit = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(block[key]))
        state = "ok" if abs(difference) <= limit else "MISMATCH"
        if direction == "input" and limit < difference <= SETUP_PESSIMISM_PS:
            limit = SETUP_PESSIMISM_PS
            state = "ok, later than the block"
        if state == "MISMATCH":
            faults.append(port)
        what = "clock to output" if direction == "output" else "setup"
        print(f"  {corner:8s} {port:15s} {what:15s} block {block[key]:8.1f}  model {model[key]:8.1f}  "
              f"difference {difference:+6.1f} (limit {limit:.1f}) {state}")
    if faults:
        raise ReadBackError(f"timing model {corner}: {', '.join(faults)} MISMATCH")


# Faults for the test of the read-back itself

def inject(fault, views, work, corners):
    overrides = {}
    if fault == "lef-m8":
        text = open(os.path.join(views, BLOBS["lef"])).read()
        changed = re.sub(r"(\n\s*OBS\s*\n)", r"\1    LAYER M8 ;\n      RECT 10 10 20 20 ;\n", text, count=1)
        if changed == text:
            raise ReadBackError("no OBS section to add an M8 obstruction to")
        overrides["lef"] = os.path.join(work, BLOBS["lef"])
        open(overrides["lef"], "w").write(changed)
    elif fault == "liberty-arc":
        corner = corners[0]
        name = f"liberty_{corner}"
        text = open(os.path.join(views, BLOBS[name])).read()
        pin = re.search(r'\n(\s*)pin\("bs_valid"\) \{.*?\n\1\}', text, re.S)
        if not pin:
            raise ReadBackError("no pin bs_valid in the timing model to change")

        def later(match):
            values = re.sub(r"\d+(?:\.\d+)?", lambda number: f"{float(number.group()) + 50:.2f}", match.group(2))
            return match.group(1) + values + match.group(3)

        block, count = re.subn(r"(cell_(?:rise|fall)\(\S+\) \{\s*values\()(.*?)(\);)", later, pin.group(), flags=re.S)
        if count == 0:
            raise ReadBackError("no clock-to-output table of bs_valid to change")
        overrides[name] = os.path.join(work, BLOBS[name])
        open(overrides[name], "w").write(text[:pin.start()] + block + text[pin.end():])
        print(f"Fault: {count} delay tables of bs_valid raised by 50 ps in {overrides[name]}")
    elif fault == "missing-spef":
        overrides["spef"] = os.path.join(work, "missing.spef")
        if os.path.exists(overrides["spef"]):
            os.remove(overrides["spef"])
    else:
        raise ReadBackError(f"unknown fault {fault}")
    return overrides


# What each fault must show in the read-back's failures
FAULT_SIGNS = {"lef-m8": r"obstructions on M8", "liberty-arc": r"bs_valid\b.*MISMATCH",
               "missing-spef": r"view \S+\.spef is missing"}


def check_views(args):
    """Every check runs and reports; the read-back passes only if all pass."""
    os.makedirs(args.work, exist_ok=True)
    failures = []
    try:
        overrides = inject(args.fault, args.views, args.work, args.corners) if args.fault else {}
        paths = {name: view(args.views, name, overrides) for name in BLOBS
                 if not name.startswith("liberty_") or name[len("liberty_"):] in args.corners}
    except ReadBackError as error:
        failures.append(str(error))
        paths = None
    if paths is None:
        return verdict(failures, args, "")
    try:
        check_lef(paths["lef"], paths["def"], paths["pin_order"], args.work)
    except (ReadBackError, pin_compare.DefError) as error:
        failures.append(str(error))
    macros = macros_of(paths["netlist"])
    print(f"Timing models against the block (final netlist, SPEF, function mode SDC); tolerance "
          f"{TOLERANCE_PS:.0f} ps or {100 * TOLERANCE_SHARE:.0f}%, the larger, and up to "
          f"{SETUP_PESSIMISM_PS:.0f} ps for a setup arc later than the block's")
    for corner in args.corners:
        try:
            check_model(corner, paths[f"liberty_{corner}"], paths["netlist"], paths["spef"], paths["sdc_func"],
                        macros, args.work)
        except ReadBackError as error:
            failures.append(str(error))
    return verdict(failures, args, f"LEF abstract and {len(args.corners)} timing models")


def verdict(failures, args, passed):
    for failure in failures:
        print(f"  {failure}")
    if args.fault:
        seen = any(re.search(FAULT_SIGNS[args.fault], failure) for failure in failures)
        print(f"Injected fault {args.fault} {'caught' if seen else 'NOT CAUGHT'}")
        if not seen:
            return 0
    if failures:
        print(f"VIEW READ-BACK FAIL {len(failures)} checks")
        return 1
    print(f"VIEW READ-BACK PASS {passed}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    sdc = commands.add_parser("sdc", help="read each mode's SDC back with the final netlist")
    sdc.add_argument("--views", required=True)
    sdc.add_argument("--work", required=True, help="folder for logs and reports")
    sdc.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    sdc.add_argument("--sdc", action="append", default=[], metavar="MODE=PATH", help="read this file for the mode")
    sdc.add_argument("--limits", required=True, help="limits file whose core_clk period the func SDC must give")
    views = commands.add_parser("views", help="read back the LEF abstract and the timing models")
    views.add_argument("--views", required=True)
    views.add_argument("--work", required=True, help="folder for logs and reports")
    views.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    views.add_argument("--fault", choices=("lef-m8", "liberty-arc", "missing-spef"),
                       help="read a copy of the views with this fault, as a test of the read-back")
    args = parser.parse_args()
    try:
        return check_sdc(args) if args.command == "sdc" else check_views(args)
    except (ReadBackError, pin_compare.DefError, OSError) as error:
        print(f"READ-BACK FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
