#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# layout_report.py : layout targets that sign-off does not measure
# ------------------------------------------------------------------------------
"""Reports a flow folder's latest layout against the specification's floorplan,
scan, hold-buffer and clock-tree targets.

Exit 0 when every target is met, 1 on any miss or on anything it cannot read.
--bad-input leaves a scan flip-flop out of the chains in memory, and moves a
flip-flop of another group onto one bank gate's clock net, and exits 0 only
if the chain check and the gate check then fail.
"""

import argparse
import copy
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402
import netlist_sim as sim  # noqa: E402

TOOL = "layout_report"

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
UTILIZATION_PCT      = 52.0
UTILIZATION_TOLERANCE = 1.0
ASPECT_TOLERANCE     = 0.02
KEEPOUT_UM           = 300.0
CHAINS               = 8
CHAIN_SPREAD         = 0.05
HOLD_SHARE_PCT       = 8.0
SIGNAL_LAYERS        = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"}

# Buffers and delay cells that hold repair inserts, by its naming
HOLD_NAME    = re.compile(r"^(port_)?hold\d+$")
HOLD_MASTERS = re.compile(r"^sg13g2_(buf|dlygate)")

# Spare cells, by their names. The spare flip-flops are scan flip-flops that
# belong in no chain.
SPARE_NAME = re.compile(r"^spare_")
SPARE_FLOP = re.compile(r"^spare_\d+_dff$")


# ------------------------------------------------------------------------------
# Routed wires
# ------------------------------------------------------------------------------
def signal_wiring(path, box):
    """Layers of signal wiring, and the nets with a wire point inside box."""
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    layers = set()
    inside = set()
    if not section:
        return layers, inside
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for net in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", net)
        for wire in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)((?:\s+(?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)|\w+))*)", net):
            layers.add(wire.group(1))
            for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", wire.group(2)):
                if box[0] < int(x) / scale < box[2] and box[1] < int(y) / scale < box[3]:
                    inside.add(name.group(1) if name else "?")
    return layers, inside


# ------------------------------------------------------------------------------
# Scan flip-flops against the chains
# ------------------------------------------------------------------------------
def scan_flop_misses(chains, components):
    """Every scan flip-flop in a chain but the spare ones, which are in none."""
    misses = []
    notes = []
    flops = {name.replace("\\", "") for c in chains.values() for kind, name in c["members"] if kind == "flop"}
    scan_flops = {name for name, c in components.items() if c[0].startswith("sg13g2_sdf")}
    spares = {name for name in scan_flops if SPARE_FLOP.match(name)}
    if spares:
        notes.append(f"spare flip-flops by name (spare_K_dff): {len(spares)}, {len(spares & flops)} of them in a chain, "
                     f"where none may be")
    for name in sorted(spares & flops):
        misses.append(f"spare flip-flop {name} is in a scan chain")
    outside = sorted(scan_flops - spares - flops)
    missing = sorted(flops - scan_flops)
    if outside or missing:
        examples = ", ".join(f"such as {names[0]}" for names in (outside, missing) if names)
        misses.append(f"{len(outside)} scan flip-flops in no chain, {len(missing)} described ones missing ({examples})")
    return misses, notes


def chain_bad_input(args):
    """One scan flip-flop left out of the chains, and a spare one put into a
    chain where the layout has spares: the chain check must fail on each."""
    def_path = sim.latest_stage(args.flow_dir, "def", args.stage)
    chains_path = args.chains or os.path.join(args.flow_dir, "scan_chains.txt")
    print(f"{TOOL}: bad input: layout {def_path}, chains {chains_path}")
    components = floorplan.read_def(def_path)["components"]
    chains = sim.read_chains(chains_path)
    misses, _ = scan_flop_misses(chains, components)
    if misses:
        raise sim.SimulationError(f"the chain check fails before the change: {misses[0]}")
    cases = []

    # A functional flip-flop left out of chain 0
    left_out = copy.deepcopy(chains)
    members = left_out[0]["members"]
    index = next(k for k, (kind, name) in enumerate(members) if kind == "flop")
    name = members.pop(index)[1].replace("\\", "")
    cases.append((f"{name} left out of chain 0", left_out, "1 scan flip-flops in no chain, 0 described ones missing"))

    # A spare flip-flop put at the end of chain 0
    spares = sorted((n for n, c in components.items() if c[0].startswith("sg13g2_sdf") and SPARE_FLOP.match(n)),
                    key=lambda n: int(n.split("_")[1]))
    if spares:
        added = copy.deepcopy(chains)
        added[0]["members"].append(("flop", spares[0]))
        cases.append((f"{spares[0]} put into chain 0", added, f"spare flip-flop {spares[0]} is in a scan chain"))

    failures = 0
    for description, bad_chains, reason in cases:
        misses, _ = scan_flop_misses(bad_chains, components)
        for miss in misses:
            print(f"{TOOL}: MISS: {miss}")
        caught = any(miss.startswith(reason) for miss in misses)
        print(f"{TOOL}: {'PASS: the chain check fails' if caught else 'FAIL: the chain check passes'} with {description}")
        failures += not caught
    return failures + gate_bad_input(args, components, chains)


# ------------------------------------------------------------------------------
# Bank clock gates against the shift groups
# ------------------------------------------------------------------------------
# A bank gate is clocked from a shift group's root, through the tree's buffers,
# and drives flip-flops of that group alone. The macro clock gate on the core
# clock multiplexer drives the macros and is left out. The ring multiplexer
# takes group 0's root in shift.
GATE_MASTER   = re.compile(r"^sg13g2_s?lgcp_")
BUFFER_MASTER = re.compile(r"^sg13g2_buf_")
GROUP_ROOT    = re.compile(r"^u_core\.u_clock_reset\.g_group\[(\d)\]\.u_mux\.")
RING_MUX      = re.compile(r"^u_core\.u_clock_reset\.u_ring_mux\.")
CORE_MUX      = re.compile(r"^u_core\.u_clock_reset\.u_core_mux\.")


def read_connections(def_path, lefs):
    """Nets of the DEF with their pins, and the signal pins of each master."""
    import spare_check  # noqa: E402, the module imports this one
    _, nets = spare_check.read_nets(def_path)
    return nets, spare_check.read_lef_pins(lefs)


def clock_sinks(net, nets, pin_net, components, lef_pins):
    """Cells clocked from a net, through the buffers of the clock tree."""
    sinks = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in nets.get(net, []):
            if cell not in components or pin in lef_pins.get(components[cell][0], {}).get("OUTPUT", ()):
                continue
            if BUFFER_MASTER.match(components[cell][0]):
                pending += [pin_net[(cell, "X")]] if (cell, "X") in pin_net else []
            else:
                sinks.append((cell, pin))
    return sinks


def gate_check(components, nets, lef_pins, chains):
    """Bank gates by group, and one miss per gate that serves two groups, one
    whose clock is not its group's root, or one with a sink outside the chains."""
    import spare_check  # noqa: E402
    groups = {name.replace("\\", ""): chain["group"] for chain in chains.values()
              for kind, name in chain["members"] if kind == "flop"}
    pin_net = {(cell, pin): net for net, pins in nets.items() for cell, pin in pins}
    per_group = {group: 0 for group in range(4)}
    misses = []
    for gate in sorted(name for name, c in components.items() if GATE_MASTER.match(c[0])):
        clock = pin_net.get((gate, "CLK"))
        path = spare_check.clock_source(clock, nets, pin_net, components, lef_pins) if clock else []
        source = path[-1] if path else "nothing"
        if CORE_MUX.match(source):
            continue
        root = GROUP_ROOT.match(source)
        root_group = int(root.group(1)) if root else 0 if RING_MUX.match(source) else None
        output = pin_net.get((gate, "GCLK"))
        sinks = clock_sinks(output, nets, pin_net, components, lef_pins) if output else []
        outside = sorted(cell for cell, _ in sinks if cell not in groups)
        served = sorted({groups[cell] for cell, _ in sinks if cell in groups})
        if not sinks:
            misses.append(f"bank gate {gate} drives nothing")
        elif outside:
            misses.append(f"bank gate {gate} drives {len(outside)} cells in no chain, such as {outside[0]}")
        elif len(served) > 1:
            misses.append(f"bank gate {gate} drives flip-flops of groups {served}")
        elif root_group != served[0]:
            misses.append(f"bank gate {gate} serves group {served[0]} but is clocked from {source}")
        else:
            per_group[root_group] += 1
    return per_group, misses


def gate_bad_input(args, components, chains):
    """A flip-flop of another group moved onto one bank gate's clock net: the
    gate check must name that gate."""
    def_path = sim.latest_stage(args.flow_dir, "def", args.stage)
    nets, lef_pins = read_connections(def_path, args.lef or floorplan_lefs())
    per_group, misses = gate_check(components, nets, lef_pins, chains)
    if misses:
        raise sim.SimulationError(f"the gate check fails before the change: {misses[0]}")
    if not sum(per_group.values()):
        raise sim.SimulationError("no bank clock gate in the layout")
    pin_net = {(cell, pin): net for net, pins in nets.items() for cell, pin in pins}
    groups = {name.replace("\\", ""): chain["group"] for chain in chains.values()
              for kind, name in chain["members"] if kind == "flop"}

    # The first gate whose clock net reaches a chained flip-flop, and a
    # flip-flop of another group
    gate = group = None
    for name in sorted(components):
        if gate is None and GATE_MASTER.match(components[name][0]) and (name, "GCLK") in pin_net:
            sinks = clock_sinks(pin_net[(name, "GCLK")], nets, pin_net, components, lef_pins)
            if sinks and sinks[0][0] in groups:
                gate, group = name, groups[sinks[0][0]]
    flop = next(name for name in sorted(groups) if groups[name] != group)
    moved = {net: [pin for pin in pins if pin != (flop, "CLK")] for net, pins in nets.items()}
    moved[pin_net[(gate, "GCLK")]].append((flop, "CLK"))
    _, misses = gate_check(components, moved, lef_pins, chains)
    for miss in misses:
        print(f"{TOOL}: MISS: {miss}")
    caught = any(miss.startswith(f"bank gate {gate} drives flip-flops of groups") for miss in misses)
    print(f"{TOOL}: {'PASS: the gate check fails' if caught else 'FAIL: the gate check passes'} "
          f"with {flop} of group {groups[flop]} on the clock net of {gate} (group {group})")
    return 0 if caught else 1


# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
def clock_trees(def_path, routed):
    """Insertion delay range and skew of each tree at slow and fast, from OpenROAD."""
    env = dict(os.environ, LAYOUT_DEF=def_path, LAYOUT_ROUTED="1" if routed else "0")
    start = time.time()
    result = subprocess.run(["openroad", "-no_splash", "-exit", "scripts/layout_report.tcl"],
                            capture_output=True, text=True, env=env, timeout=1800)
    output = result.stdout + result.stderr
    if result.returncode != 0 or "LATENCY" not in output:
        raise sim.SimulationError("clock tree report failed:\n" + output[-2000:])
    trees = []
    for line in output.splitlines():
        if not line.startswith("LATENCY"):
            continue
        words = line.split()
        name, corner = words[1], words[2]
        rise = line.split("rise -> rise", 1)[1].split("rise -> fall")[0].split("fall -> fall")[0]
        latency = re.search(r"\|\s+(-?[\d.]+)\s+(-?[\d.]+) latency", rise)
        skew = re.search(r"(-?[\d.]+) skew", rise)
        if not latency or not skew:
            raise sim.SimulationError(f"no rise latency for {name} at {corner}")
        trees.append((name, corner, float(latency.group(1)), float(latency.group(2)), float(skew.group(1))))
    parasitics = "extracted" if "PARASITICS extracted" in output else "estimated from placement"
    return trees, parasitics, time.time() - start


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def report(args):
    misses = []
    def_path = sim.latest_stage(args.flow_dir, "def", args.stage)
    chains_path = args.chains or os.path.join(args.flow_dir, "scan_chains.txt")
    print(f"{TOOL}: layout {def_path}, chains {chains_path}")
    lefs = args.lef or floorplan_lefs()
    sim.require([def_path, chains_path] + lefs)
    sizes = floorplan.read_lef_sizes(lefs)
    design = floorplan.read_def(def_path)
    components = design["components"]
    if not components or not design["rows"]:
        raise sim.SimulationError(f"no components or rows in {def_path}")

    # Core and keep-out
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    keepout = (core[2] - KEEPOUT_UM, core[3] - KEEPOUT_UM, core[2], core[3])
    print(f"{TOOL}: core {width:.2f} x {height:.2f} um, aspect ratio {aspect:.3f} (target 1 +/- {ASPECT_TOLERANCE})")
    if abs(aspect - 1.0) > ASPECT_TOLERANCE:
        misses.append(f"core aspect ratio {aspect:.3f}")

    # Utilization as the specification defines it
    cell_area = macro_area = hold_area = spare_area = 0.0
    holds = cells = spares = 0
    intruders = []
    unknown = set()
    for name, component in components.items():
        master = component[0]
        if floorplan.NOT_CELLS.match(master) or master.startswith("bondpad"):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("RM_IHPSG13"):
            macro_area += area
        else:
            cell_area += area
            cells += 1
            if SPARE_NAME.match(name):
                spare_area += area
                spares += 1
            if HOLD_NAME.match(name) and HOLD_MASTERS.match(master):
                hold_area += area
                holds += 1
        if component[1] != "UNPLACED" and floorplan.overlaps(floorplan.component_box(component, sizes), keepout):
            intruders.append(name)
    if unknown:
        misses.append(f"no LEF size for {sorted(unknown)}")
    free = width * height - KEEPOUT_UM * KEEPOUT_UM
    utilization = 100.0 * (cell_area + macro_area) / free
    print(f"{TOOL}: standard cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core less keep-out {free:.0f} um2")
    if spares:
        print(f"{TOOL}: of these, the function's {cells - spares} cells (antenna diodes included) "
              f"{cell_area - spare_area:.0f} um2, and {spares} spare cells {spare_area:.0f} um2")
    print(f"{TOOL}: utilization {utilization:.2f}% (target {UTILIZATION_PCT} +/- {UTILIZATION_TOLERANCE})")
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE:
        misses.append(f"utilization {utilization:.2f}%")

    # Keep-out: no cells, no signal wires
    layers, wired = signal_wiring(def_path, keepout)
    print(f"{TOOL}: keep-out {KEEPOUT_UM:.0f} x {KEEPOUT_UM:.0f} um: {len(intruders)} instances, {len(wired)} nets wired inside")
    if intruders:
        misses.append(f"keep-out holds {len(intruders)} instances, such as {intruders[0]}")
    if wired:
        misses.append(f"keep-out holds wires of {len(wired)} nets, such as {sorted(wired)[0]}")

    # Routing layers of signal nets
    routed = bool(layers)
    print(f"{TOOL}: signal wiring on {sorted(layers) if layers else 'no layer: the layout is not routed'}")
    if not routed:
        misses.append("no signal wiring, so routing layers and the routed keep-out are not judged")
    elif layers - SIGNAL_LAYERS:
        misses.append(f"signal wiring on {sorted(layers - SIGNAL_LAYERS)}")

    # Pin sides
    pins = design["pins"]
    die = design["die"]
    sides_ok = 0
    for side, ports in floorplan.PAD_SIDES.items():
        for port in ports:
            if port not in pins:
                misses.append(f"port {port} has no placed pin")
                continue
            x, y = pins[port]
            distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            found = min(distances, key=distances.get)
            if found != side:
                misses.append(f"port {port} on the {found} side, not the {side} side")
            else:
                sides_ok += 1
    print(f"{TOOL}: pins on their sides: {sides_ok} of {sum(len(p) for p in floorplan.PAD_SIDES.values())}")

    # Macro orientation: upper N, lower FS in each facing pair
    macros = {}
    for name, component in components.items():
        if component[0].startswith("RM_IHPSG13"):
            wrapper = name.split(".")[1] if name.startswith("u_core.") else name
            macros[wrapper] = component[4]
    print(f"{TOOL}: macro orientations {dict(sorted(macros.items()))}")
    for upper, lower in floorplan.PAIRS:
        if macros.get(upper) != "N" or macros.get(lower) != "FS":
            misses.append(f"{upper} {macros.get(upper)} and {lower} {macros.get(lower)}, want N above FS")

    # Scan chains, groups and lockup latches
    chains = sim.read_chains(chains_path)
    lengths = [c["length"] for c in chains.values()]
    spread = (max(lengths) - min(lengths)) / max(lengths)
    print(f"{TOOL}: {len(chains)} scan chains, lengths {min(lengths)} to {max(lengths)} ({100 * spread:.2f}% apart)")
    if len(chains) != CHAINS:
        misses.append(f"{len(chains)} scan chains")
    if spread > CHAIN_SPREAD:
        misses.append(f"chain lengths {100 * spread:.2f}% apart")
    for number, chain in sorted(chains.items()):
        if chain["group"] != number // 2:
            misses.append(f"chain {number} in group {chain['group']}, want {number // 2}")
    described = {name.replace("\\", "") for c in chains.values() for kind, name in c["members"] if kind == "lockup"}
    latches = {name for name, c in components.items() if c[0].startswith("sg13g2_dllrq")}
    print(f"{TOOL}: lockup latches: {len(described)} described, {len(latches)} in the layout")
    if described != latches:
        misses.append(f"lockup latches differ: described only {sorted(described - latches)}, "
                      f"in the layout only {sorted(latches - described)}")
    flop_misses, notes = scan_flop_misses(chains, components)
    for note in notes:
        print(f"{TOOL}: {note}")
    misses += flop_misses

    # Bank clock gates, each serving one group from its root
    nets, lef_pins = read_connections(def_path, lefs)
    per_group, gate_misses = gate_check(components, nets, lef_pins, chains)
    print(f"{TOOL}: bank clock gates by group: "
          f"{', '.join(f'group {group} {count}' for group, count in sorted(per_group.items()))}, "
          f"{sum(per_group.values())} serving one group each, {len(gate_misses)} not")
    misses += gate_misses

    # Hold buffers, a share of the function's cells
    function_area = cell_area - spare_area
    share = 100.0 * hold_area / function_area if function_area else 0.0
    base = "the function's cell area" if spares else "cell area"
    print(f"{TOOL}: hold buffers {holds}, {hold_area:.0f} um2, {share:.2f}% of {base} (target under {HOLD_SHARE_PCT})")
    if share >= HOLD_SHARE_PCT:
        misses.append(f"hold buffers {share:.2f}% of {base}")

    # Clock trees
    trees, parasitics, seconds = clock_trees(def_path, routed)
    print(f"{TOOL}: clock trees, insertion from each root (test_clk from its pin, stagger included), "
          f"wires {parasitics}, {seconds:.0f} s")
    print(f"{TOOL}: {'tree':<11} {'corner':<6} {'min ns':>7} {'max ns':>7} {'skew ns':>8}")
    for name, corner, low, high, skew in trees:
        print(f"{TOOL}: {name:<11} {corner:<6} {low:7.3f} {high:7.3f} {skew:8.3f}")
    expected = {(n, c) for n in ("clk_group0", "clk_group1", "clk_group2", "clk_group3", "macro", "ring", "test_clk")
                for c in ("slow", "fast")}
    if {(t[0], t[1]) for t in trees} != expected:
        misses.append("clock trees missing from the report")
    return misses


def floorplan_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    lefs = [os.path.join(platform, name) for name in ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
    sram = os.path.join(sim.KIT, "sg13g2_sram", "lef")
    lefs += [os.path.join(sram, f"{name}.lef") for name in (
        "RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist")]
    return lefs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow_dir")
    parser.add_argument("--stage", help="layout stage, such as 5_route (default: the latest)")
    parser.add_argument("--chains", help="chain description (default: FLOW_DIR/scan_chains.txt)")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--bad-input", action="store_true",
                        help="leave a scan flip-flop out of the chains in memory; passes only if the chain check fails")
    args = parser.parse_args()
    try:
        if args.bad_input:
            return 1 if chain_bad_input(args) else 0
        misses = report(args)
    except (sim.SimulationError, subprocess.TimeoutExpired, OSError) as error:
        print(f"{TOOL}: FAIL: {error}")
        return 1
    for miss in misses:
        print(f"{TOOL}: MISS: {miss}")
    print(f"{TOOL}: {'FAIL' if misses else 'PASS'} ({len(misses)} misses)")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
