#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gate_activity.py : clock gate duty in the workload against the plan
# ------------------------------------------------------------------------------
"""Reads every clock gate's clock and gated clock from the workload's activity
on a flow folder's netlist and compares each gate's enable duty with the
plan's figure for it.

Exit 0 when every gate is within the tolerance of its planned duty, and every
gate that never closes has its reason in the plan. Exit 1 on a miss or on
anything it cannot read. --bad-input ties one gate's enable on in a copy of
the netlist, simulates the workload on it, and exits 0 only if that gate
then fails.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ir_shift  # noqa: E402
import netlist_sim as sim  # noqa: E402

TOOL = "gate_activity"
PLAN = "doc/plan.rst"

# The plan's figures are whole percent from the RTL run of the same workload,
# and the netlist run starts its unreset flip-flops at random values, so a
# gate's duty can move a few points from run to run. Ten points absolute
# leaves room for that and still catches a gate held open, whose duty goes
# to 100%, whenever its planned duty is below 90%.
TOLERANCE_POINTS = 10.0

GATE_CELL = re.compile(r"^\s*(sg13g2_s?lgcp_\d+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
GATE_PIN = re.compile(r"\.(GATE|CLK|GCLK|SCE)\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)")
SAIF_INSTANCE = re.compile(r"^\s*\(INSTANCE\s+(\S+)\s*$")
SAIF_NET = re.compile(r"^\s*\((\S+)\s+\(T0 (\d+)\)\s+\(T1 (\d+)\).*\(TC (\d+)\)\)\s*$")


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist gates
# ------------------------------------------------------------------------------
def netlist_gates(text):
    """Clock gate instances of a flat netlist, name to master and pin nets."""
    gates = {}
    for master, name, body in GATE_CELL.findall(text):
        pins = {pin: net.strip() for pin, net in GATE_PIN.findall(body)}
        if not {"CLK", "GATE", "GCLK"} <= set(pins):
            raise CheckError(f"gate {name.strip()} ({master}) lacks CLK, GATE or GCLK in the netlist")
        gates[name.strip().lstrip("\\")] = (master, pins)
    if not gates:
        raise CheckError("no clock gate cell in the netlist")
    return gates


def tie_enable_on(text, gate):
    """The netlist with one gate's GATE pin tied to 1."""
    escaped = sim.verilog_name(gate)
    pattern = re.compile(r"(^\s*sg13g2_s?lgcp_\d+\s+" + re.escape(escaped.strip()) + r"\s*\(.*?)"
                         r"\.GATE\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)", re.M | re.S)
    text, count = pattern.subn(r"\1.GATE(1'b1)", text, count=1)
    if count != 1:
        raise CheckError(f"GATE pin of {gate} not found in the netlist")
    return text


# ------------------------------------------------------------------------------
# Plan table
# ------------------------------------------------------------------------------
def simple_tables(path):
    """reStructuredText simple tables of a file: (line, header cells, rows),
    each row a list of (line, cells)."""
    lines = open(path, encoding="utf-8").read().split("\n")
    rule = re.compile(r"^=+( +=+)*\s*$")
    tables = []
    index = 0
    while index < len(lines):
        if not rule.match(lines[index]):
            index += 1
            continue
        # A table has two columns or more, and its three rules are alike,
        # unlike a section title's
        spans = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[index])]
        if len(spans) < 2:
            index += 1
            continue
        rules = [index]
        scan = index + 1
        while scan < len(lines) and len(rules) < 3:
            if lines[scan].rstrip() == lines[index].rstrip():
                rules.append(scan)
            scan += 1
        if len(rules) < 3:
            index += 1
            continue

        def cells(line):
            found = []
            for number, (start, end) in enumerate(spans):
                stop = spans[number + 1][0] if number + 1 < len(spans) else len(line)
                found.append(line[start:stop].strip())
            return found

        header = [""] * len(spans)
        for line in lines[rules[0] + 1:rules[1]]:
            header = [f"{old} {new}".strip() for old, new in zip(header, cells(line))]
        rows = []
        for number in range(rules[1] + 1, rules[2]):
            if not lines[number].strip():
                continue
            parts = cells(lines[number])
            if parts[0] or not rows:
                rows.append((number + 1, parts))
            else:
                rows[-1] = (rows[-1][0], [f"{old} {new}".strip() for old, new in zip(rows[-1][1], parts)])
        tables.append((rules[0] + 1, header, rows))
        index = rules[2] + 1
    return tables


def read_plan(path):
    """Rows of the plan's gate table: pattern, planned duty in percent, reason, line."""
    if not os.path.isfile(path):
        raise CheckError(f"no plan {path}")
    chosen = []
    for line, header, rows in simple_tables(path):
        names = [cell.lower() for cell in header]
        gate_column = next((n for n, name in enumerate(names) if name == "gate" or name.startswith("gate ")), None)
        duty_column = next((n for n, name in enumerate(names) if "duty" in name), None)
        idle_column = next((n for n, name in enumerate(names) if "idle" in name), None)
        if gate_column is not None and (duty_column is not None or idle_column is not None):
            reason_column = next((n for n, name in enumerate(names) if name.startswith("reason")), None)
            mux_column = next((n for n, name in enumerate(names) if "mux" in name), None)
            chosen.append((line, gate_column, duty_column, idle_column, reason_column, mux_column, rows))
    if len(chosen) != 1:
        raise CheckError(f"{path}: {len(chosen)} tables with a Gate column and a Planned duty or idle fraction "
                         f"column, expected one")
    line, gate_column, duty_column, idle_column, reason_column, mux_column, rows = chosen[0]
    plan = []
    for number, cells in rows:
        pattern = cells[gate_column].replace("`", "").strip()
        text = cells[duty_column if duty_column is not None else idle_column]
        value = re.fullmatch(r"(\d+(?:\.\d+)?)\s*%?", text.strip())
        if not pattern or " " in pattern or not value:
            raise CheckError(f"{path}:{number}: unparsed row, gate {pattern!r}, figure {text!r}")
        duty = float(value.group(1))
        if duty_column is None:
            duty = 100.0 - duty
        if not 0.0 <= duty <= 100.0:
            raise CheckError(f"{path}:{number}: planned duty {duty}% is outside 0 to 100%")
        reason = cells[reason_column].strip() if reason_column is not None else ""
        mux = cells[mux_column].strip().lower() if mux_column is not None else ""
        plan.append({"pattern": pattern, "duty": duty, "reason": "" if reason in ("", "--") else reason,
                     "mux": mux, "line": number})
    if not plan:
        raise CheckError(f"{path}:{line}: the gate table has no rows")
    return plan


def pattern_matches(pattern, name):
    """A plan pattern against a gate's cell or wrapper instance. Only * is special."""
    expression = "^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$"
    wrapper = re.sub(r"\.u_cell\w*$", "", name)
    return bool(re.match(expression, name) or re.match(expression, wrapper))


def best_rows(plan, name):
    """The plan rows that match a gate most closely: a row that names more of
    the instance literally wins over one with more left to its wildcards."""
    matched = [row for row in plan if pattern_matches(row["pattern"], name)]
    if not matched:
        return []
    literal = max(len(row["pattern"].replace("*", "")) for row in matched)
    return [row for row in matched if len(row["pattern"].replace("*", "")) == literal]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------
def gate_activity(path, gates):
    """Transition counts and high time of each gate's pins from a SAIF file."""
    found = {}
    current = None
    with open(path) as saif:
        for line in saif:
            instance = SAIF_INSTANCE.match(line)
            if instance:
                current = instance.group(1).replace("\\", "")
                if current in gates:
                    found[current] = {}
                continue
            if current in found:
                net = SAIF_NET.match(line)
                if net:
                    found[current][net.group(1)] = (int(net.group(2)), int(net.group(3)), int(net.group(4)))
    duration = None
    with open(path) as saif:
        for line in saif:
            match = re.match(r"^\(DURATION (\d+)\)", line)
            if match:
                duration = int(match.group(1))
                break
    if not duration:
        raise CheckError(f"{path}: no duration")
    missing = sorted(set(gates) - set(found))
    if missing:
        raise CheckError(f"{path}: {len(missing)} gates have no activity, such as {missing[0]}")
    duties = {}
    for name, pins in found.items():
        if "CLK" not in pins or "GCLK" not in pins:
            raise CheckError(f"{path}: gate {name} has no CLK or GCLK activity")
        clock_edges = pins["CLK"][2]
        if clock_edges < 2:
            raise CheckError(f"{path}: gate {name} has an idle clock in the workload")
        duties[name] = {"duty": 100.0 * pins["GCLK"][2] / clock_edges, "cycles": clock_edges // 2,
                        "pulses": pins["GCLK"][2] // 2}
    return duties, duration


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def compare(gates, duties, plan, tolerance):
    """Rows of the report and the names of the failing gates."""
    failures = {}
    rows = []
    used = set()
    for name in sorted(gates, key=natural):
        matched = best_rows(plan, name)
        measured = duties[name]["duty"]
        if len(matched) != 1:
            where = ", ".join(f"lines {row['line']}" for row in matched) or "no row"
            failures[name] = f"matches {where} of the plan's table alike" if matched else "matches no row of the plan's table"
            rows.append((name, measured, None, None, "FAIL", failures[name]))
            continue
        row = matched[0]
        used.add(row["line"])
        difference = measured - row["duty"]
        reasons = []
        note = ""
        if abs(difference) > tolerance:
            reasons.append(f"{measured:.1f}% against {row['duty']:.1f}% planned")
        if duties[name]["pulses"] == duties[name]["cycles"]:
            note = f"never closes: {row['reason']}" if row["reason"] else "never closes, and the plan gives no reason"
            if not row["reason"]:
                reasons.append("never closes in the workload, and the plan gives no reason")
        if reasons:
            failures[name] = "; ".join(reasons)
        rows.append((name, measured, row["duty"], difference, "FAIL" if reasons else "ok", note))
    unused = [row for row in plan if row["line"] not in used]
    return rows, failures, unused


def report(rows, failures, unused, tolerance, plan_path):
    width = max(len(row[0]) for row in rows)
    print(f"{TOOL}: enable duty per gate, the share of workload clock cycles in which its gated clock pulses")
    print(f"{TOOL}:   {'gate':<{width}}  {'duty %':>7}  {'plan %':>7}  {'diff':>6}  verdict")
    for name, measured, planned, difference, verdict, note in rows:
        planned_text = f"{planned:7.1f}" if planned is not None else "      -"
        difference_text = f"{difference:+6.1f}" if difference is not None else "     -"
        print(f"{TOOL}:   {name:<{width}}  {measured:7.1f}  {planned_text}  {difference_text}  {verdict}"
              f"{'  ' + note if note else ''}")
    for row in unused:
        print(f"{TOOL}:   {plan_path}:{row['line']}: {row['pattern']} matches no gate of the netlist")
    print(f"{TOOL}: {len(rows)} gates, {len(failures)} beyond {tolerance:g} points of the plan or unexplained, "
          f"{len(unused)} plan rows matching no gate")


# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------
def measure(args, netlist, saif, plan):
    text = open(netlist).read()
    gates = netlist_gates(text)
    ir_shift.fresh_activity(saif, netlist)
    duties, duration = gate_activity(saif, gates)
    sim.banner(TOOL, f"netlist {netlist}, {len(gates)} clock gates, activity {saif} "
                     f"({duration / 1e6:.2f} us, {max(d['cycles'] for d in duties.values())} cycles)")
    rows, failures, unused = compare(gates, duties, plan, args.tolerance)
    report(rows, failures, unused, args.tolerance, args.plan)
    return gates, duties, rows, failures, unused


def bad_input(args, netlist, plan, gates):
    """One gate's enable tied on in a copy, simulated again: that gate must fail."""
    # A gate that replaced its bank's hold multiplexer changes the function
    # once tied on, and the workload can stop before its window. The gate is
    # therefore taken from the banks that kept their multiplexer or had none,
    # whose function a gate held open leaves alone.
    candidates = []
    for name in sorted(gates):
        matched = best_rows(plan, name)
        if len(matched) == 1 and matched[0]["duty"] < 100.0 - 2 * args.tolerance \
                and matched[0]["mux"] in ("kept", "none"):
            candidates.append((matched[0]["duty"], name))
    if not candidates:
        raise CheckError(f"no gate planned below {100.0 - 2 * args.tolerance:g}% duty, whose bank kept its "
                         f"hold multiplexer or had none, to tie on")
    planned, chosen = min(candidates)
    sim.banner(TOOL, f"bad input: the enable of {chosen} (planned {planned:.1f}%) tied on in a copy of the netlist")

    flow_dir = os.path.join(args.build, "flow")
    os.makedirs(flow_dir, exist_ok=True)
    stage = os.path.splitext(os.path.basename(netlist))[0]
    with open(os.path.join(flow_dir, f"{stage}.v"), "w") as out:
        out.write(tie_enable_on(open(netlist).read(), chosen))
    saif = os.path.join(args.build, "workload.saif")
    workload = argparse.Namespace(flow_dir=flow_dir, stage=stage, build=os.path.join(args.build, "workload_sim"),
                                  threads=args.threads, seed=args.seed, timeout=args.timeout)
    # A gate that replaced its bank's hold multiplexer loads the bank in every
    # cycle once tied on, which can fail the workload. Its window is traced
    # all the same, as the duty is what is judged here.
    ir_shift.simulate_workload(workload, saif, require_pass=False)
    _, _, _, failures, _ = measure(args, os.path.join(flow_dir, f"{stage}.v"), saif, plan)
    if chosen in failures:
        sim.banner(TOOL, f"PASS: the copy with {chosen} tied on fails ({failures[chosen]})")
        return 0
    sim.banner(TOOL, f"FAIL: the copy with {chosen} tied on was not caught")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow_dir")
    parser.add_argument("--stage", help="netlist stage, such as 5_3_eco (default: the latest)")
    parser.add_argument("--saif", help="workload activity of the netlist (make workload-activity)")
    parser.add_argument("--plan", default=PLAN, help="document with the gate table (default: %(default)s)")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_POINTS,
                        help="allowed difference in points of duty (default: %(default)s)")
    parser.add_argument("--build", default="build/own_scripts/gate_activity")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--bad-input", action="store_true",
                        help="tie one gate's enable on in a copy and simulate it; passes only if the check fails")
    args = parser.parse_args()

    try:
        os.makedirs(args.build, exist_ok=True)
        netlist = sim.latest_stage(args.flow_dir, "v", args.stage)
        plan = read_plan(args.plan)
        if args.bad_input:
            return bad_input(args, netlist, plan, netlist_gates(open(netlist).read()))
        if not args.saif:
            raise CheckError("--saif is needed")
        _, _, _, failures, unused = measure(args, netlist, args.saif, plan)
    except (CheckError, sim.SimulationError, OSError) as error:
        sim.banner(TOOL, f"FAIL: {error}")
        return 1
    passed = not failures and not unused
    sim.banner(TOOL, "PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
