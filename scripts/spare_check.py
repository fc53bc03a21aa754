#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_check.py : spare-cell islands of a placed or routed layout
# ------------------------------------------------------------------------------
"""Holds a flow folder's layout to the specification's spare-cell plan: the
cells of each island, their tie-offs and open outputs, each spare flip-flop
clocked from a shift group's root (through the clock tree once it is built),
no spare in a scan chain, and a spare of each type within reach of every
standard cell.

Exit 0 when every rule is met, 1 with one line per miss, or on anything it
cannot read. --bad-input takes one island out of the layout in memory, and
moves one spare flip-flop's clock pin onto the core clock multiplexer's net,
and exits 0 only if the check then fails on each.
"""

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402
import layout_report  # noqa: E402
import netlist_sim as sim  # noqa: E402

TOOL = "spare_check"

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------
REACH_UM = 150.0
SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")

# Spare cells: master, and the island's tie net of each input
SPARES = {
    "nand2": ("sg13g2_nand2_1",   {"A": "low_a", "B": "low_a"}),
    "nor2":  ("sg13g2_nor2_1",    {"A": "low_a", "B": "low_a"}),
    "inv":   ("sg13g2_inv_1",     {"A": "low_a"}),
    "a22oi": ("sg13g2_a22oi_1",   {"A1": "low_b", "A2": "low_b", "B1": "low_b", "B2": "low_b"}),
    "buf":   ("sg13g2_buf_2",     {"A": "low_a"}),
    "dff":   ("sg13g2_sdfrbpq_1", {"D": "low_b", "SCD": "low_b", "SCE": "low_b", "RESET_B": "high"}),
}

# Clock pins, each on a shift group's root, through the tree's buffers once
# the layout has a clock tree, never on the core clock multiplexer or a tie
CLOCKED = {"dff": "CLK"}
TREE_BUFFER = re.compile(r"^clkbuf_")
BUFFER_MASTER = re.compile(r"^sg13g2_buf_")
GROUP_ROOT = re.compile(r"^u_core\.u_clock_reset\.g_group\[(\d)\]\.u_mux\.")
CORE_MUX = "u_core.u_clock_reset.u_core_mux.u_cell"

# Tie cells: master, output pin and the net that it drives
TIES = {
    "tielo_a": ("sg13g2_tielo", "L_LO", "low_a"),
    "tielo_b": ("sg13g2_tielo", "L_LO", "low_b"),
    "tiehi":   ("sg13g2_tiehi", "L_HI", "high"),
}

# Macros and antenna diodes, left out of the reach rule like pads, fill and decap
NOT_FUNCTION = re.compile(r"^(RM_IHPSG13|sg13g2_antennanp)")


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_lef_pins(paths):
    """Signal input and output pins of every master."""
    pins = {}
    macro = pin = direction = None
    for path in paths:
        with open(path, errors="replace") as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro, pin = words[1], None
                    pins.setdefault(macro, {"INPUT": set(), "OUTPUT": set()})
                elif macro in pins and len(words) >= 2 and words[0] == "PIN":
                    pin, direction = words[1], None
                elif pin and len(words) >= 2 and words[0] == "DIRECTION":
                    direction = words[1]
                elif pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    direction = None
                elif pin and len(words) == 2 and words[0] == "END" and words[1] == pin:
                    if direction in ("INPUT", "OUTPUT"):
                        pins[macro][direction].add(pin)
                    pin = None
    return pins


def read_nets(path):
    """Pin connections of the NETS section: net to [(instance, pin)]."""
    text = open(path).read()
    components = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
    if not components or not section:
        raise sim.SimulationError(f"no {'COMPONENTS' if not components else 'NETS'} section in {path}")
    nets = {}
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        head = re.split(r"\s\+\s", entry, maxsplit=1)[0]
        match = re.fullmatch(r"\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)\s*", head)
        if not match:
            raise sim.SimulationError(f"{path}: unparsed net entry '{head.strip()[:120]}'")
        pins = [(instance.replace("\\", ""), pin) for instance, pin in
                re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
        nets[match.group(1).replace("\\", "")] = pins
    if len(nets) != int(section.group(1)):
        raise sim.SimulationError(f"{path}: {len(nets)} nets read, the NETS section holds {section.group(1)}")
    return int(components.group(1)), nets


def clock_source(net, nets, pin_net, components, lef_pins):
    """The cells that drive a clock net, from its driver back through buffers
    to the first other cell: [driver, .., source], or [] for no driver."""
    path = []
    while net is not None and len(path) < 64:
        driver = None
        for cell, pin in nets.get(net, []):
            if cell in components and pin in lef_pins.get(components[cell][0], {}).get("OUTPUT", ()):
                driver = cell
        if driver is None:
            break
        path.append(driver)
        if not BUFFER_MASTER.match(components[driver][0]):
            break
        net = pin_net.get((driver, "A"))
    return path


# ------------------------------------------------------------------------------
# Islands
# ------------------------------------------------------------------------------
def islands_of(components, misses):
    """Island number to {role: instance}, from the spare_* names."""
    islands = {}
    for name in components:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or (match.group(2) not in SPARES and match.group(2) not in TIES):
            misses.append(f"{name} is named as a spare but is no cell of the island plan")
            continue
        islands.setdefault(int(match.group(1)), {})[match.group(2)] = name
    return islands


def island_misses(islands, components, nets, lef_pins, roots=None):
    misses = []
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net
    tree = any(TREE_BUFFER.match(name) for name in components)
    for number, cells in sorted(islands.items()):
        prefix = f"spare_{number}"

        # Masters and placement
        for role, (master, *_) in list(SPARES.items()) + list(TIES.items()):
            name = cells.get(role)
            if name is None:
                misses.append(f"island {number} has no {prefix}_{role}")
                continue
            found = components[name][0]
            if found != master:
                misses.append(f"{name} is a {found}, want {master}")
            if components[name][1] == "UNPLACED":
                misses.append(f"{name} is not placed")

        # Tie nets: the island's own tie cell and the inputs that the plan ties to it
        expected = {kind: set() for _, _, kind in TIES.values()}
        for role, (_, pin, kind) in TIES.items():
            expected[kind].add((f"{prefix}_{role}", pin))
        for role, (_, ties) in SPARES.items():
            for pin, kind in ties.items():
                expected[kind].add((f"{prefix}_{role}", pin))
        for kind, pins in expected.items():
            net = f"{prefix}_{kind}"
            if net not in nets:
                misses.append(f"no tie net {net}")
                continue
            extra = set(nets[net]) - pins
            if extra:
                misses.append(f"tie net {net} also reaches {', '.join(' '.join(p) for p in sorted(extra))}")

        # Tie outputs on their nets
        for role, (_, pin, kind) in TIES.items():
            name = cells.get(role)
            if name is None:
                continue
            net = pin_net.get((name, pin))
            if net != f"{prefix}_{kind}":
                misses.append(f"{name} {pin} drives {net or 'no net'}, want {prefix}_{kind}")

        # Spare inputs tied, outputs open
        for role, (master, ties) in SPARES.items():
            name = cells.get(role)
            if name is None or components[name][0] != master:
                continue
            inputs, outputs = lef_pins[master]["INPUT"], lef_pins[master]["OUTPUT"]
            clock = CLOCKED.get(role)
            if set(ties) | ({clock} if clock else set()) != inputs:
                misses.append(f"{master} has inputs {sorted(inputs)}, the plan ties {sorted(ties)} and clocks {clock}")
            for pin in sorted(inputs):
                net = pin_net.get((name, pin))
                kind = ties.get(pin)
                if pin == clock:
                    path = clock_source(net, nets, pin_net, components, lef_pins) if net else []
                    root = GROUP_ROOT.match(path[-1]) if path else None
                    if not root:
                        misses.append(f"{name} {pin} is on {net or 'no net'}, driven from "
                                      f"{path[-1] if path else 'nothing'}, not from a shift group's root")
                    elif tree and not TREE_BUFFER.match(path[0]):
                        misses.append(f"{name} {pin} is on {net}, driven by {path[0]}, not by a clock-tree buffer")
                    elif roots is not None:
                        roots.setdefault(int(root.group(1)), []).append((name, len(path) - 1))
                    continue
                if net is None:
                    misses.append(f"{name} {pin} is on no net")
                elif kind is None or net != f"{prefix}_{kind}":
                    misses.append(f"{name} {pin} is on {net}, not on a tie net of its island")
            for pin in sorted(outputs):
                net = pin_net.get((name, pin))
                if net is not None:
                    misses.append(f"{name} output {pin} drives {net}")
    return misses


# ------------------------------------------------------------------------------
# Distance from every standard cell to its nearest spare of each type
# ------------------------------------------------------------------------------
def centre(component, sizes):
    box = floorplan.component_box(component, sizes)
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def nearest_spares(cells, spares, reach):
    """Nearest spare of each cell (name, x, y), as (distance, spare), and per
    spare the cells for which it is the only one within reach.

    Spares are binned in squares as wide as the reach, so that every spare
    within reach of a cell lies in the cell's square or one of its eight
    neighbours. A cell with none there is searched square by square outwards:
    a spare in ring r of squares is at least (r - 1) squares away.
    """
    bins = {}
    for name, x, y in spares:
        bins.setdefault((int(x // reach), int(y // reach)), []).append((x, y, name))
    if not bins:
        return {}, {}
    span = max(max(abs(i), abs(j)) for i, j in bins) + 2
    near = {}
    nearest = {}
    sole = {}
    for name, x, y in cells:
        i, j = int(x // reach), int(y // reach)
        candidates = near.get((i, j))
        if candidates is None:
            candidates = [s for di in (-1, 0, 1) for dj in (-1, 0, 1) for s in bins.get((i + di, j + dj), ())]
            near[(i, j)] = candidates
        best, spare, within = float("inf"), None, []
        for sx, sy, sname in candidates:
            distance = abs(sx - x) + abs(sy - y)
            if distance <= reach:
                within.append(sname)
            if distance < best:
                best, spare = distance, sname
        ring = 1
        while best > reach * ring and ring <= span + abs(i) + abs(j):
            ring += 1
            for di in range(-ring, ring + 1):
                for dj in range(-ring, ring + 1):
                    if max(abs(di), abs(dj)) != ring:
                        continue
                    for sx, sy, sname in bins.get((i + di, j + dj), ()):
                        distance = abs(sx - x) + abs(sy - y)
                        if distance < best:
                            best, spare = distance, sname
        nearest[name] = (best, spare)
        if len(within) == 1:
            sole.setdefault(within[0], []).append(name)
    return nearest, sole


def distance_misses(components, sizes, islands, reach, notes):
    """Misses of the reach, the cells that they name, and per island the
    cells for which it holds the only spare of a type within reach."""
    misses = []
    far_cells = set()
    cells = []
    unplaced = []
    for name, component in components.items():
        master = component[0]
        if floorplan.NOT_CELLS.match(master) or NOT_FUNCTION.match(master) or name.startswith("spare_"):
            continue
        if component[1] == "UNPLACED":
            unplaced.append(name)
            continue
        cells.append((name, *centre(component, sizes)))
    if unplaced:
        misses.append(f"{len(unplaced)} standard cells are not placed, such as {unplaced[0]}")
    notes.append(f"{len(cells)} standard cells of the function judged against a reach of {reach:.0f} um")
    sole = {}
    if not cells:
        misses.append("no placed standard cell to judge")
        return misses, far_cells, sole
    for role in SPARES:
        spares = [(name, *centre(components[name], sizes)) for cells_of in islands.values()
                  for r, name in cells_of.items() if r == role and components[name][1] != "UNPLACED"]
        if not spares:
            misses.append(f"no placed spare {role}")
            continue
        nearest, sole_of = nearest_spares(cells, spares, reach)
        for spare, orphans in sole_of.items():
            island = int(SPARE_NAME.match(spare).group(1))
            sole.setdefault(island, set()).update(orphans)
        worst = max(nearest, key=lambda name: nearest[name][0])
        distance, spare = nearest[worst]
        notes.append(f"  {role:<6} {len(spares):4d} spares, worst {distance:6.1f} um from {worst} to {spare}")
        far = sorted((item for item in nearest.items() if item[1][0] > reach), key=lambda item: -item[1][0])
        far_cells.update(name for name, _ in far)
        if far:
            shown = ", ".join(f"{name} {d:.1f} um" for name, (d, _) in far[:5])
            misses.append(f"{len(far)} cells have no spare {role} within {reach:.0f} um: {shown}"
                          f"{' and more' if len(far) > 5 else ''}")
    return misses, far_cells, sole


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------
def remove_island(number, components, nets):
    prefix = f"spare_{number}_"
    for name in [n for n in components if n.startswith(prefix)]:
        del components[name]
    for net in [n for n in nets if n.startswith(prefix)]:
        del nets[net]
    for net, pins in nets.items():
        nets[net] = [pin for pin in pins if not pin[0].startswith(prefix)]


def check(args):
    start = time.time()
    def_path = args.def_file or os.path.join(args.flow_dir, f"{args.stage}.def")
    chains_path = args.chains or os.path.join(args.flow_dir, "scan_chains.txt")
    lefs = args.lef or layout_report.floorplan_lefs()
    print(f"{TOOL}: layout {def_path}, chains {chains_path}")
    sim.require([def_path, chains_path] + lefs)
    sizes = floorplan.read_lef_sizes(lefs)
    masters = {master for master, _ in SPARES.values()} | {master for master, _, _ in TIES.values()}
    lef_pins = read_lef_pins(lefs)
    for master in sorted(masters):
        if master not in sizes or not lef_pins.get(master, {}).get("OUTPUT"):
            raise sim.SimulationError(f"no LEF size or output pin for {master}")
    design = floorplan.read_def(def_path)
    components = design["components"]
    declared, nets = read_nets(def_path)
    if len(components) != declared:
        raise sim.SimulationError(f"{def_path}: {len(components)} components read, the section holds {declared}")
    unknown = sorted({c[0] for c in components.values()} - set(sizes))
    if unknown:
        raise sim.SimulationError(f"no LEF size for {unknown}")
    chains = sim.read_chains(chains_path)
    print(f"{TOOL}: read {len(components)} components and {len(nets)} nets in {time.time() - start:.1f} s")

    misses = []
    islands = islands_of(components, misses)
    if args.bad_input:
        return bad_input(islands, components, nets, sizes, lef_pins)

    # Islands, cells by type and area
    notes = []
    numbers = sorted(islands)
    print(f"{TOOL}: {len(islands)} islands" + (f", numbered {numbers[0]} to {numbers[-1]}" if numbers else ""))
    if not islands:
        misses.append("no spare-cell island in the layout")
    area = 0.0
    for role in list(SPARES) + list(TIES):
        names = [cells[role] for cells in islands.values() if role in cells]
        role_area = sum(sizes[components[n][0]][0] * sizes[components[n][0]][1] for n in names)
        area += role_area
        print(f"{TOOL}:   {role:<8} {len(names):4d} cells, {role_area:8.1f} um2")
    print(f"{TOOL}: spare cells {sum(len(c) for c in islands.values())}, {area:.1f} um2"
          + (f", {area / len(islands):.1f} um2 an island" if islands else ""))
    roots = {}
    misses += island_misses(islands, components, nets, lef_pins, roots)
    for group in sorted(roots):
        levels = [level for _, level in roots[group]]
        print(f"{TOOL}: group root {group}: {len(levels)} spare flip-flops, {min(levels)} to {max(levels)} "
              f"buffers between root and clock pin")

    # Scan chains
    in_chains = [(number, name.replace("\\", "")) for number, chain in chains.items() for _, name in chain["members"]
                 if name.replace("\\", "").startswith("spare_")]
    print(f"{TOOL}: {len(chains)} scan chains, {len(in_chains)} spare cells in them")
    for number, name in in_chains:
        misses.append(f"{name} is in scan chain {number}")

    # Reach
    if islands:
        seconds = time.time()
        reach_misses, _, _ = distance_misses(components, sizes, islands, REACH_UM, notes)
        misses += reach_misses
        for note in notes:
            print(f"{TOOL}: {note}")
        print(f"{TOOL}: distances in {time.time() - seconds:.1f} s")
    print(f"{TOOL}: checked in {time.time() - start:.1f} s")
    return misses


def clock_bad_input(islands, components, nets, lef_pins):
    """Moves the clock pin of one spare flip-flop onto the core clock
    multiplexer's net, ahead of the group roots. The clock rule must name it."""
    flop = next((cells["dff"] for _, cells in sorted(islands.items()) if "dff" in cells), None)
    core_net = next((net for net, pins in nets.items() if (CORE_MUX, "X") in pins), None)
    if flop is None or core_net is None:
        print(f"{TOOL}: FAIL: no spare flip-flop or no net on {CORE_MUX}")
        return False
    moved = {net: [pin for pin in pins if pin != (flop, "CLK")] for net, pins in nets.items()}
    moved[core_net].append((flop, "CLK"))
    misses = [miss for miss in island_misses(islands, components, moved, lef_pins)
              if miss.startswith(f"{flop} CLK ")]
    for miss in misses:
        print(f"{TOOL}: MISS: {miss}")
    print(f"{TOOL}: {'PASS: the clock rule fails' if misses else 'FAIL: the clock rule passes'} "
          f"with {flop} CLK on {core_net}")
    return bool(misses)


def bad_input(islands, components, nets, sizes, lef_pins):
    """Takes out the island that holds the only spare within reach of the
    most cells. Each of those cells must then be named, and no other rule
    may find a miss that it did not find before. A spare flip-flop's clock
    on the core clock multiplexer's net must fail too."""
    if not islands:
        print(f"{TOOL}: FAIL: no island to take out")
        return 1
    misses = island_misses(islands, components, nets, lef_pins)
    if misses:
        print(f"{TOOL}: FAIL: the island rules fail before the change: {misses[0]}")
        return 1
    clock_caught = clock_bad_input(islands, components, nets, lef_pins)
    _, far_before, sole = distance_misses(components, sizes, islands, REACH_UM, [])
    if not sole:
        print(f"{TOOL}: FAIL: every cell has two spares of each type within reach, so no single island can be taken out")
        return 1
    number = max(sorted(sole), key=lambda k: len(sole[k]))
    orphans = sole[number]
    print(f"{TOOL}: bad input: island {number} taken out, the only one within reach of {len(orphans)} cells")
    remove_island(number, components, nets)
    del islands[number]
    misses_after = island_misses(islands, components, nets, lef_pins)
    reach_misses, far_after, _ = distance_misses(components, sizes, islands, REACH_UM, [])
    for miss in misses_after + reach_misses:
        print(f"{TOOL}: MISS: {miss}")
    caught = orphans <= far_after and far_after > far_before and set(misses_after) <= set(misses)
    print(f"{TOOL}: {'PASS: the layout without the island fails' if caught else 'FAIL: the layout without the island was not caught'}")
    return 0 if caught and clock_caught else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow_dir")
    parser.add_argument("--stage", default="5_3_eco", help="layout stage (default: 5_3_eco)")
    parser.add_argument("--def", dest="def_file", help="layout (default: FLOW_DIR/STAGE.def)")
    parser.add_argument("--chains", help="chain description (default: FLOW_DIR/scan_chains.txt)")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--bad-input", action="store_true",
                        help="take one island out in memory; passes only if the check fails")
    args = parser.parse_args()
    try:
        result = check(args)
    except (sim.SimulationError, OSError) as error:
        print(f"{TOOL}: FAIL: {error}")
        return 1
    if args.bad_input:
        return result
    for miss in result:
        print(f"{TOOL}: MISS: {miss}")
    print(f"{TOOL}: {'FAIL' if result else 'PASS'} ({len(result)} misses)")
    return 1 if result else 0


if __name__ == "__main__":
    sys.exit(main())
