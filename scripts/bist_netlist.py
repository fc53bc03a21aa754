#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# bist_netlist.py : memory BIST run of the testbench on a netlist
# ------------------------------------------------------------------------------
"""Runs the chip testbench's BIST run (start and status over the ring, every
macro after it) on a flow folder's netlist in Verilator, with cells from
Liberty and the kit's SRAM models.

Exit 0 when the run ends with BENCH PASS, 1 otherwise.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim as sim  # noqa: E402

TOOL = "bist_netlist"
# BENCH_ROOT names a patched copy of the sources, such as the ECO's, whose
# bench reads its cases from there
BENCH_ROOT = os.environ.get("BENCH_ROOT", ".")
BENCH = [os.path.join(BENCH_ROOT, path) for path in ("rtl/jfe_pkg.sv", "tb/jfe_tb.sv")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow_dir")
    parser.add_argument("--stage", help="netlist stage, such as 4_cts (default: the latest)")
    parser.add_argument("--build", default="build/own_scripts/bist")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        os.makedirs(args.build, exist_ok=True)
        netlist = sim.latest_stage(args.flow_dir, "v", args.stage)
        sim.banner(TOOL, f"netlist {netlist}")
        text, clashes = sim.rename_clashing_instances(open(netlist).read())
        if clashes:
            sim.banner(TOOL, f"note: instances renamed in the copy, as they share a net's name: {clashes}")
        copy = os.path.join(args.build, "netlist.v")
        with open(copy, "w") as out:
            out.write(text)
        sources = [sim.liberty_cells(args.build), sim.OWN_MODELS, *sim.SRAM_MODELS,
                   sim.stub_physical_cells(netlist, args.build), copy, *BENCH]
        binary, build_seconds = sim.verilator_build(args.build, "jfe_tb", sources, args.threads, ["FUNCTIONAL"])
        sim.banner(TOOL, f"built in {build_seconds:.0f} s")
        code, log, run_seconds = sim.run_binary(
            binary, ["+verilator+rand+reset+2", f"+verilator+seed+{args.seed}", "+test=bist", "+period_ns=10",
                     f"+case_dir={BENCH_ROOT}/tests/cases/"],
            os.path.join(args.build, "sim.log"), args.timeout)
        sim.banner(TOOL, f"simulated in {run_seconds:.0f} s, log {args.build}/sim.log")
    except sim.SimulationError as error:
        sim.banner(TOOL, f"FAIL: {error}")
        return 1

    lines = log.splitlines()
    for line in lines:
        if "BIST" in line or line.startswith(("run ", "checks")):
            print(line)
    # The simulator's own closing lines start with "- "
    bench_lines = [line for line in lines if line.strip() and not line.startswith("- ")]
    last = bench_lines[-1].strip() if bench_lines else ""
    passed = code == 0 and "BENCH PASS" in log and "BENCH FAIL" not in log and "BENCH PASS" in last
    if not passed:
        print("\n".join(lines[-15:]))
    sim.banner(TOOL, "PASS" if passed else f"FAIL (simulator exit {code})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
