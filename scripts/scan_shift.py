#!/usr/bin/env python3
"""Scan shift check: traces every chain in a stitched netlist and shifts patterns through it in the simulator."""
import argparse
import glob
import os
import random
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_run import KIT_MACROS, REPO, CheckFailure, simulate  # noqa: E402
from gate_netlist import (FLOP, SCAN_FLOP, Netlist, NetlistError, base_name, kit_directions,  # noqa: E402
                          model_files, set_pin, verilog_name)

CHAINS = 16
LEADING_ZEROS = 8
SIM_LINE = re.compile(r"^SCAN (core|ring) (\d+) ([01xzXZ]{16})$")
# Kit SRAM models complain on every enabled cycle with an unknown address, which is normal in shift.
KNOWN_LINES = [re.compile(p) for p in (
    r"^warning: ce_in=\S+, we_in is \S+, addr_in = \S+ in fakeram\w+$",
    r"^\s*$",
)]


def verdict(passed, text):
    print(f"SCAN CHECK {'PASS' if passed else 'FAIL'}: {text}")
    return 0 if passed else 1


# Chain tracing

def trace_chains(netlist, scan_enable, clocks):
    problems = []
    flops = {name for name, (cell, _) in netlist.cells.items() if SCAN_FLOP.match(base_name(cell))}
    plain = sorted(name for name, (cell, _) in netlist.cells.items()
                   if FLOP.match(base_name(cell)) and name not in flops)
    if plain:
        problems.append(f"{len(plain)} sequential cells without scan, e.g. {plain[0]}")

    # Each SI pin, followed back through buffers and inverters, names the cell before it.
    successor = {}
    for flop in sorted(flops):
        kind, source, inversions, _ = netlist.trace_back(netlist.pin_net(flop, "SI"))
        if not (kind == "port" and re.fullmatch(r"scan_in\[\d+\]", source)) and not (kind == "cell" and source in flops):
            continue
        key = source
        if key in successor:
            problems.append(f"{key} feeds the scan input of both {successor[key][0]} and {flop}")
            continue
        successor[key] = (flop, inversions)

    chains = []
    chained = set()
    for index in range(CHAINS):
        chain = {"index": index, "flops": [], "inversions": 0, "clock": None, "edges": set(), "problems": []}
        chains.append(chain)
        start = f"scan_in[{index}]"
        if start not in netlist.ports:
            chain["problems"].append(f"no port {start}")
            continue
        out_port = f"scan_out[{index}]"
        if out_port not in netlist.ports:
            chain["problems"].append(f"no port {out_port}")
            continue
        kind, last, out_inversions, _ = netlist.trace_back(out_port)
        if kind != "cell" or last not in flops:
            chain["problems"].append(f"{out_port} is driven by {kind} {last}, not by a scan flop")
            last = None

        current = start
        while current in successor:
            flop, inversions = successor[current]
            if flop in chained:
                chain["problems"].append(f"loop, or {flop} is in two chains")
                break
            chain["flops"].append(flop)
            chain["inversions"] += inversions
            chained.add(flop)
            if flop == last:
                break
            current = flop
        if not chain["flops"]:
            chain["problems"].append(f"{start} reaches no scan input")
            continue
        if last is not None and chain["flops"][-1] != last:
            chain["problems"].append(f"chain stops at {chain['flops'][-1]}, but {out_port} comes from {last}")
        chain["inversions"] += out_inversions

        # Clock and scan enable of every flop in the chain
        for flop in chain["flops"]:
            kind, source, inversions, _ = netlist.trace_back(netlist.pin_net(flop, "CLK"), through_clock_gates=True)
            rising = base_name(netlist.cells[flop][0]).startswith("SDFH") == (inversions % 2 == 0)
            if kind != "port" or source not in clocks:
                chain["problems"].append(f"{flop} is clocked from {kind} {source}")
                continue
            chain["edges"].add((source, rising))
            kind, source, inversions, _ = netlist.trace_back(netlist.pin_net(flop, "SE"))
            if kind != "port" or source != scan_enable or inversions % 2:
                chain["problems"].append(f"scan enable of {flop} comes from {kind} {source} ({inversions} inversions)")
        if len(chain["edges"]) > 1:
            chain["problems"].append("mixes clocks or edges: " + ", ".join(
                f"{clock} {'rising' if rising else 'falling'}" for clock, rising in sorted(chain["edges"])))
        elif chain["edges"]:
            clock, rising = next(iter(chain["edges"]))
            chain["clock"] = clock
            if not rising:
                chain["problems"].append(f"shifts on the falling edge of {clock}")

    loose = sorted(flops - chained)
    if loose:
        problems.append(f"{len(loose)} scan flops are in no chain, e.g. {loose[0]}")
    return chains, problems


def read_flow_report(path):
    lengths = {}
    for line in open(path):
        match = re.match(r"chain (\d+) clock (\S+) length (\d+)", line)
        if not match:
            raise CheckFailure(f"{path}: line not understood: {line.strip()[:60]}")
        lengths[int(match.group(1))] = (match.group(2), int(match.group(3)))
    return lengths


# Fault injection into a copy of the netlist

def inject(netlist, text, kind, index, chains):
    chain = chains[index]["flops"]
    if len(chain) < 4:
        raise CheckFailure(f"chain {index} is too short to inject into")
    middle = chain[len(chain) // 2]
    if kind == "cut":
        text, note = set_pin(text, middle, "SI", "1'b0"), f"scan input of {middle} tied low"
    elif kind == "swap":
        after = chain[len(chain) // 2 + 1]
        first = netlist.pin_net(middle, "SI")
        second = netlist.pin_net(after, "SI")
        text = set_pin(set_pin(text, middle, "SI", verilog_name(second)), after, "SI", verilog_name(first))
        note = f"scan inputs of {middle} and {after} swapped"
    elif kind == "gate":
        gate = None
        for flop in chain:
            _, _, _, path = netlist.trace_back(netlist.pin_net(flop, "CLK"), through_clock_gates=True)
            gates = [cell for cell in path if base_name(netlist.cells[cell][0]).startswith("ICG")]
            if gates:
                gate = gates[0]
                break
        if gate is None:
            raise CheckFailure(f"no clock gate drives chain {index}")
        text, note = set_pin(text, gate, "SE", "1'b0"), f"test enable of clock gate {gate} tied low"
    else:
        raise CheckFailure(f"unknown injection {kind}")
    return text, note


# Simulation set-up

def write_patterns(path, cycles, length, seed):
    """Per cycle one word, bit i for chain i: a walking one, then random bits."""
    rng = random.Random(seed)
    streams = []
    for chain in range(CHAINS):
        stream = [0] * LEADING_ZEROS + [1] + [0] * (length + 8)
        stream += [rng.randint(0, 1) for _ in range(cycles - len(stream))]
        streams.append(stream[:cycles])
    with open(path, "w") as out:
        for cycle in range(cycles):
            out.write("".join(str(streams[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    return streams


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="build folder for this run")
    parser.add_argument("--simulate", required=True,
                        help="simulator command; {run} is replaced by the argument file")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--macros", default=os.path.join(REPO, "tb", "macros"))
    parser.add_argument("--flow-report", help="the layout flow's chain report, to compare lengths with")
    parser.add_argument("--core-clock", default="core_clk")
    parser.add_argument("--ring-clock", default="ring_clk")
    parser.add_argument("--ring-chains", default="15", help="chains on the ring clock, comma separated")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=300, help="seconds")
    parser.add_argument("--inject", help="cut:CHAIN, swap:CHAIN or gate:CHAIN, on a copy in --work")
    parser.add_argument("--expect-failure", type=int, metavar="CHAIN",
                        help="pass only if the check fails on this chain (with --inject)")
    args = parser.parse_args()

    try:
        failed, summary = run(args)
    except (CheckFailure, NetlistError, OSError) as error:
        return verdict(False, str(error))
    if args.expect_failure is None:
        return verdict(not failed, summary)
    caught = args.expect_failure in failed
    print(f"SCAN CHECK {'FAIL' if failed else 'PASS'}: {summary}")
    return verdict(caught, f"injected fault in chain {args.expect_failure} "
                           f"{'caught' if caught else 'not caught'}")


def run(args):
    started = time.time()
    if not args.flow_home or not os.path.isdir(args.flow_home):
        raise CheckFailure("FLOW_HOME is not set or missing")
    if not os.path.isfile(args.netlist):
        raise CheckFailure(f"no netlist {args.netlist}")
    os.makedirs(args.work, exist_ok=True)
    kit_verilog = os.path.join(args.flow_home, "platforms", "asap7", "verilog")
    macro_models = [os.path.join(kit_verilog, name + ".v") for name in KIT_MACROS]
    macro_models += sorted(glob.glob(os.path.join(args.macros, "*.sv")))
    cell_models = model_files(args.flow_home)
    for path in macro_models:
        if not os.path.isfile(path):
            raise CheckFailure(f"no model {path}")

    outputs = kit_directions(cell_models + macro_models)

    netlist = Netlist(args.netlist, outputs)
    clocks = (args.core_clock, args.ring_clock)
    chains, problems = trace_chains(netlist, args.scan_enable, clocks)
    sim_netlist_text = open(args.netlist, errors="replace").read()

    if args.inject:
        kind, _, index = args.inject.partition(":")
        sim_netlist_text, note = inject(netlist, sim_netlist_text, kind, int(index), chains)
        copy = os.path.join(args.work, "injected.v")
        with open(copy, "w") as out:
            out.write(sim_netlist_text)
        print(f"Injected into {copy}: {note}")
        netlist = Netlist(copy, outputs)
        chains, problems = trace_chains(netlist, args.scan_enable, clocks)

    # Expected clock split
    ring_expected = {int(item) for item in args.ring_chains.split(",") if item}
    for chain in chains:
        wanted = args.ring_clock if chain["index"] in ring_expected else args.core_clock
        if chain["clock"] is not None and chain["clock"] != wanted:
            chain["problems"].append(f"on {chain['clock']}, expected {wanted}")

    if args.flow_report:
        for index, (clock, length) in read_flow_report(args.flow_report).items():
            chain = chains[index]
            if len(chain["flops"]) != length or (chain["clock"] and chain["clock"] != clock):
                chain["problems"].append(f"flow report gives {length} flops on {clock}, "
                                         f"netlist {len(chain['flops'])} on {chain['clock']}")

    print(f"Netlist {netlist.path}: {len(netlist.cells)} cells")
    print(f"{'chain':>5} {'clock':<9} {'length':>6} {'inverters':>9} {'output':>8}  first / last flop")
    for chain in chains:
        flops = chain["flops"]
        polarity = "inverted" if (chain["inversions"] + len(flops)) % 2 else "true"
        print(f"{chain['index']:>5} {str(chain['clock']):<9} {len(flops):>6} {chain['inversions']:>9} {polarity:>8}  "
              f"{flops[0] if flops else '-'} / {flops[-1] if flops else '-'}")
    for problem in problems:
        print(f"Problem: {problem}")
    for chain in chains:
        for problem in chain["problems"]:
            print(f"Problem in chain {chain['index']}: {problem}")

    # Simulation of the chains that traced
    runnable = [c for c in chains if c["flops"] and c["clock"] in clocks and not c["problems"]]
    traced_problems = {c["index"]: len(c["problems"]) for c in chains}
    ring_mask = sum(1 << c["index"] for c in chains if c["clock"] == args.ring_clock)
    core_length = max([len(c["flops"]) for c in chains if c["clock"] != args.ring_clock] or [1])
    ring_length = max([len(c["flops"]) for c in chains if c["clock"] == args.ring_clock] or [1])
    core_cycles = 3 * core_length + LEADING_ZEROS + 64
    ring_cycles = 3 * ring_length + LEADING_ZEROS + 64
    core_streams = write_patterns(os.path.join(args.work, "core_pattern.mem"), core_cycles, core_length, args.seed)
    ring_streams = write_patterns(os.path.join(args.work, "ring_pattern.mem"), ring_cycles, ring_length, args.seed + 1)

    sim_netlist = os.path.join(args.work, "netlist_models.v")
    with open(sim_netlist, "w") as out:
        out.write(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", sim_netlist_text))
    tb = os.path.join(REPO, "scripts", "scan_shift_tb.sv")
    run_file = os.path.join(args.work, "run.f")
    with open(run_file, "w") as out:
        for path in cell_models + macro_models:
            out.write(f"{path}\n")
        out.write(f"{sim_netlist}\n{tb}\n")
        out.write(f"+core_cycles={core_cycles}\n+ring_cycles={ring_cycles}\n")
        out.write("+core_half_ns=5\n+ring_half_ns=7\n")
        out.write(f"+ring_chains={ring_mask:04x}\n")
        out.write(f"+core_pattern={os.path.abspath(os.path.join(args.work, 'core_pattern.mem'))}\n")
        out.write(f"+ring_pattern={os.path.abspath(os.path.join(args.work, 'ring_pattern.mem'))}\n")

    command = args.simulate.replace("{run}", run_file)
    log_path = os.path.join(args.work, "simulation.log")
    print(f"Simulating: {command}")
    simulate(command, log_path, args.timeout)

    # Reading the log
    observed = {"core": {}, "ring": {}}
    done = False
    for number, line in enumerate(open(log_path, errors="replace"), 1):
        line = line.rstrip("\n")
        match = SIM_LINE.match(line)
        if match:
            observed[match.group(1)][int(match.group(2))] = match.group(3).lower()
        elif line == "SCAN DONE":
            done = True
        elif not _simulator_line(line):
            raise CheckFailure(f"{log_path}:{number}: line not understood: {line[:100]}")
    if not done:
        raise CheckFailure(f"simulation ended without SCAN DONE (log {log_path})")
    for domain, cycles in (("core", core_cycles), ("ring", ring_cycles)):
        if sorted(observed[domain]) != list(range(1, cycles + 1)):
            raise CheckFailure(f"{domain} cycles missing from the log")

    # Comparison, chain by chain
    print(f"{'chain':>5} {'length':>6} {'first known':>11} {'one seen':>8} {'compared':>8} {'errors':>6}")
    for chain in runnable:
        index = chain["index"]
        ring = chain["clock"] == args.ring_clock
        outputs_seen = observed["ring" if ring else "core"]
        stream = (ring_streams if ring else core_streams)[index]
        cycles = ring_cycles if ring else core_cycles
        length = len(chain["flops"])
        invert = (chain["inversions"] + length) % 2
        bit = lambda cycle: outputs_seen[cycle][CHAINS - 1 - index]  # noqa: E731
        known = next((cycle for cycle in range(1, cycles + 1) if bit(cycle) in "01"), None)
        ones = [cycle for cycle in range(1, LEADING_ZEROS + length + 10) if cycle <= cycles
                and bit(cycle) == str(1 ^ invert)]
        errors = []
        for cycle in range(length, cycles + 1):
            expected = str(stream[cycle - length] ^ invert)
            if bit(cycle) != expected:
                errors.append(cycle)
        print(f"{index:>5} {length:>6} {str(known):>11} {','.join(map(str, ones)) or '-':>8} "
              f"{cycles - length + 1:>8} {len(errors):>6}")
        if known != length:
            chain["problems"].append(f"scan_out[{index}] first known at cycle {known}, expected {length}")
        if ones != [LEADING_ZEROS + length]:
            chain["problems"].append(f"walking one at cycles {ones[:4]}, expected {LEADING_ZEROS + length}")
        if errors:
            chain["problems"].append(f"{len(errors)} wrong bits, first at cycle {errors[0]}")

    failed = [c for c in chains if c["problems"]]
    for chain in failed:
        for problem in chain["problems"][traced_problems[chain["index"]]:]:
            print(f"Problem in chain {chain['index']}: {problem}")
    seconds = time.time() - started
    lengths = sorted(len(c["flops"]) for c in chains)
    if problems or failed:
        names = ",".join(str(c["index"]) for c in failed)
        return ({c["index"] for c in failed} | ({-1} if problems else set()),
                f"chains {names or 'none'} failed, {len(problems)} netlist problems ({seconds:.0f} s)")
    return set(), (f"{CHAINS} chains, {sum(lengths)} flops, lengths {lengths[0]} to {lengths[-1]}, "
                   f"{core_cycles} core and {ring_cycles} ring shift cycles ({seconds:.0f} s)")


def _simulator_line(line):
    return any(pattern.match(line) for pattern in KNOWN_LINES)


if __name__ == "__main__":
    sys.exit(main())
