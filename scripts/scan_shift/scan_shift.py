#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_netlist

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
TESTBENCH = os.path.join(ROOT, "scripts", "scan_shift", "scan_shift_tb.v")
MARGIN = 128          # cycles shifted past the longest expected chain
MINIMUM_WINDOW = 64   # samples a length must be judged on
CHAINS = {"tile": 8, "strip": 68}
REPORT_LINE = re.compile(r"^chain (\d+) clock (\S+) flops (\d+) first (\S+) last (\S+)$")


def stop(message):
    print("scan_shift: " + message)
    print("SCAN SHIFT FAIL")
    sys.exit(1)


def read_report(path):
    chains = {}
    if not os.path.isfile(path):
        stop("no stitch report %s" % path)
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = REPORT_LINE.match(line)
            if match:
                chains[int(match.group(1))] = {
                    "clock": match.group(2),
                    "flops": int(match.group(3)),
                    "first": scan_netlist.bare(match.group(4)),
                    "last": scan_netlist.bare(match.group(5)),
                }
            elif line and not line.startswith("unchained "):
                stop("unread line in %s: %s" % (path, line))
    if not chains:
        stop("no chains in %s" % path)
    return chains


def structure(netlist, chains, blocks=None):
    traces = {}
    for chain in chains:
        traces[chain] = scan_netlist.trace_chain(netlist, chain, blocks)
    chained = set()
    for trace in traces.values():
        chained.update(member for member in trace["members"] if "/" not in member)
    unchained = [flop for flop in netlist.scan_flops() if flop not in chained]
    return traces, unchained


# SHIFT DATA
def as_integers(lines, chain, chains):
    """Bit c of value is the chain's sample in cycle c, and bit c of known is
    set where that sample is 0 or 1."""
    value = 0
    known = 0
    column = chains - 1 - chain
    for cycle, line in enumerate(lines):
        bit = line[column]
        if bit in "01":
            known |= 1 << cycle
            if bit == "1":
                value |= 1 << cycle
    return value, known


def find_length(source, output, known, cycles, allow_unknown=False):
    """Smallest delay at which output follows source, or its inverse, in every
    known sample. Returns (delay, inverted, unknown samples) or None."""
    full = (1 << cycles) - 1
    for delay in range(cycles - MINIMUM_WINDOW + 1):
        window = full & ~((1 << delay) - 1)
        shifted = (source << delay) & full
        seen = known & window
        unknown = bin(window & ~known).count("1")
        if unknown and not allow_unknown:
            continue
        if bin(seen).count("1") < MINIMUM_WINDOW:
            continue
        difference = (output ^ shifted) & seen
        if difference == 0:
            return delay, False, unknown
        if difference == seen:
            return delay, True, unknown
    return None


def diagnose(chain, inputs, output, known, cycles):
    if known == 0:
        return "scan_out unknown in every cycle"
    found = find_length(inputs[chain], output, known, cycles, allow_unknown=True)
    if found:
        return "follows scan_in after %d cycles but is unknown in %d samples after" % (found[0], found[2])
    for other, source in sorted(inputs.items()):
        if other == chain:
            continue
        found = find_length(source, output, known, cycles, allow_unknown=True)
        if found:
            return "follows scan_in[%d] after %d cycles, not its own" % (other, found[0])
    tail = (output >> (cycles - MINIMUM_WINDOW)) & ((1 << MINIMUM_WINDOW) - 1)
    tail_known = (known >> (cycles - MINIMUM_WINDOW)) & ((1 << MINIMUM_WINDOW) - 1)
    if tail_known == (1 << MINIMUM_WINDOW) - 1 and tail in (0, tail_known):
        return "stuck at %d" % (1 if tail else 0)
    return "no length up to %d cycles matches scan_in" % (cycles - MINIMUM_WINDOW)


def shift_groups(level, chains, jobs):
    """Chains shifted together in one simulation. The others hold scan_in at
    0, so their flops settle and the simulations run side by side. At the
    strip the spine's chains, which are the longest, get a job of their own."""
    if jobs == 1:
        return [list(range(chains))]
    groups = []
    rest = list(range(chains))
    if level == "strip":
        groups.append(list(range(64, 68)))
        rest = list(range(64))
        jobs -= 1
    size = -(-len(rest) // jobs)
    groups += [rest[start:start + size] for start in range(0, len(rest), size)]
    return groups


def simulate(args, chains, groups, longest, sources):
    image = os.path.join(args.out, "scan_shift.vvp")
    maximum = max(longest[chain] for chain in range(chains)) + MARGIN
    command = ["iverilog", "-g2005", "-o", image, "-s", "scan_shift_tb",
               "-P", "scan_shift_tb.CHAINS=%d" % chains, "-P", "scan_shift_tb.MAXIMUM_CYCLES=%d" % maximum]
    if args.level == "strip":
        command.append("-DSTRIP")
    command += [TESTBENCH] + sources
    compile_log = os.path.join(args.out, "compile.log")
    with open(compile_log, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            stop("iverilog timed out after %d s" % args.timeout)
    if result.returncode != 0:
        stop("iverilog failed with exit %d (%s)" % (result.returncode, compile_log))

    # One random word stream, with the chains outside each group held at 0
    generator = random.Random(args.seed)
    stream = [[generator.randint(0, 1) for _ in range(chains)] for _ in range(maximum)]
    runs = []
    for number, group in enumerate(groups):
        cycles = max(longest[chain] for chain in group) + MARGIN
        folder = os.path.join(args.out, "group%d" % number)
        os.makedirs(folder, exist_ok=True)
        pattern_path = os.path.join(folder, "pattern.txt")
        record_path = os.path.join(folder, "record.txt")
        with open(pattern_path, "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(str(stream[cycle][chain]) if chain in group else "0"
                                     for chain in reversed(range(chains))) + "\n")
        if os.path.exists(record_path):
            os.remove(record_path)
        log_path = os.path.join(folder, "vvp.log")
        log = open(log_path, "w")
        process = subprocess.Popen(["vvp", "-n", image, "+pattern=" + pattern_path, "+record=" + record_path,
                                    "+cycles=%d" % cycles], stdout=log, stderr=subprocess.STDOUT, cwd=folder)
        runs.append((group, cycles, record_path, log_path, log, process))
        print("scan_shift: chains %d-%d shift %d cycles (%s)" % (group[0], group[-1], cycles, folder))
    sys.stdout.flush()

    results = {}
    for group, cycles, record_path, log_path, log, process in runs:
        try:
            code = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            for other in runs:
                other[5].kill()
            stop("vvp timed out after %d s (%s)" % (args.timeout, log_path))
        log.close()
        if code != 0:
            stop("vvp failed with exit %d (%s)" % (code, log_path))
        if not os.path.isfile(record_path):
            stop("the simulation wrote no record (%s)" % log_path)
        with open(record_path) as handle:
            lines = [line.strip() for line in handle if line.strip()]
        if len(lines) != cycles or any(len(line) != chains for line in lines):
            stop("%s holds %d lines, %d expected" % (record_path, len(lines), cycles))
        inputs = {chain: sum(stream[cycle][chain] << cycle for cycle in range(cycles)) for chain in group}
        for chain in group:
            output, known = as_integers(lines, chain, chains)
            results[chain] = (inputs, output, known, cycles)
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("out")
    parser.add_argument("--netlist", required=True, help="netlist written from the level's placed database")
    parser.add_argument("--report", required=True, help="scan_chains.rpt of the level")
    parser.add_argument("--tile-netlist", help="tile netlist that models tse_tile in the strip")
    parser.add_argument("--tile-report", help="the tile's scan_chains.rpt")
    parser.add_argument("--gate-models", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4, help="simulations run side by side")
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()
    for name in ("out", "netlist", "report", "tile_netlist", "tile_report", "gate_models"):
        if getattr(args, name):
            setattr(args, name, os.path.abspath(getattr(args, name)))
    os.makedirs(args.out, exist_ok=True)
    chains = CHAINS[args.level]
    models = sorted(os.path.join(ROOT, "sim", name) for name in os.listdir(os.path.join(ROOT, "sim"))
                    if name.endswith(".v"))

    # STRUCTURE
    report = read_report(args.report)
    top = "tse_%s" % args.level
    try:
        netlist = scan_netlist.Netlist(args.netlist, top)
    except (OSError, scan_netlist.NetlistError) as error:
        stop(str(error))
    expected = {}
    blocks = None
    sources = [args.netlist]
    if args.level == "tile":
        for chain in range(chains):
            if chain not in report:
                stop("chain %d is missing from %s" % (chain, args.report))
            expected[chain] = report[chain]
    else:
        if not args.tile_netlist or not args.tile_report:
            stop("the strip needs --tile-netlist and --tile-report")
        tile_report = read_report(args.tile_report)
        try:
            tile = scan_netlist.Netlist(args.tile_netlist, "tse_tile")
        except (OSError, scan_netlist.NetlistError) as error:
            stop(str(error))
        tile_traces, tile_unchained = structure(tile, range(CHAINS["tile"]))
        inner = {}
        for chain, trace in tile_traces.items():
            if trace["error"] or trace["end"] != "scan_out[%d]" % chain:
                stop("tile netlist chain %d: %s" % (chain, trace["error"] or "ends at " + str(trace["end"])))
            inner[chain] = (trace["flops"], trace["inversions"])
        if tile_unchained:
            stop("tile netlist: %d scan flops in no chain, for example %s"
                 % (len(tile_unchained), scan_netlist.bare(tile_unchained[0])))
        blocks = {"tse_tile": inner}
        for chain in range(chains):
            if chain < 64:
                if chain % 8 not in tile_report:
                    stop("chain %d is missing from %s" % (chain % 8, args.tile_report))
                expected[chain] = dict(tile_report[chain % 8], first=None, last=None)
            elif chain in report:
                expected[chain] = report[chain]
            else:
                stop("chain %d is missing from %s" % (chain, args.report))
        sources.append(args.tile_netlist)
    traces, unchained = structure(netlist, range(chains), blocks)
    sources += [args.gate_models] + models

    longest = {chain: max(expected[chain]["flops"], traces[chain]["flops"]) for chain in range(chains)}
    groups = shift_groups(args.level, chains, max(1, args.jobs))
    print("scan_shift: %s, %d chains, netlist %s" % (args.level, chains, args.netlist))

    # SIMULATION
    results = simulate(args, chains, groups, longest, sources)

    # VERDICT
    failures = 0
    lengths = {}
    for chain in range(chains):
        inputs, output, known, cycles = results[chain]
        found = find_length(inputs[chain], output, known, cycles)
        trace = traces[chain]
        entry = expected[chain]
        problems = []
        if found:
            length, inverted, _ = found
            lengths[chain] = length
            shift = "%d flops %s" % (length, "inverting" if inverted else "non-inverting")
            if length != entry["flops"]:
                problems.append("report says %d" % entry["flops"])
            if trace["error"] is None and length != trace["flops"]:
                problems.append("netlist trace says %d" % trace["flops"])
            if trace["error"] is None and inverted != bool(trace["inversions"] % 2):
                problems.append("netlist trace has %d inversions" % trace["inversions"])
        else:
            shift = "broken: " + diagnose(chain, inputs, output, known, cycles)
            problems.append("no shift")
        if trace["error"]:
            problems.append("netlist: " + trace["error"])
        elif trace["end"] != "scan_out[%d]" % chain:
            problems.append("netlist: chain ends at %s" % trace["end"])
        for end in ("first", "last"):
            if entry.get(end) and trace[end] and entry[end] != trace[end]:
                problems.append("report's %s flop %s, netlist's %s" % (end, entry[end], trace[end]))
        status = "ok" if not problems else "FAIL " + "; ".join(problems)
        failures += bool(problems)
        print("chain %2d %-8s shift %s, report %d, netlist %s: %s"
              % (chain, entry["clock"], shift, entry["flops"],
                 trace["flops"] if not trace["error"] else "broken", status))

    if unchained:
        failures += 1
        print("scan flops in no chain: %d, for example %s FAIL" % (len(unchained), scan_netlist.bare(unchained[0])))

    # BALANCE
    groups = []
    if args.level == "tile":
        groups.append(("tile chains 0-7", list(range(8))))
    else:
        for tile in range(8):
            groups.append(("tile %d chains %d-%d" % (tile, 8 * tile, 8 * tile + 7), list(range(8 * tile, 8 * tile + 8))))
        groups.append(("spine clk_core chains 64-66", [64, 65, 66]))
    for name, members in groups:
        measured = [lengths[chain] for chain in members if chain in lengths]
        if len(measured) != len(members):
            failures += 1
            print("balance %s: not judged, a chain did not shift FAIL" % name)
        elif max(measured) - min(measured) > 1:
            failures += 1
            print("balance %s: %d to %d flops FAIL" % (name, min(measured), max(measured)))
        else:
            print("balance %s: %d to %d flops ok" % (name, min(measured), max(measured)))
    if args.level == "strip" and 67 in lengths:
        print("chain 67 (clk_ahb): %d flops" % lengths[67])

    print("SCAN SHIFT %s %s (%d chains, %d failures)" % ("PASS" if failures == 0 else "FAIL", args.level, chains, failures))
    sys.exit(0 if failures == 0 else 1)


if __name__ == "__main__":
    main()
