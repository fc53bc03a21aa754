#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# stop_sweep.py : ring stop and resume at every cycle of the stop cases
# ------------------------------------------------------------------------------
"""Builds the RTL with the stop testbench and runs it over
windows of cycles, several windows at a time. Each window is one run of the
testbench's sweep, which stops the case once at every cycle of the window,
resumes it and compares its end state and external SRAM traffic with the
reference model and with the run without a stop."""

import argparse
import concurrent.futures
import json
import os
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import netlist_sim as sim

BENCH_TOP = "jfe_stop_tb"

# ------------------------------------------------------------------------------
# Windows
# ------------------------------------------------------------------------------
# The stop cases are swept at every cycle of their run. The other cases run
# with several stops at random cycles, and the resets and the accesses while
# stopped have runs of their own.
WINDOW = 60


def windows(java_cycles, native_cycles):
    runs = []
    for case, cycles in (("stop_java", java_cycles), ("stop_native", native_cycles)):
        for first in range(0, cycles, WINDOW):
            last = min(first + WINDOW - 1, cycles)
            runs.append((f"{case}_{first}", ["+test=sweep", f"+case={case}", f"+first={first}",
                                             f"+last={last}"]))
    for case in ("stop_java", "stop_native"):
        runs.append((f"{case}_near_own", ["+test=near_own", f"+case={case}"]))
    for first in range(0, java_cycles, 4 * WINDOW):
        runs.append((f"stop_java_state_{first}", ["+test=sweep", "+case=stop_java", f"+first={first}",
                                                  f"+last={min(first + 4 * WINDOW, java_cycles)}",
                                                  "+step=7", "+action=1"]))
    for case in ("workload", "spill_fill", "applet_conflict", "handler_stack", "opcode_sweep",
                 "proto_fill_guard_stress", "proto_branch_stall", "dependence", "fold_patterns",
                 "xsram", "random_3"):
        for seed in (1, 2):
            runs.append((f"random_{case}_{seed}", ["+test=stop_random", f"+case={case}", f"+seed={seed}",
                                                   "+runs=3", "+stops=4", "+gap=900"]))
    runs.append(("resets", ["+test=stop_resets", "+resets=12"]))
    return runs


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Sweep ring stops over the stop cases.")
    parser.add_argument("--src", default=".", help="project root whose design.json, tb/ and tests/cases are run (default .)")
    parser.add_argument("--out", default="build/stop_sweep", help="build and log folder")
    parser.add_argument("--jobs", type=int, default=4, help="runs at a time")
    parser.add_argument("--java-cycles", type=int, default=900, help="cycles of stop_java to sweep")
    parser.add_argument("--native-cycles", type=int, default=330,
                        help="cycles of stop_native to sweep, up to its first own stop")
    parser.add_argument("--only", default="", help="comma-separated run names, default every run")
    args = parser.parse_args()

    with open(os.path.join(args.src, "design.json")) as handle:
        design = json.load(handle)
    os.makedirs(args.out, exist_ok=True)

    # Build
    sources = [sim.liberty_cells(args.out), sim.OWN_MODELS, *sim.SRAM_MODELS]
    sources += design["files"]
    sources.append(os.path.join(args.src, "tb", BENCH_TOP + ".sv"))
    binary, seconds = sim.verilator_build(args.out, BENCH_TOP, sources, args.jobs, ["FUNCTIONAL"])
    sim.banner("stop sweep", f"built {BENCH_TOP} in {seconds:.0f} s")

    # Runs
    runs = windows(args.java_cycles, args.native_cycles)
    if args.only:
        wanted = set(args.only.split(","))
        runs = [run for run in runs if run[0] in wanted]
    case_dir = f"+case_dir={args.src}/tests/cases/"

    def one(run):
        name, plusargs = run
        log = os.path.join(args.out, f"{name}.log")
        try:
            code, text, seconds = sim.run_binary(binary, plusargs + [case_dir, "+period_ns=10"], log, 3600)
        except sim.SimulationError as error:
            return name, False, str(error), 0.0
        lines = text.strip().splitlines()
        verdicts = [line for line in lines if line.startswith("BENCH ")]
        passed = code == 0 and bool(verdicts) and verdicts[-1] == "BENCH PASS" \
            and not any(line.startswith("BENCH FAIL") for line in lines)
        failures = [line for line in lines if line.startswith("BENCH FAIL")]
        summary = next((line for line in reversed(lines) if "ring stops took effect" in line), "")
        return name, passed, failures[0] if failures else summary, seconds

    start = time.time()
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, passed, text, seconds in pool.map(one, runs):
            results.append((name, passed))
            print(f"{'pass' if passed else 'FAIL'}  {name:32s} {seconds:6.0f} s  {text}", flush=True)

    failed = [name for name, passed in results if not passed]
    print(f"stop sweep: {len(results) - len(failed)} of {len(results)} runs pass in {time.time() - start:.0f} s")
    if failed:
        print("stop sweep: failing runs " + " ".join(failed))
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
