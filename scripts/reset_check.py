#!/usr/bin/env python3
"""Four-state reset check: no control output is unknown once the logic has left reset."""
import argparse
import glob
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_run import KIT_MACROS, REPO, CheckFailure, simulate  # noqa: E402
from gate_netlist import (FLOP, Netlist, NetlistError, base_name, kit_directions, model_files,  # noqa: E402
                          set_pin, verilog_name)

CORE_CONTROLS = ("pa_ready", "qreq_ready", "qp_valid", "se_ready", "bs_valid", "bs_last")
CORE_LINE = re.compile(r"^RESET core (\d+) ([01xz]{6}) ([01]) ([01])$")
RING_LINE = re.compile(r"^RESET ring (\d+) ([01xz]) ([01])$")
PIN_LINE = re.compile(r"^RESET (core|ring) pin high at [\d.]+ ns$")
KNOWN_LINES = [re.compile(p) for p in (
    r"^warning: ce_in=\S+, we_in is \S+, addr_in = \S+ in fakeram\w+$",
    r"^\s*$",
)]


def verdict(passed, text):
    print(f"RESET CHECK {'PASS' if passed else 'FAIL'}: {text}")
    return 0 if passed else 1


def rtl_files(file_list):
    files = []
    for line in open(file_list):
        line = line.split("//")[0].split("#")[0].strip()
        if line:
            path = line if os.path.isabs(line) else os.path.join(REPO, line)
            if not os.path.isfile(path):
                raise CheckFailure(f"{file_list} names a missing file {line}")
            files.append(path)
    if not files:
        raise CheckFailure(f"{file_list} lists no files")
    return files


def corrected_macro(source, work):
    """Copy of a kit SRAM model whose write replaces the word; the kit's ORs it into the old one."""
    text = open(source).read()
    fixed, count = re.subn(r"\(wd_in\)\s*\|\s*\(mem\[addr_in\]\)", "wd_in", text)
    if count != 1:
        raise CheckFailure(f"{source}: the write statement was not found")
    path = os.path.join(work, os.path.basename(source))
    with open(path, "w") as out:
        out.write(fixed)
    return path


# Fault injection

def inject_rtl(files, spec, work):
    """FILE:REGISTER drops the constant assignment of REGISTER in the reset branch of FILE."""
    name, _, register = spec.partition(":")
    matches = [path for path in files if os.path.basename(path) == name]
    if len(matches) != 1 or not register:
        raise CheckFailure(f"--inject {spec}: give FILE:REGISTER with FILE in the RTL list")
    text = open(matches[0]).read()
    pattern = re.compile(r"^[ \t]*" + re.escape(register) + r"\s*<=\s*(\d*'[bdh]?0+|'0|0)\s*;[ \t]*\n", re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        raise CheckFailure(f"--inject {spec}: {len(found)} reset assignments of {register} in {name}")
    copy = os.path.join(work, name)
    with open(copy, "w") as out:
        out.write(pattern.sub("", text))
    files[files.index(matches[0])] = copy
    return f"reset of {register} removed in a copy of {name}"


def inject_netlist(text, netlist, prefix):
    """Every flop whose name starts with PREFIX holds its value through an added inverter, so it never resets."""
    flops = sorted(name for name, (cell, _) in netlist.cells.items()
                   if FLOP.match(base_name(cell)) and name.startswith(prefix))
    if not flops:
        raise CheckFailure(f"--inject {prefix}: no flop of that name")
    added = []
    for number, flop in enumerate(flops):
        output = netlist.pin_net(flop, "QN")
        if output is None:
            raise CheckFailure(f"{flop} has no QN net")
        held = f"reset_inject_{number}"
        text = set_pin(text, flop, "D", held)
        added.append(f" INVx1_ASAP7_75t_L reset_inject_hold_{number} (.A({verilog_name(output)}), .Y({held}));\n")
    position = text.rindex("endmodule")
    text = text[:position] + "".join(added) + text[position:]
    header = text.index(";", text.index("module")) + 1
    wires = "".join(f"\n wire reset_inject_{number};" for number in range(len(flops)))
    text = text[:header] + wires + text[header:]
    return text, f"{len(flops)} flops of {prefix} hold their value and never reset"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", help="RTL file list")
    source.add_argument("--netlist", help="synthesized netlist")
    parser.add_argument("--work", required=True, help="build folder for this run")
    parser.add_argument("--simulate", required=True,
                        help="simulator command; {run} is replaced by the argument file")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--macros", default=os.path.join(REPO, "tb", "macros"))
    parser.add_argument("--core-cycles", type=int, default=500, help="core cycles checked after reset")
    parser.add_argument("--ring-cycles", type=int, default=300, help="ring cycles checked after reset")
    parser.add_argument("--timeout", type=int, default=300, help="seconds")
    parser.add_argument("--inject", help="RTL: FILE:REGISTER; netlist: instance name prefix of the register")
    parser.add_argument("--expect-failure", metavar="OUTPUT",
                        help="pass only if this output is found unknown (with --inject)")
    args = parser.parse_args()

    try:
        unknown, summary = run(args)
    except (CheckFailure, NetlistError, OSError) as error:
        return verdict(False, str(error))
    if args.expect_failure is None:
        return verdict(not unknown, summary)
    caught = args.expect_failure in unknown
    print(f"RESET CHECK {'FAIL' if unknown else 'PASS'}: {summary}")
    return verdict(caught, f"injected fault {'caught' if caught else 'not caught'} on {args.expect_failure}")


def run(args):
    started = time.time()
    if not args.flow_home or not os.path.isdir(args.flow_home):
        raise CheckFailure("FLOW_HOME is not set or missing")
    os.makedirs(args.work, exist_ok=True)
    kit_verilog = os.path.join(args.flow_home, "platforms", "asap7", "verilog")
    macro_models = [corrected_macro(os.path.join(kit_verilog, name + ".v"), args.work) for name in KIT_MACROS]
    macro_models += sorted(glob.glob(os.path.join(args.macros, "*.sv")))
    cell_models = model_files(args.flow_home)

    if args.rtl:
        design = rtl_files(args.rtl)
        label = "RTL"
        if args.inject:
            print(f"Injected: {inject_rtl(design, args.inject, args.work)}")
            label += " (injected)"
    else:
        if not os.path.isfile(args.netlist):
            raise CheckFailure(f"no netlist {args.netlist}")
        label = f"netlist {args.netlist}"
        text = open(args.netlist, errors="replace").read()
        if args.inject:
            outputs = kit_directions(cell_models + macro_models)
            text, note = inject_netlist(text, Netlist(args.netlist, outputs), args.inject)
            label += " (injected)"
            print(f"Injected: {note}")
        # The kit models are written for the RVT cells, which share function and pins with the other flavours.
        copy = os.path.join(args.work, "netlist_models.v")
        with open(copy, "w") as out:
            out.write(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text))
        design = [copy]

    run_file = os.path.join(args.work, "run.f")
    with open(run_file, "w") as out:
        for path in cell_models + macro_models:
            out.write(f"{path}\n")
        for path in design:
            out.write(f"{path}\n")
        out.write(os.path.join(REPO, "scripts", "reset_check_tb.sv") + "\n")
        out.write(f"+core_cycles={args.core_cycles}\n+ring_cycles={args.ring_cycles}\n")

    command = args.simulate.replace("{run}", run_file)
    log_path = os.path.join(args.work, "simulation.log")
    print(f"Simulating {label}: {command}")
    simulate(command, log_path, args.timeout)

    # Reading the log
    names = list(CORE_CONTROLS) + ["qp_data", "bs_band/data/bytes", "ring_out_valid", "ring_out_data"]
    checked = {name: 0 for name in names}
    unknown = {name: [] for name in names}
    cycles = {"core": [], "ring": []}
    done = False
    for number, line in enumerate(open(log_path, errors="replace"), 1):
        line = line.rstrip("\n")
        core = CORE_LINE.match(line)
        ring = RING_LINE.match(line)
        if core:
            cycle = int(core.group(1))
            cycles["core"].append(cycle)
            controls = core.group(2)
            for name, value in zip(CORE_CONTROLS, controls):
                checked[name] += 1
                if value not in "01":
                    unknown[name].append(cycle)
            for name, valid, flag in (("qp_data", controls[2], core.group(3)),
                                      ("bs_band/data/bytes", controls[4], core.group(4))):
                if valid == "1":
                    checked[name] += 1
                    if flag == "1":
                        unknown[name].append(cycle)
        elif ring:
            cycle = int(ring.group(1))
            cycles["ring"].append(cycle)
            checked["ring_out_valid"] += 1
            if ring.group(2) not in "01":
                unknown["ring_out_valid"].append(cycle)
            if ring.group(2) == "1":
                checked["ring_out_data"] += 1
                if ring.group(3) == "1":
                    unknown["ring_out_data"].append(cycle)
        elif line == "RESET DONE":
            done = True
        elif PIN_LINE.match(line):
            print(line)
        elif not any(pattern.match(line) for pattern in KNOWN_LINES):
            raise CheckFailure(f"{log_path}:{number}: line not understood: {line[:100]}")
    if not done:
        raise CheckFailure(f"simulation ended without RESET DONE (log {log_path})")
    if cycles["core"] != list(range(args.core_cycles)) or cycles["ring"] != list(range(args.ring_cycles)):
        raise CheckFailure("cycles missing from the log")

    print(f"{'output':<20} {'checked':>7} {'unknown':>7}  first unknown cycle")
    for name in names:
        first = unknown[name][0] if unknown[name] else "-"
        print(f"{name:<20} {checked[name]:>7} {len(unknown[name]):>7}  {first}")
    seconds = time.time() - started
    bad = [name for name in names if unknown[name]]
    if bad:
        return set(bad), f"{label}: unknown after reset: {', '.join(bad)} ({seconds:.0f} s)"
    return set(), (f"{label}: every control output known for {args.core_cycles} core and "
                   f"{args.ring_cycles} ring cycles after reset ({seconds:.0f} s)")


if __name__ == "__main__":
    sys.exit(main())
