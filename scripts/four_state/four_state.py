#!/usr/bin/env python3
import argparse
import glob
import json
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BENCH = {
    "tile": ("four_state_tile_tb", "scripts/four_state/four_state_tile_tb.v"),
    "strip": ("four_state_strip_tb", "scripts/four_state/four_state_strip_tb.v"),
}


def fail(message):
    print("four_state: " + message)
    print("FOUR-STATE FAIL")
    sys.exit(1)


def rtl_files(level, rtl_folder):
    with open(os.path.join(ROOT, "designs", level + ".json")) as handle:
        design = json.load(handle)
    files = []
    for pattern in design["files"]:
        if not pattern.startswith("rtl/"):
            fail("design file %s is outside rtl/" % pattern)
        matches = sorted(glob.glob(os.path.join(rtl_folder, pattern[len("rtl/"):])))
        if not matches:
            fail("no RTL file matches %s in %s" % (pattern, rtl_folder))
        files.extend(matches)
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(BENCH))
    parser.add_argument("out")
    parser.add_argument("--rtl", help="folder holding the RTL, normally rtl")
    parser.add_argument("--netlist", help="synthesized netlist of the level")
    parser.add_argument("--tile-netlist", help="netlist that models tse_tile inside a strip netlist")
    parser.add_argument("--gate-models", help="kit cell models from scripts/gate_models.py")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    # SOURCES
    top, bench = BENCH[args.level]
    models = sorted(glob.glob(os.path.join(ROOT, "sim", "*.v")))
    if args.rtl:
        sources = rtl_files(args.level, os.path.abspath(args.rtl)) + models
        source_name = "RTL in " + args.rtl
    elif args.netlist:
        if not args.gate_models:
            fail("a netlist needs --gate-models")
        sources = [args.netlist]
        if args.level == "strip":
            if not args.tile_netlist:
                fail("the strip netlist needs --tile-netlist")
            sources.append(args.tile_netlist)
        sources += [args.gate_models] + models
        source_name = "netlist " + " with ".join(sources[:2] if args.level == "strip" else sources[:1])
    else:
        fail("give --rtl or --netlist")
    for path in sources:
        if not os.path.isfile(path):
            fail("missing input %s" % path)
    print("four_state: %s, %s" % (args.level, source_name))

    # COMPILE AND RUN
    image = os.path.join(args.out, "four_state.vvp")
    log_path = os.path.join(args.out, "four_state.log")
    compile_command = ["iverilog", "-g2005", "-o", image, "-s", top, os.path.join(ROOT, bench)] + sources
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(compile_command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail("iverilog timed out after %d s" % args.timeout)
        log.write(result.stdout)
        if result.returncode != 0:
            errors = [line for line in result.stdout.splitlines() if "sorry: ifnone" not in line]
            print("\n".join(errors[-20:]))
            fail("iverilog failed (%s)" % log_path)
        try:
            result = subprocess.run(["vvp", "-n", image], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=args.timeout, cwd=args.out)
        except subprocess.TimeoutExpired:
            fail("simulation timed out after %d s" % args.timeout)
        log.write(result.stdout)

    # VERDICT
    lines = [line for line in result.stdout.splitlines() if line.startswith(("four_state:", "FOUR-STATE"))]
    print("\n".join(lines))
    verdicts = [line for line in lines if line.startswith("FOUR-STATE")]
    if result.returncode != 0 or len(verdicts) != 1:
        fail("the simulation ended without one verdict line (exit %d, %s)" % (result.returncode, log_path))
    if not verdicts[0].startswith("FOUR-STATE PASS"):
        sys.exit(1)


if __name__ == "__main__":
    main()
