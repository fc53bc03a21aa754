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
import re
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import netlist_sim as sim

BENCH_TOP = "jfe_stop_tb"
TRACE = os.path.join(ROOT, "scripts", "stop_trace.sv")

# ------------------------------------------------------------------------------
# Windows
# ------------------------------------------------------------------------------
# The stop cases are swept at every cycle of their run. The other cases run
# with several stops at random cycles, and the resets and the accesses while
# stopped have runs of their own.
WINDOW = 60


def windows(java_cycles, native_cycles, trap_cycles):
    runs = []
    for case, cycles in (("stop_java", java_cycles), ("stop_native", native_cycles),
                         ("stop_trap_path", trap_cycles)):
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
    for test in ("stop_traps", "stop_trap_path"):
        runs.append((test, [f"+test={test}"]))
    return runs


# ------------------------------------------------------------------------------
# Trap-path pairs from the trace
# ------------------------------------------------------------------------------
# With --trace every ring stop prints the cycles of its write against trap
# cycle 1 of the nearest trap. Trap cycle k is the first cycle with the stop
# request set (specification, stop and resume), so the pairs of trap case and
# trap cycle 1 to 5 follow from the logs.
TRACE_LINE = re.compile(
    r"STOP TRACE (?P<what>.*): write offered at cycle -?\d+, in MEM from -?\d+, leaves at -?\d+; "
    r"trap of opcode (?P<opcode>[0-9a-f]{2}) at (?P<pc>[0-9a-f]{4}) (?P<how>raised|held back) at cycle -?\d+; "
    r"write in MEM in trap cycles (?P<first>-?\d+) to (?P<last>-?\d+); request in trap cycle (?P<cycle>-?\d+); "
    r"stop at cycle -?\d+; EX held (?P<ex>\d+) and FD held (?P<held>\d+) cycles by the write; (?P<mem>.*)$")
OPCODES = {"68": "imul", "4f": "iastore", "2e": "iaload", "c0": "checkcast", "b1": "return", "b8": "invokestatic"}

# The case whose seven traps must each be reached in trap cycles 1 to 5
TRAP_CASE = "stop_trap_path"
TRAP_CASE_TRAPS = 7


def trap_pairs(logs):
    """(case, pc) -> {"opcode", "stops": [(offset, trace fields)]}, sorted by offset."""
    traps = {}
    for log in logs:
        if not os.path.exists(log):
            continue
        for line in open(log):
            match = TRACE_LINE.match(line.strip())
            if not match:
                continue
            what = match["what"]
            offset = re.search(r"cycle (\d+)$", what)
            if not offset:
                continue
            case = what.split()[0]
            entry = traps.setdefault((case, match["pc"]), {"opcode": match["opcode"], "stops": []})
            entry["stops"].append((int(offset.group(1)), match.groupdict()))
    # The trap windows and the sweep windows stop at some cycles twice
    for entry in traps.values():
        unique = {}
        for offset, fields in entry["stops"]:
            unique.setdefault((offset, fields["cycle"]), (offset, fields))
        entry["stops"] = sorted(unique.values(), key=lambda stop: (stop[0], int(stop[1]["cycle"])))
    return traps


def pair_table(traps):
    lines = [f"{'Trap case':44s}" + "".join(f"  cycle {k:<6d}" for k in range(1, 6))]
    gaps = []
    counts = {}
    complete = {}
    for (case, pc), entry in sorted(traps.items()):
        name = OPCODES.get(entry["opcode"], "opcode " + entry["opcode"])
        counts[(case, name)] = counts.get((case, name), 0) + 1
        label = f"{case} {name} at {pc}"
        if name == "checkcast":
            label += " (first)" if counts[(case, name)] == 1 else " (second)"
        reached = {}
        for offset, fields in entry["stops"]:
            cycle = int(fields["cycle"])
            if 1 <= cycle <= 5 and cycle not in reached:
                reached[cycle] = offset
        if not any(1 <= int(fields["cycle"]) <= 6 for offset, fields in entry["stops"]):
            continue
        if case == TRAP_CASE:
            complete[label] = len(reached) == 5
        cells = "".join(f"  {('at ' + str(reached[k])) if k in reached else 'not':<12s}" for k in range(1, 6))
        lines.append(f"{label:44s}{cells}")

        # Unreached cycles: the stops one offset apart whose requests straddle them
        missing = [k for k in range(1, 6) if k not in reached]
        for before, after in zip(entry["stops"], entry["stops"][1:]):
            low, high = int(before[1]["cycle"]), int(after[1]["cycle"])
            gap = [k for k in missing if low < k < high]
            if gap and after[0] == before[0] + 1:
                gaps.append((label, gap, before, after))
    return lines, gaps, complete


def describe(offset, fields):
    return (f"stop at cycle {offset}: write in MEM in trap cycles {fields['first']} to {fields['last']}, "
            f"request in trap cycle {fields['cycle']}, trap {fields['how']}, EX held {fields['ex']} and FD held "
            f"{fields['held']} cycles by the write, {fields['mem'].strip()}")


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
    parser.add_argument("--trap-cycles", type=int, default=420,
                        help="cycles of stop_trap_path to sweep, up to its own stop")
    parser.add_argument("--only", default="", help="comma-separated run names, default every run")
    parser.add_argument("--trace", action="store_true",
                        help="compile scripts/stop_trace.sv beside the bench and write the table of trap-path "
                             "pairs (trap_pairs.txt)")
    parser.add_argument("--table-only", action="store_true",
                        help="write the table from the logs of an earlier --trace run, and run nothing")
    args = parser.parse_args()

    with open(os.path.join(args.src, "design.json")) as handle:
        design = json.load(handle)
    os.makedirs(args.out, exist_ok=True)
    runs = windows(args.java_cycles, args.native_cycles, args.trap_cycles)
    if args.only:
        wanted = set(args.only.split(","))
        runs = [run for run in runs if run[0] in wanted]
    if args.table_only:
        return write_table(args.out, runs)

    # Build
    sources = [sim.liberty_cells(args.out), sim.OWN_MODELS, *sim.SRAM_MODELS]
    sources += [os.path.join(args.src, path) for path in design["files"]]
    sources.append(os.path.join(args.src, "tb", BENCH_TOP + ".sv"))
    if args.trace:
        sources.append(TRACE)
    binary, seconds = sim.verilator_build(args.out, BENCH_TOP, sources, args.jobs, ["FUNCTIONAL"])
    sim.banner("stop sweep", f"built {BENCH_TOP}{' with the trace' if args.trace else ''} in {seconds:.0f} s")

    # Runs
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
    table_failed = write_table(args.out, runs) if args.trace else 0
    return 1 if failed or not results or table_failed else 0


def write_table(out, runs):
    """Table of trap-path pairs from the traced logs; fails when no log holds a trace."""
    traps = trap_pairs([os.path.join(out, f"{name}.log") for name, plusargs in runs])
    if not traps:
        print("stop sweep: no STOP TRACE line of a trap in the logs (build with --trace)")
        return 1
    lines, gaps, complete = pair_table(traps)
    text = ["Trap-path pairs: the first stop cycle of the case whose ring write first sets the",
            "request in each trap cycle (trace of the stop sweep)", ""] + lines
    if gaps:
        text += ["", "Unreached trap cycles: the stops one cycle apart on either side of each gap"]
        for label, gap, before, after in gaps:
            text.append(f"{label}, trap cycle {' and '.join(str(k) for k in gap)}:")
            text.append("    " + describe(*before))
            text.append("    " + describe(*after))

    # Every trap of the idle-MEM case in every trap cycle, when its runs were made
    failed = 0
    if any(name.startswith(TRAP_CASE) for name, plusargs in runs):
        missing = sorted(label for label, done in complete.items() if not done)
        if len(complete) != TRAP_CASE_TRAPS or missing:
            text += ["", f"FAIL: {TRAP_CASE} has {len(complete)} traps near a stop, expected {TRAP_CASE_TRAPS}, "
                     f"and {len(missing)} of them miss a trap cycle: {', '.join(missing) or 'none'}"]
            failed = 1
        else:
            text += ["", f"{TRAP_CASE}: each of its {TRAP_CASE_TRAPS} traps is reached in trap cycles 1 to 5"]
    with open(os.path.join(out, "trap_pairs.txt"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    return failed


if __name__ == "__main__":
    sys.exit(main())
