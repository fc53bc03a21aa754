#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_maps_check.py : read-back of the spare-cell map and the tie list
# ------------------------------------------------------------------------------
"""Reads back the two tables that go with the hand-off views, which the
flow's 5_3_eco stage writes: spare_map.csv (every spare cell: island, type,
master, centre in um) and chip_id_ties.csv (the identification register's
tie cells: master, centre and the register bit's net, empty for the idle
cell of a metal-revision pair).

Each row is held to the routed DEF (master, and the centre from its origin
and the LEF size) and to the hand-off netlist (master, and for a tie cell
the net on its output). Every spare_* cell and every tie cell of the
register in the netlist must be listed once, every island must hold its
nine cells, each metal-revision bit must have its tie-high and tie-low cell
abutted in one row with exactly one of them on the bit's net, and the ties
must spell the specification's CHIP_ID value.

Exit 0 when every rule is met, 1 with one line per miss, or on anything it
cannot read. --bad-input moves one spare cell of the map by 5 um, drops one
tie row, and parts the tie cells of metal-revision bit 0 by one site in both
the layout and the list, and exits 0 only if the check then fails on each.
"""

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402
import layout_report  # noqa: E402

TOOL = "handoff_maps_check"

# Specification, section 6.1: part number 0x4A46, base-layer revision 0x05,
# metal revision 0x00
CHIP_ID = 0x4A46_0500
METAL_BITS = 8
ISLAND_TYPES = {"nand2", "nor2", "inv", "a22oi", "buf", "dff", "tielo_a", "tielo_b", "tiehi"}
SPARE_HEADER = ["island", "cell", "type", "master", "x", "y"]
TIE_HEADER = ["cell", "master", "x", "y", "net"]
TIE_OUTPUT = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
TOLERANCE_UM = 0.0015
SITE_UM = 0.48
BIT_NET = re.compile(r"^u_core\.u_memory_stage\.chip_id\[(\d+)\]$")


class ReadError(Exception):
    pass


def read_table(path, header):
    if not os.path.isfile(path):
        raise ReadError(f"missing {path}")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != header:
        raise ReadError(f"{path}: header {rows[0] if rows else 'none'}, expected {header}")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(header):
            raise ReadError(f"{path} line {number}: {len(row)} fields, expected {len(header)}")
    return [dict(zip(header, row)) for row in rows[1:]]


def read_netlist(path):
    """Instance name to (master, {pin: net}) for the spare and tie cells."""
    if not os.path.isfile(path):
        raise ReadError(f"missing {path}")
    cells = {}
    for statement in open(path).read().split(";"):
        if "spare_" not in statement and "u_chip_id" not in statement:
            continue
        match = re.match(r"\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        master, name, body = match.groups()
        pins = {pin: net.strip().replace("\\", "") for pin, net in
                re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", body)}
        cells[name.replace("\\", "")] = (master, pins)
    if not cells:
        raise ReadError(f"{path}: no spare or tie cell of the register found")
    return cells


def centre(component, sizes):
    box = floorplan.component_box(component, sizes)
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def check_spares(rows, components, sizes, netlist):
    misses = []
    seen = {}
    islands = {}
    for row in rows:
        name = row["cell"]
        if name in seen:
            misses.append(f"spare map: {name} listed twice")
            continue
        seen[name] = row
        if name != f"spare_{row['island']}_{row['type']}" or row["type"] not in ISLAND_TYPES:
            misses.append(f"spare map: {name} does not match island {row['island']} and type {row['type']}")
        islands.setdefault(row["island"], set()).add(row["type"])
        component = components.get(name)
        if component is None:
            misses.append(f"spare map: {name} is not in the routed DEF")
            continue
        if component[0] != row["master"]:
            misses.append(f"spare map: {name} is {row['master']} in the map, {component[0]} in the DEF")
        x, y = centre(component, sizes)
        if abs(x - float(row["x"])) > TOLERANCE_UM or abs(y - float(row["y"])) > TOLERANCE_UM:
            misses.append(f"spare map: {name} at ({row['x']}, {row['y']}) um in the map, "
                          f"({x:.3f}, {y:.3f}) um in the DEF")
        if netlist.get(name, (None,))[0] != row["master"]:
            misses.append(f"spare map: {name} is not a {row['master']} of the hand-off netlist")
    for island, types in sorted(islands.items(), key=lambda item: int(item[0])):
        if types != ISLAND_TYPES:
            misses.append(f"spare map: island {island} lists {sorted(types)}")
    in_layout = {n for n in components if n.startswith("spare_")} | {n for n in netlist if n.startswith("spare_")}
    for name in sorted(in_layout - set(seen))[:10]:
        misses.append(f"spare map: {name} of the layout is not listed")
    return misses, len(islands)


def check_ties(rows, components, sizes, netlist):
    misses = []
    seen = {}
    value = {}
    for row in rows:
        name = row["cell"]
        if name in seen:
            misses.append(f"tie list: {name} listed twice")
            continue
        seen[name] = row
        component = components.get(name)
        if component is None:
            misses.append(f"tie list: {name} is not in the routed DEF")
            continue
        if component[0] != row["master"] or row["master"] not in TIE_OUTPUT:
            misses.append(f"tie list: {name} is {row['master']} in the list, {component[0]} in the DEF")
            continue
        x, y = centre(component, sizes)
        if abs(x - float(row["x"])) > TOLERANCE_UM or abs(y - float(row["y"])) > TOLERANCE_UM:
            misses.append(f"tie list: {name} at ({row['x']}, {row['y']}) um in the list, "
                          f"({x:.3f}, {y:.3f}) um in the DEF")
        master, pins = netlist.get(name, (None, {}))
        if master != row["master"]:
            misses.append(f"tie list: {name} is not a {row['master']} of the hand-off netlist")
            continue
        net = pins.get(TIE_OUTPUT[master], "")
        if net != row["net"]:
            misses.append(f"tie list: {name} drives '{row['net']}' in the list, '{net}' in the netlist")
        if net:
            bit = BIT_NET.match(net)
            if not bit:
                misses.append(f"tie list: {name} drives {net}, no bit of the register")
            elif int(bit.group(1)) in value:
                misses.append(f"tie list: bit {bit.group(1)} has two tie cells on its net")
            else:
                value[int(bit.group(1))] = 1 if master == "sg13g2_tiehi" else 0
    in_layout = {n for n, (m, _) in netlist.items() if "u_chip_id" in n and m in TIE_OUTPUT}
    for name in sorted(in_layout - set(seen))[:10]:
        misses.append(f"tie list: {name} of the netlist is not listed")

    # Metal-revision bits: a tie-high and a tie-low cell abutted, one on the net
    for bit in range(METAL_BITS):
        high = seen.get(f"u_core.u_memory_stage.u_chip_id.g_metal[{bit}].u_tie_high")
        low = seen.get(f"u_core.u_memory_stage.u_chip_id.g_metal[{bit}].u_tie_low")
        if not high or not low:
            misses.append(f"tie list: metal-revision bit {bit} lacks its tie-high or tie-low cell")
            continue
        widths = [sizes[r["master"]][0] for r in (high, low)]
        gap = abs(float(high["x"]) - float(low["x"])) - sum(widths) / 2
        if abs(float(high["y"]) - float(low["y"])) > TOLERANCE_UM or abs(gap) > TOLERANCE_UM:
            misses.append(f"tie list: metal-revision bit {bit}: its two tie cells are not abutted in one row")
        if bool(high["net"]) == bool(low["net"]):
            misses.append(f"tie list: metal-revision bit {bit}: {'both' if high['net'] else 'neither'} "
                          "of its tie cells on the net")
    missing = [bit for bit in range(32) if bit not in value]
    if missing:
        misses.append(f"tie list: bits {missing} of the register have no tie cell on their net")
    else:
        read = sum(bit_value << bit for bit, bit_value in value.items())
        if read != CHIP_ID:
            misses.append(f"tie list: the ties spell 0x{read:08X}, the specification gives 0x{CHIP_ID:08X}")
    return misses, value


def run(spares, ties, components, sizes, netlist):
    spare_misses, islands = check_spares(spares, components, sizes, netlist)
    tie_misses, value = check_ties(ties, components, sizes, netlist)
    return spare_misses + tie_misses, islands, value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the release")
    parser.add_argument("--lef", action="append", help="LEF files (default: the floorplan's)")
    parser.add_argument("--bad-input", action="store_true")
    args = parser.parse_args()
    try:
        lefs = args.lef or layout_report.floorplan_lefs()
        for path in lefs + [args.def_file]:
            if not os.path.isfile(path):
                raise ReadError(f"missing {path}")
        sizes = floorplan.read_lef_sizes(lefs)
        components = floorplan.read_def(args.def_file)["components"]
        if not components:
            raise ReadError(f"no components in {args.def_file}")
        netlist = read_netlist(os.path.join(args.dir, "jfe_chip.v"))
        spares = read_table(os.path.join(args.dir, "spare_map.csv"), SPARE_HEADER)
        ties = read_table(os.path.join(args.dir, "chip_id_ties.csv"), TIE_HEADER)
        for row in spares + ties:
            float(row["x"]), float(row["y"])
            if row["master"] not in sizes:
                raise ReadError(f"no LEF size for {row['master']}")
    except (ReadError, ValueError, OSError) as error:
        print(f"{TOOL}: FAIL: {error}")
        return 1

    if args.bad_input:
        moved = [dict(row) for row in spares]
        moved[0]["x"] = f"{float(moved[0]['x']) + 5.0:.3f}"
        misses_moved, _, _ = run(moved, ties, components, sizes, netlist)
        misses_dropped, _, _ = run(spares, ties[1:], components, sizes, netlist)
        high = "u_core.u_memory_stage.u_chip_id.g_metal[0].u_tie_high"
        parted = [dict(row) for row in ties]
        shifted = dict(components)
        for row in parted:
            if row["cell"] == high and high in shifted:
                row["x"] = f"{float(row['x']) - SITE_UM:.3f}"
                master, status, x, y, orient = shifted[high]
                shifted[high] = (master, status, x - SITE_UM, y, orient)
        misses_parted, _, _ = run(spares, parted, shifted, sizes, netlist)
        misses_parted = [miss for miss in misses_parted if "not abutted" in miss]
        for label, misses in ((f"{spares[0]['cell']} moved by 5 um in the map", misses_moved),
                              (f"the row of {ties[0]['cell']} dropped", misses_dropped),
                              (f"{high} one site away from its pair", misses_parted)):
            for miss in misses[:3]:
                print(f"{TOOL}: MISS: {miss}")
            if not misses:
                print(f"{TOOL}: FAIL: the check passes with {label}")
                return 1
            print(f"{TOOL}: bad input fails as it must: {label}")
        print(f"{TOOL}: PASS: all three bad inputs fail")
        return 0

    misses, islands, value = run(spares, ties, components, sizes, netlist)
    print(f"{TOOL}: spare map {len(spares)} cells in {islands} islands, tie list {len(ties)} cells, "
          f"{len(value)} register bits")
    for miss in misses:
        print(f"{TOOL}: MISS: {miss}")
    if misses:
        print(f"{TOOL}: FAIL ({len(misses)} misses)")
        return 1
    read = sum(bit_value << bit for bit, bit_value in value.items())
    print(f"{TOOL}: ties spell CHIP_ID 0x{read:08X}; every row matches the DEF and the hand-off netlist")
    print(f"{TOOL}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
