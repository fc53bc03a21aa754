#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gating_checks.py : clock-gating checks of each mode from the sign-off
# ------------------------------------------------------------------------------
"""Lists the clock-gating checks of every mode and corner from the sign-off
run's own timing tables (timing/MODE/CORNER/sta.tsv): the count of GATE pins
checked, and the worst setup and hold slack with its start and end.

Exit 0 when every mode and corner was read, the functional modes and capture
check the gates, shift checks none (the test enable holds every gate input
at 1 there), and no gating check misses. Exit 1 otherwise. --bad-input adds
a gating row to a copy of a shift table, which must fail.
"""

import argparse
import os
import shutil
import sys

TOOL = "gating_checks"
MODES = ["func", "bist", "shift", "capture"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
UNGATED_MODES = {"shift"}


class CheckError(Exception):
    pass


def read_table(path):
    """Gating rows of one table: (side, slack, start, end)."""
    if not os.path.isfile(path):
        raise CheckError(f"no timing table {path}")
    rows = []
    slack_rows = 0
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            slack_rows += 1
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise CheckError(f"{path}:{number}: unparsed slack row")
            try:
                slack = float(fields[4])
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed slack {fields[4]!r}")
            if fields[5].endswith("/GATE"):
                rows.append((fields[1], slack, fields[6], fields[5]))
    if not slack_rows:
        raise CheckError(f"{path}: no slack rows")
    return rows


def check(timing_dir):
    failures = []
    print(f"{TOOL}: clock-gating checks from {timing_dir}")
    print(f"{TOOL}:   {'mode':8s} {'corner':16s} {'gates':>5s} {'setup':>9s} {'hold':>9s}  worst path")
    for mode in MODES:
        for corner in CORNERS:
            rows = read_table(os.path.join(timing_dir, mode, corner, "sta.tsv"))
            worst = {}
            for side, slack, start, end in rows:
                if side not in worst or slack < worst[side][0]:
                    worst[side] = (slack, start, end)
            gates = len({end for _, _, _, end in rows})
            setup = f"{worst['max'][0]:+.3f}" if "max" in worst else "--"
            hold = f"{worst['min'][0]:+.3f}" if "min" in worst else "--"
            path = ""
            if worst:
                side = min(worst, key=lambda key: worst[key][0])
                path = f"{'setup' if side == 'max' else 'hold'}: {worst[side][1]} to {worst[side][2]}"
            print(f"{TOOL}:   {mode:8s} {corner:16s} {gates:5d} {setup:>9s} {hold:>9s}  {path}")
            if mode in UNGATED_MODES and rows:
                failures.append(f"{mode} {corner}: {gates} gating checks, where the test enable holds every gate open")
            if mode not in UNGATED_MODES and not rows:
                failures.append(f"{mode} {corner}: no gating check")
            for side, (slack, start, end) in worst.items():
                if slack < 0:
                    failures.append(f"{mode} {corner}: {side} slack {slack:.3f} ns from {start} to {end}")
    for failure in failures:
        print(f"{TOOL}: FAIL {failure}")
    print(f"{TOOL}: {'PASS' if not failures else 'FAIL'} ({len(failures)} misses)")
    return 1 if failures else 0


def bad_input(timing_dir, work):
    """A copy whose shift table at the slow corner holds a gating row."""
    copy = os.path.join(work, "timing")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(timing_dir, copy, ignore=shutil.ignore_patterns("*.rpt", "*.log", "*.sdc", "*.tcl", "*.cmd"))
    capture = read_table(os.path.join(copy, "capture", CORNERS[0], "sta.tsv"))
    if not capture:
        raise CheckError("the capture table has no gating row to copy")
    side, slack, start, end = capture[0]
    with open(os.path.join(copy, "shift", CORNERS[0], "sta.tsv"), "a") as table:
        table.write("\t".join(["slack", side, "setup" if side == "max" else "hold", "0", f"{slack:.6f}", end, start]) + "\n")
    print(f"{TOOL}: bad input: the gating check of {end} copied into shift at {CORNERS[0]}")
    if check(copy) == 0:
        print(f"{TOOL}: FAIL: the copy with a gating check in shift was passed")
        return 1
    print(f"{TOOL}: PASS: the copy with a gating check in shift fails")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_dir", help="the sign-off run's folder, such as build/signoff_full")
    parser.add_argument("--work", default="build/gating_checks_bad", help="folder of the bad input's copy")
    parser.add_argument("--bad-input", action="store_true")
    args = parser.parse_args()
    timing_dir = os.path.join(args.signoff_dir, "timing")
    try:
        if args.bad_input:
            return bad_input(timing_dir, args.work)
        return check(timing_dir)
    except CheckError as error:
        print(f"{TOOL}: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
