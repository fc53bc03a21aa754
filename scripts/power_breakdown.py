#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_breakdown.py : workload power by unit and by class
# ------------------------------------------------------------------------------

import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

TOOL = "power_breakdown"
TABLE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOTAL_TOLERANCE = 1e-3
SUM_TOLERANCE = 1e-9

# ------------------------------------------------------------------------------
# Classes and fixed units
# ------------------------------------------------------------------------------
CLASS_CLOCK_TREE = "clock tree buffers"
CLASS_CLOCK_GATES = "clock gates"
CLASS_CLOCK_PINS = "flip-flop clock pins"
CLASS_FLOP_OTHER = "other flip-flop power"
CLASS_LOGIC = "combinational logic"
CLASS_MACROS = "macros"
CLASS_PADS = "pads"
CLASS_PHYSICAL = "physical-only cells"
CLASSES = [CLASS_CLOCK_TREE, CLASS_CLOCK_GATES, CLASS_CLOCK_PINS, CLASS_FLOP_OTHER, CLASS_LOGIC,
           CLASS_MACROS, CLASS_PADS, CLASS_PHYSICAL]

UNIT_MACROS = "SRAM macros"
UNIT_PADS = "pads"
UNIT_CLOCK_TREE = "clock tree"
UNIT_SPARES = "spare cells"
UNIT_PHYSICAL = "fill, decap, antenna"
UNIT_NONE = "unattributed"

# Clock-path cells: master pattern and the inputs that carry the clock
CLOCK_PATH_CELLS = [
    (re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$"), ["A"]),
    (re.compile(r"^sg13g2_mux2_\d+$"), ["A0", "A1"]),
    (re.compile(r"^sg13g2_s?lgcp_\d+$"), ["CLK"]),
]
GATE_MASTER = re.compile(r"^sg13g2_s?lgcp_\d+$")
# A bank is named by its gate's wrapper: the cell and its clones per shift
# group (u_cell_group1 and so on) count as one
GATE_CELL_SUFFIX = re.compile(r"\.u_cell\w*$")
# Register names from synthesis end in a suffix of the cell kind, which
# changes where a gate takes a register's enable
REGISTER_SUFFIX = re.compile(r"\$_\w+_$")
FLOP_CLOCK_PINS = ["CLK", "GATE_N", "GATE"]
MACRO_CLOCK_PIN = re.compile(r"CLK$")
TIE_OUTPUTS = {"L_HI", "L_LO"}


def fail(message):
    print(f"{TOOL}: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def open_text(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} does not exist")
    return open(path, encoding="utf-8")


# ------------------------------------------------------------------------------
# Power table
# ------------------------------------------------------------------------------
def read_power_table(path):
    rows = {}
    with open_text(path, "power table") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TABLE_COLUMNS:
            fail(f"{path}:1: header {header} is not {TABLE_COLUMNS}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(TABLE_COLUMNS) or not line.endswith("\n"):
                fail(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: unparsed number in {line.rstrip()!r}")
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-12):
                fail(f"{path}:{number}: total_w is not the sum of its parts")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        fail(f"{path}: no instance rows")
    return rows


def read_reported_total(path):
    with open_text(path, "sign-off report") as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            fail(f"{path}: unparsed report ({error})")
    found = []
    for name, check in report.get("checks", {}).items():
        figure = (check.get("figures") or {}).get("power_mw")
        if figure is not None:
            found.append((name, figure.get("value")))
    if len(found) != 1 or not isinstance(found[0][1], (int, float)):
        fail(f"{path}: expected one power_mw figure, found {found}")
    return found[0][0], found[0][1] * 1e-3


# ------------------------------------------------------------------------------
# Switching activity
# ------------------------------------------------------------------------------
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    rates = {}
    with open_text(path, "activity file") as handle:
        for number, line in enumerate(handle, start=1):
            line = line.strip()
            if not line:
                continue
            if line.startswith("foreach ") and rates:
                # The file ends in the loop that applies the values
                break
            match = ACTIVITY_LINE.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed line {line!r}")
            try:
                rate = float(match.group(2))
            except ValueError:
                fail(f"{path}:{number}: unparsed rate {match.group(2)!r}")
            rates[match.group(1).replace("\\", "")] = rate
    if not rates:
        fail(f"{path}: no activity values")
    return rates


# ------------------------------------------------------------------------------
# Cell views (pin directions and classes)
# ------------------------------------------------------------------------------
def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open_text(path, "LEF") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = {"class": "", "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "PIN" and len(words) > 1:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                    master["pins"].setdefault(pin, "INOUT")
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
STATEMENT_INSTANCE = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN_CONNECTION = re.compile(r"\s*\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s*|[^\s(){},]*)\s*\)\s*(?:,|$)")
PORT_DECLARATION = re.compile(r"^(input|output|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+)$", re.S)
CONSTANT = re.compile(r"^\d*'[bhd][0-9a-fA-FxzXZ_]+$")


def net_name(text, where):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    if CONSTANT.match(text):
        return None
    if re.match(r"^[A-Za-z_][\w$]*(\[\d+\])?$", text):
        return text
    fail(f"{where}: unparsed net {text!r}")


class StatementPlace:
    # Line numbers are counted only when a message needs one
    def __init__(self, path, text, offset):
        self.path, self.text, self.offset = path, text, offset

    def __str__(self):
        return f"{self.path}:{self.text.count(chr(10), 0, self.offset) + 1}"


def read_netlist(path):
    with open_text(path, "netlist") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    instances = {}
    ports = {}
    modules = 0
    offset = 0
    for statement in text.split(";"):
        start = offset
        offset += len(statement) + 1
        body = statement.strip()
        if not body:
            continue
        where = StatementPlace(path, text, start + len(statement) - len(statement.lstrip()))
        if body.startswith("endmodule"):
            body = body[len("endmodule"):].strip()
            if not body:
                continue
        keyword = body.split(None, 1)[0]
        if keyword == "module":
            modules += 1
            if modules > 1:
                fail(f"{where}: more than one module, the netlist must be flat")
            continue
        if keyword == "wire":
            continue
        if keyword in ("input", "output", "inout"):
            match = PORT_DECLARATION.match(body)
            if not match:
                fail(f"{where}: unparsed declaration {body[:80]!r}")
            for name in match.group(5).split(","):
                name = name.strip().lstrip("\\").strip()
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for index in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{index}]"] = match.group(1)
                else:
                    ports[name] = match.group(1)
            continue
        match = STATEMENT_INSTANCE.match(body)
        if not match:
            fail(f"{where}: unparsed statement {body[:80]!r}")
        master, name, connections = match.group(1), match.group(2), match.group(3)
        name = name.lstrip("\\")
        pins = []
        position = 0
        connections = connections.strip()
        while position < len(connections):
            pin = PIN_CONNECTION.match(connections, position)
            if not pin or pin.end() == position:
                fail(f"{where}: unparsed connection in {name}: {connections[position:position + 60]!r}")
            position = pin.end()
            expression = pin.group(2).strip()
            if expression.startswith("{"):
                parts = [part for part in expression[1:-1].split(",") if part.strip()]
                nets = [net_name(part, where) for part in parts]
            elif expression:
                nets = [net_name(expression, where)]
            else:
                nets = []
            for net in nets:
                if net is not None:
                    pins.append((pin.group(1), net))
        if name in instances:
            fail(f"{where}: instance {name} declared twice")
        instances[name] = (master, pins)
    if modules != 1:
        fail(f"{path}: no module found")
    return instances, ports


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------
def build_graph(instances, ports, masters):
    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        view = masters.get(master)
        if view is None:
            fail(f"cell {master} of {name} is in no LEF given")
        for pin, net in pins:
            direction = view["pins"].get(pin)
            if direction is None:
                fail(f"pin {pin} of {name} ({master}) is not in the LEF")
            if direction == "OUTPUT":
                if net in drivers:
                    fail(f"net {net} has two drivers: {drivers[net]} and {name}")
                drivers[net] = name
            elif direction == "INPUT":
                loads[net].append((name, pin))
    for port, direction in ports.items():
        if direction == "input" and port not in drivers:
            drivers[port] = None
    return drivers, loads


def input_nets(pins, masters, master):
    view = masters[master]["pins"]
    return [(pin, net) for pin, net in pins if view.get(pin) == "INPUT"]


def output_nets(pins, masters, master):
    view = masters[master]["pins"]
    return [net for pin, net in pins if view.get(pin) == "OUTPUT"]


# ------------------------------------------------------------------------------
# Liberty clock-pin energy (ratio only)
# ------------------------------------------------------------------------------
def clock_pin_energy(path, master, clock_pin):
    with open_text(path, "Liberty") as handle:
        text = handle.read()
    cell = re.search(r"\bcell\s*\(\s*\"?" + re.escape(master) + r"\"?\s*\)\s*\{", text)
    if not cell:
        fail(f"{path}: no cell {master}")
    body = group_body(text, cell.end() - 1)
    pin = re.search(r"\bpin\s*\(\s*\"?" + re.escape(clock_pin) + r"\"?\s*\)\s*\{", body)
    if not pin:
        fail(f"{path}: cell {master} has no pin {clock_pin}")
    pin_body = group_body(body, pin.end() - 1)

    plain = []
    conditional = []
    for power in re.finditer(r"\binternal_power\s*\(\s*\)\s*\{", pin_body):
        group = group_body(pin_body, power.end() - 1)
        values = []
        for table in re.finditer(r"\b(rise_power|fall_power)\s*\([^)]*\)\s*\{", group):
            table_body = group_body(group, table.end() - 1)
            listed = re.search(r"values\s*\((.*?)\)\s*;", table_body, re.S)
            if not listed:
                fail(f"{path}: {master} {clock_pin} power table without values")
            values += [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", listed.group(1))]
        if not values:
            continue
        (conditional if re.search(r"\bwhen\s*:", group) else plain).append(sum(values) / len(values))
    chosen = plain or conditional
    if not chosen:
        fail(f"{path}: {master} pin {clock_pin} has no internal power table")
    return sum(chosen) / len(chosen)


def group_body(text, brace):
    depth = 0
    for position in range(brace, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:position]
    fail("unbalanced braces in Liberty")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    sram_lefs = os.path.join(kit, "sg13g2_sram", "lef")
    default_lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
                    os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef"),
                    os.path.join(platform, "lef", "bondpad_70x70.lef")]
    if os.path.isdir(sram_lefs):
        default_lefs += sorted(os.path.join(sram_lefs, name) for name in os.listdir(sram_lefs)
                               if name.endswith(".lef"))

    parser = argparse.ArgumentParser(prog=TOOL)
    parser.add_argument("table", help="the sign-off's power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="routed flat Verilog netlist")
    parser.add_argument("--report", help="sign-off report.json (default: beside power/)")
    parser.add_argument("--activity", help="activity.tcl (default: beside power/)")
    parser.add_argument("--liberty", default=os.path.join(
        kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"))
    parser.add_argument("--lef", action="append", help="cell LEF (repeat; default: the kit's)")
    parser.add_argument("--csv", metavar="PREFIX",
                        help="write PREFIX_units.csv, PREFIX_classes.csv, PREFIX_banks.csv and PREFIX_flops.csv")
    parser.add_argument("--before", metavar="FLOPS_CSV",
                        help="PREFIX_flops.csv of a run without the gates, for each bank's clock-pin saving")
    arguments = parser.parse_args()
    signoff_dir = os.path.dirname(os.path.dirname(os.path.abspath(arguments.table)))
    report_path = arguments.report or os.path.join(signoff_dir, "report.json")
    activity_path = arguments.activity or os.path.join(signoff_dir, "activity", "activity.tcl")

    # Inputs
    rows = read_power_table(arguments.table)
    table_total = sum(row[4] for row in rows.values())
    check_name, reported_total = read_reported_total(report_path)
    if abs(table_total - reported_total) > TOTAL_TOLERANCE * reported_total:
        fail(f"table sum {table_total * 1e3:.4f} mW does not reproduce the reported "
             f"{reported_total * 1e3:.4f} mW ({check_name} check) within 0.1%")
    masters = read_lefs(arguments.lef or default_lefs)
    instances, ports = read_netlist(arguments.netlist)
    rates = read_activity(activity_path)

    # Table against netlist
    missing = sorted(set(rows) - set(instances))
    extra = sorted(set(instances) - set(rows))
    if missing or extra:
        fail(f"{len(missing)} table instances not in the netlist (first {missing[:3]}), "
             f"{len(extra)} netlist instances not in the table (first {extra[:3]})")
    for name, (master, _) in instances.items():
        if rows[name][0] != master:
            fail(f"{name} is {rows[name][0]} in the table but {master} in the netlist")
    drivers, loads = build_graph(instances, ports, masters)

    # Cell kinds
    kind = {}
    for name, (master, pins) in instances.items():
        view = masters[master]
        pin_names = view["pins"]
        outputs = {pin for pin, direction in pin_names.items() if direction == "OUTPUT"}
        if view["class"].startswith("BLOCK"):
            kind[name] = "macro"
        elif view["class"] in ("PAD INPUT", "PAD OUTPUT", "PAD INOUT", "PAD POWER"):
            kind[name] = "pad"
        elif view["class"].startswith(("PAD", "COVER", "ENDCAP", "CORE SPACER", "CORE ANTENNA")) \
                or (outputs and outputs <= TIE_OUTPUTS) or not pin_names:
            kind[name] = "physical"
        elif "Q" in outputs and any(pin in pin_names for pin in FLOP_CLOCK_PINS):
            kind[name] = "flop"
        else:
            kind[name] = "logic"

    # Clock tree
    clock_tree = set()
    clock_roots = defaultdict(int)
    pending = []
    for name, (master, pins) in instances.items():
        for pin, net in pins:
            if (kind[name] == "flop" and pin in FLOP_CLOCK_PINS) or \
                    (kind[name] == "macro" and MACRO_CLOCK_PIN.search(pin)):
                pending.append(net)
    seen_nets = set()
    while pending:
        net = pending.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        driver = drivers.get(net)
        if driver is None:
            clock_roots[f"port {net}" if net in ports else f"undriven net {net}"] += 1
            continue
        master, pins = instances[driver]
        clock_inputs = next((inputs for pattern, inputs in CLOCK_PATH_CELLS if pattern.match(master)), None)
        if clock_inputs is None or kind[driver] != "logic":
            clock_roots[f"{kind[driver]} {master}"] += 1
            continue
        clock_tree.add(driver)
        pending += [net for pin, net in pins if pin in clock_inputs]

    # Forwarded clock: buffers from the tree that feed only pads
    def drives_clock(cell):
        if cell in clock_tree:
            return True
        if cell is None or kind[cell] != "pad":
            return False
        return any(net in seen_nets for net in output_nets(instances[cell][1], masters, instances[cell][0]))

    buffer_master = CLOCK_PATH_CELLS[0][0]
    forwarded = 0
    growing = True
    while growing:
        growing = False
        for name, (master, pins) in instances.items():
            if name in clock_tree or kind[name] != "logic" or not buffer_master.match(master):
                continue
            if not drives_clock(drivers.get(next((net for pin, net in pins if pin == "A"), None))):
                continue
            sinks = [load for net in output_nets(pins, masters, master) for load, _ in loads.get(net, [])]
            if sinks and all(kind[load] == "pad" or load in clock_tree for load in sinks):
                clock_tree.add(name)
                forwarded += 1
                growing = True

    # Units by name
    wrappers = {name.split(".")[1] for name in instances
                if kind[name] == "macro" and name.startswith("u_core.")}
    unit_share = {}
    how = {}
    for name in instances:
        if name.startswith("spare_"):
            unit_share[name], how[name] = {UNIT_SPARES: 1.0}, "spare cells by name"
        elif name in clock_tree:
            unit_share[name], how[name] = {UNIT_CLOCK_TREE: 1.0}, "clock tree by netlist"
        elif kind[name] == "macro":
            unit_share[name], how[name] = {UNIT_MACROS: 1.0}, "macros and pads by cell"
        elif kind[name] == "pad" or (kind[name] == "physical" and not name.startswith("u_core.")
                                     and masters[instances[name][0]]["class"].startswith(("PAD", "COVER", "ENDCAP"))):
            unit_share[name], how[name] = {UNIT_PADS: 1.0}, "macros and pads by cell"
        elif name.startswith("u_core.") and name.count(".") >= 2:
            child = name.split(".")[1]
            unit = UNIT_MACROS if child in wrappers else child
            unit_share[name], how[name] = {unit: 1.0}, "hierarchical name"
        elif kind[name] == "physical" and not output_nets(instances[name][1], masters, instances[name][0]):
            unit_share[name], how[name] = {UNIT_PHYSICAL: 1.0}, "fill, decap, antenna by cell"

    # Register endpoints
    registers = [name for name in instances if kind[name] == "flop" and name in unit_share]
    register_bit = {name: 1 << index for index, name in enumerate(registers)}
    unit_mask = defaultdict(int)
    for name in registers:
        unit_mask[next(iter(unit_share[name]))] |= register_bit[name]

    def traverse(start, step):
        # Bitset of the registers reached first from each cell, iterative to avoid deep recursion
        reach = {}
        for root in start:
            if root in reach:
                continue
            stack = [(root, False)]
            on_path = set()
            while stack:
                cell, expanded = stack.pop()
                if cell in reach:
                    continue
                neighbours = step(cell)
                if expanded:
                    bits = 0
                    for neighbour in neighbours:
                        if neighbour in register_bit:
                            bits |= register_bit[neighbour]
                        elif neighbour in reach:
                            bits |= reach[neighbour]
                    reach[cell] = bits
                    on_path.discard(cell)
                    continue
                on_path.add(cell)
                stack.append((cell, True))
                for neighbour in neighbours:
                    if neighbour not in register_bit and neighbour not in reach and neighbour not in on_path:
                        stack.append((neighbour, False))
        return reach

    passable = {name for name in instances if kind[name] == "logic" and name not in clock_tree}

    def forward(cell):
        found = []
        for net in output_nets(instances[cell][1], masters, instances[cell][0]):
            for load, pin in loads.get(net, []):
                if load in register_bit and pin not in FLOP_CLOCK_PINS:
                    found.append(load)
                elif load in passable:
                    found.append(load)
        return found

    def backward(cell):
        found = []
        for pin, net in input_nets(instances[cell][1], masters, instances[cell][0]):
            driver = drivers.get(net)
            if driver in register_bit or driver in passable:
                found.append(driver)
        return found

    # Flat cells by their registers
    flat = [name for name in instances if name not in unit_share]
    traced = [name for name in flat if kind[name] in ("logic", "flop", "physical")]
    reach_forward = traverse(traced, forward)
    reach_backward = traverse(traced, backward)

    def share_of(bits):
        counts = {unit: (bits & mask).bit_count() for unit, mask in unit_mask.items()}
        counts = {unit: count for unit, count in counts.items() if count}
        if not counts:
            return None, None
        total = sum(counts.values())
        if len(counts) == 1:
            return {next(iter(counts)): 1.0}, "one unit"
        leader = max(counts, key=counts.get)
        if counts[leader] * 2 > total:
            return {leader: 1.0}, "majority"
        return {unit: 1.0 / len(counts) for unit in counts}, "split evenly"

    for name in flat:
        share, way = share_of(reach_forward.get(name, 0))
        direction = "forward"
        if share is None:
            share, way = share_of(reach_backward.get(name, 0))
            direction = "backward"
        if share is None:
            unit_share[name], how[name] = {UNIT_NONE: 1.0}, "unattributed"
        else:
            unit_share[name], how[name] = share, f"{direction}, {way}"

    # Flip-flop clock-pin power
    flops = [name for name in instances if kind[name] == "flop"]
    clock_pin_of = {}
    for name in flops:
        master, pins = instances[name]
        clock_pin_of[name] = next(pin for pin in FLOP_CLOCK_PINS if pin in masters[master]["pins"])
    spares_by_master = defaultdict(list)
    for name in flops:
        if name.startswith("spare_"):
            spares_by_master[instances[name][0]].append(name)
    if not spares_by_master:
        fail("no spare flip-flop in the table, so clock-pin power cannot be derived")

    def clock_rate(name):
        key = f"{name}.{clock_pin_of[name]}"
        if key not in rates:
            fail(f"no activity for clock pin {key}")
        return rates[key]

    energy = {}
    for master, spares in spares_by_master.items():
        for spare in spares:
            if rows[spare][2] != 0.0:
                fail(f"spare {spare} has switching power, so it is not a clock-pin-only load")
            if clock_rate(spare) <= 0.0:
                fail(f"spare {spare} has no clock activity")
        per_toggle = [rows[spare][1] / clock_rate(spare) for spare in spares]
        energy[master] = (sum(per_toggle) / len(per_toggle), min(per_toggle), max(per_toggle), len(spares))
    reference = max(spares_by_master, key=lambda master: len(spares_by_master[master]))
    reference_pin = clock_pin_of[spares_by_master[reference][0]]
    reference_table = clock_pin_energy(arguments.liberty, reference, reference_pin)
    scaled = {}
    for name in flops:
        master = instances[name][0]
        if master not in energy and master not in scaled:
            ratio = clock_pin_energy(arguments.liberty, master, clock_pin_of[name]) / reference_table
            scaled[master] = ratio
            mean, low, high, _ = energy[reference]
            energy[master] = (mean * ratio, low * ratio, high * ratio, 0)

    # Class shares of each cell
    class_power = {}
    clock_pin_total = {"mean": 0.0, "low": 0.0, "high": 0.0}
    flops_below = 0
    for name in instances:
        total = rows[name][4]
        if name in clock_tree:
            gate = GATE_MASTER.match(instances[name][0])
            class_power[name] = {CLASS_CLOCK_GATES if gate else CLASS_CLOCK_TREE: total}
        elif kind[name] == "flop":
            mean, low, high, _ = energy[instances[name][0]]
            rate = clock_rate(name)
            clock_pin = mean * rate
            clock_pin_total["mean"] += clock_pin
            clock_pin_total["low"] += low * rate
            clock_pin_total["high"] += high * rate
            if clock_pin > rows[name][1]:
                flops_below += 1
            class_power[name] = {CLASS_CLOCK_PINS: clock_pin, CLASS_FLOP_OTHER: total - clock_pin}
        elif kind[name] == "macro":
            class_power[name] = {CLASS_MACROS: total}
        elif kind[name] == "pad":
            class_power[name] = {CLASS_PADS: total}
        elif kind[name] == "physical":
            class_power[name] = {CLASS_PHYSICAL: total}
        else:
            class_power[name] = {CLASS_LOGIC: total}

    # Gated banks: flip-flops whose clock comes from a gate through buffers
    buffer_master = CLOCK_PATH_CELLS[0][0]
    banks = defaultdict(lambda: {"gates": set(), "flops": [], "buffers": set()})
    for name in flops:
        master, pins = instances[name]
        net = next(net for pin, net in pins if pin == clock_pin_of[name])
        passed = []
        driver = drivers.get(net)
        while driver is not None and driver in clock_tree and buffer_master.match(instances[driver][0]):
            passed.append(driver)
            driver = drivers.get(next((net for pin, net in instances[driver][1] if pin == "A"), None))
        if driver is not None and driver in clock_tree and GATE_MASTER.match(instances[driver][0]):
            bank = banks[GATE_CELL_SUFFIX.sub("", driver)]
            bank["gates"].add(driver)
            bank["flops"].append(name)
            bank["buffers"].update(passed)
    gate_cells = {name for name in clock_tree if GATE_MASTER.match(instances[name][0])}
    gates_without_flops = sorted(gate_cells - {gate for bank in banks.values() for gate in bank["gates"]})

    def pin_rate(name, pin):
        key = f"{name}.{pin}"
        if key not in rates:
            fail(f"no activity for clock gate pin {key}")
        return rates[key]

    before = read_before(arguments.before) if arguments.before else None
    bank_rows = []
    bank_sums = defaultdict(float)
    found_before = 0
    for bank_name in sorted(banks):
        bank = banks[bank_name]
        input_rate = sum(pin_rate(gate, "CLK") for gate in bank["gates"])
        if input_rate <= 0.0:
            fail(f"clock gate bank {bank_name} has an idle clock")
        duty = sum(pin_rate(gate, "GCLK") for gate in bank["gates"]) / input_rate
        after = sum(class_power[flop][CLASS_CLOCK_PINS] for flop in bank["flops"])
        gate_power = sum(rows[gate][4] for gate in bank["gates"])
        tree_power = sum(rows[cell][4] for cell in bank["buffers"])
        row = [bank_name, str(len(bank["gates"])), str(len(bank["flops"])), f"{100 * duty:.1f}",
               f"{100 * (1 - duty):.1f}"]
        bank_sums["after"] += after
        bank_sums["gates"] += gate_power
        bank_sums["tree"] += tree_power
        if before is not None:
            keys = [REGISTER_SUFFIX.sub("", flop) for flop in bank["flops"]]
            matched = [before[key] for key in keys if key in before]
            found_before += len(matched)
            flops_after = sum(rows[flop][4] for flop in bank["flops"])
            bank_sums["flops_after"] += flops_after
            if len(matched) == len(keys):
                earlier = sum(clock for clock, _ in matched)
                flops_before = sum(total for _, total in matched)
                bank_sums["before"] += earlier
                bank_sums["saving"] += earlier - after
                bank_sums["flops_before"] += flops_before
                row += [f"{earlier * 1e3:.4f}", f"{after * 1e3:.4f}", f"{(earlier - after) * 1e3:.4f}",
                        f"{100 * (earlier - after) / earlier:.1f}" if earlier > 0 else "--",
                        f"{flops_before * 1e3:.4f}", f"{flops_after * 1e3:.4f}"]
            else:
                row += [f"{len(keys) - len(matched)} missing", f"{after * 1e3:.4f}", "--", "--", "--",
                        f"{flops_after * 1e3:.4f}"]
        else:
            row += [f"{after * 1e3:.4f}"]
        row += [f"{gate_power * 1e3:.4f}", f"{tree_power * 1e3:.4f}"]
        bank_rows.append(row)

    # Sums
    unit_class = defaultdict(lambda: defaultdict(float))
    unit_cells = defaultdict(float)
    class_parts = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    way_cells = defaultdict(lambda: [0, 0.0])
    for name in instances:
        total = rows[name][4]
        for unit, fraction in unit_share[name].items():
            unit_cells[unit] += fraction
            for power_class, power in class_power[name].items():
                unit_class[unit][power_class] += power * fraction
        for power_class in class_power[name]:
            class_parts[power_class][0] += 1
        way_cells[how[name]][0] += 1
        way_cells[how[name]][1] += total
    for name in instances:
        _, internal, switching, leakage, total = rows[name]
        if kind[name] == "flop" and name not in clock_tree:
            # The clock-pin part is internal power, the rest keeps switching and leakage
            clock_pin = class_power[name][CLASS_CLOCK_PINS]
            class_parts[CLASS_CLOCK_PINS][1] += clock_pin
            class_parts[CLASS_FLOP_OTHER][1] += internal - clock_pin
            class_parts[CLASS_FLOP_OTHER][2] += switching
            class_parts[CLASS_FLOP_OTHER][3] += leakage
            continue
        power_class = next(iter(class_power[name]))
        class_parts[power_class][1] += internal
        class_parts[power_class][2] += switching
        class_parts[power_class][3] += leakage

    unit_totals = {unit: sum(parts.values()) for unit, parts in unit_class.items()}
    class_totals = {power_class: sum(unit_class[unit][power_class] for unit in unit_class)
                    for power_class in CLASSES}
    for label, value in (("units", sum(unit_totals.values())), ("classes", sum(class_totals.values()))):
        if abs(value - table_total) > SUM_TOLERANCE * table_total + 1e-15:
            fail(f"{label} add up to {value * 1e3:.6f} mW, not the table's {table_total * 1e3:.6f} mW")

    # Units table
    fixed_last = [UNIT_MACROS, UNIT_PADS, UNIT_CLOCK_TREE, UNIT_SPARES, UNIT_PHYSICAL, UNIT_NONE]
    core_units = sorted((unit for unit in unit_totals if unit not in fixed_last),
                        key=lambda unit: -unit_totals[unit])
    unit_order = core_units + [unit for unit in fixed_last if unit in unit_totals]
    short = {CLASS_CLOCK_TREE: "clk_tree", CLASS_CLOCK_GATES: "gates", CLASS_CLOCK_PINS: "ff_clk", CLASS_FLOP_OTHER: "ff_other",
             CLASS_LOGIC: "logic", CLASS_MACROS: "macros", CLASS_PADS: "pads", CLASS_PHYSICAL: "physical"}
    unit_header = ["unit", "cells"] + [short[power_class] for power_class in CLASSES] + ["total", "share"]
    unit_rows = []
    for unit in unit_order:
        unit_rows.append([unit, f"{unit_cells[unit]:.1f}"]
                         + [f"{unit_class[unit][power_class] * 1e3:.4f}" for power_class in CLASSES]
                         + [f"{unit_totals[unit] * 1e3:.4f}", f"{100 * unit_totals[unit] / table_total:.2f}"])
    unit_rows.append(["total", f"{sum(unit_cells.values()):.1f}"]
                     + [f"{class_totals[power_class] * 1e3:.4f}" for power_class in CLASSES]
                     + [f"{table_total * 1e3:.4f}", "100.00"])

    # Classes table
    class_header = ["class", "cells", "internal", "switching", "leakage", "total", "share"]
    class_rows = []
    for power_class in CLASSES:
        count, internal, switching, leakage = class_parts[power_class]
        class_rows.append([power_class, str(count), f"{internal * 1e3:.4f}", f"{switching * 1e3:.4f}",
                           f"{leakage * 1e3:.4f}", f"{class_totals[power_class] * 1e3:.4f}",
                           f"{100 * class_totals[power_class] / table_total:.2f}"])
    class_rows.append(["total", str(len(instances)),
                       f"{sum(row[1] for row in rows.values()) * 1e3:.4f}",
                       f"{sum(row[2] for row in rows.values()) * 1e3:.4f}",
                       f"{sum(row[3] for row in rows.values()) * 1e3:.4f}",
                       f"{table_total * 1e3:.4f}", "100.00"])

    # Report
    print(f"Workload power from {arguments.table}")
    print(f"Table sum {table_total * 1e3:.4f} mW, reported {reported_total * 1e3:.4f} mW "
          f"({check_name} check); netlist {arguments.netlist}, {len(instances)} instances")
    print()
    print("Power by unit (mW; cells split between units count in fractions)")
    print_table(unit_header, unit_rows)
    print()
    print("Power by class (mW; flip-flops count in both flip-flop rows)")
    print_table(class_header, class_rows)
    print()
    print("Unit attribution")
    way_order = ["hierarchical name", "macros and pads by cell", "clock tree by netlist", "spare cells by name",
                 "fill, decap, antenna by cell",
                 "forward, one unit", "forward, majority", "forward, split evenly",
                 "backward, one unit", "backward, majority", "backward, split evenly", "unattributed"]
    print_table(["way", "cells", "mW"],
                [[way, str(way_cells[way][0]), f"{way_cells[way][1] * 1e3:.4f}"] for way in way_order])
    print("  Flat cells go to the unit of the registers their outputs reach first through")
    print("  combinational logic (one unit, or a strict majority of those registers, else split")
    print("  evenly between the units reached); with no register ahead, to the units of the")
    print("  registers feeding them. Unattributed cells reach and are fed by no register.")
    print()
    print("Clock tree")
    print(f"  {len(clock_tree)} cells, traced back from every flip-flop, latch and macro clock pin")
    print("  through buffers, inverters, delay cells, clock multiplexers and the clock gates,")
    print(f"  with {forwarded} buffer{'' if forwarded == 1 else 's'} from the tree feeding only pads "
          "(forwarded clock). Traces stop at:")
    for root, count in sorted(clock_roots.items(), key=lambda item: -item[1]):
        print(f"    {root} ({count} nets)")
    print()
    print("Flip-flop clock pins")
    spare_rate = sum(clock_rate(spare) for spare in spares_by_master[reference]) / len(spares_by_master[reference])
    for master in sorted(energy):
        mean, low, high, count = energy[master]
        source = f"mean of {count} spares" if count else \
            f"{reference} spares times the Liberty clock-pin power ratio {scaled[master]:.3f}"
        print(f"  {master:18s} {mean * spare_rate * 1e6:.3f} uW per flip-flop at {spare_rate:.4g} "
              f"clock transitions/s ({source})")
    rate_counts = defaultdict(int)
    for name in flops:
        rate_counts[clock_rate(name)] += 1
    print("  Clock pin transition rates: " + ", ".join(
        f"{count} at {rate:.4g}/s" for rate, count in sorted(rate_counts.items(), key=lambda item: -item[1])))
    print("  The spare flip-flops have tied inputs and open outputs, so their internal power is")
    print("  clock-pin power. Each flip-flop gets its master's spare mean per clock transition times")
    print("  its own clock pin's transition rate from the sign-off's activity. Its leakage, switching")
    print("  and the rest of its internal power are other flip-flop power.")
    print(f"  All flip-flop clock pins: {clock_pin_total['mean'] * 1e3:.4f} mW at the spares' mean, "
          f"{clock_pin_total['low'] * 1e3:.4f} to {clock_pin_total['high'] * 1e3:.4f} mW")
    print("  with the lowest and the highest spare instead.")
    print(f"  {flops_below} of {len(flops)} flip-flops draw less internal power than their derived clock-pin power.")
    print()
    print("Clock gates and their banks (mW; duty and idle fraction in percent of the gate's clock cycles)")
    if before is not None:
        bank_header = ["bank", "gates", "flops", "duty", "idle", "ff_clk_before", "ff_clk_after", "saving",
                       "saving_pct", "ff_all_before", "ff_all_after", "gate", "gated_tree"]
    else:
        bank_header = ["bank", "gates", "flops", "duty", "idle", "ff_clk", "gate", "gated_tree"]
    if bank_rows:
        bank_flops = sum(int(row[2]) for row in bank_rows)
        total_row = ["total", str(sum(int(row[1]) for row in bank_rows)), str(bank_flops), "", ""]
        if before is not None:
            complete = bank_sums["before"] > 0 and found_before == bank_flops
            total_row += [f"{bank_sums['before'] * 1e3:.4f}" if complete else "--", f"{bank_sums['after'] * 1e3:.4f}",
                          f"{bank_sums['saving'] * 1e3:.4f}" if complete else "--",
                          f"{100 * bank_sums['saving'] / bank_sums['before']:.1f}" if complete else "--",
                          f"{bank_sums['flops_before'] * 1e3:.4f}" if complete else "--",
                          f"{bank_sums['flops_after'] * 1e3:.4f}"]
        else:
            total_row += [f"{bank_sums['after'] * 1e3:.4f}"]
        total_row += [f"{bank_sums['gates'] * 1e3:.4f}", f"{bank_sums['tree'] * 1e3:.4f}"]
        print_table(bank_header, bank_rows + [total_row])
    print(f"  {len(gate_cells)} gate cells in the clock tree, {sum(len(b['gates']) for b in banks.values())} of them "
          f"ahead of {len(banks)} flip-flop banks; gates without flip-flops: {', '.join(gates_without_flops) or 'none'}.")
    print("  A bank is every flip-flop clocked through buffers from a gate and its clones. Its duty is the")
    print("  gates' gated clock rate over their clock rate in the sign-off's activity, the idle fraction the")
    print("  rest. Gate and gated tree are the gate cells' and the buffers' power between gate and bank.")
    if before is not None:
        print(f"  Clock pins before are each register's clock-pin power in {arguments.before}, by its name")
        print(f"  without the cell kind's suffix ({found_before} of {sum(len(b['flops']) for b in banks.values())} "
              "flip-flops of the banks found there).")
        print("  Clock-pin power is derived from each pin's clock rate, so its saving follows the idle")
        print("  fraction by construction. ff_all is the banks' flip-flops' whole power from the two")
        print("  sign-off tables, which also holds what the gates change at the data pins.")
    else:
        print("  No --before run given, so no saving is computed.")

    # CSV
    if arguments.csv:
        flop_rows = [[name, instances[name][0], f"{class_power[name][CLASS_CLOCK_PINS]:.6e}", f"{rows[name][4]:.6e}"]
                     for name in sorted(flops)]
        for suffix, header, table in (("units", unit_header, unit_rows), ("classes", class_header, class_rows),
                                      ("banks", bank_header, bank_rows),
                                      ("flops", ["instance", "cell", "clock_pin_w", "total_w"], flop_rows)):
            with open(f"{arguments.csv}_{suffix}.csv", "w", newline="", encoding="utf-8") as handle:
                writer = csv.writer(handle)
                writer.writerow(header)
                writer.writerows(table)
        print()
        print(f"Wrote {arguments.csv}_units.csv, _classes.csv, _banks.csv and _flops.csv")
    return 0


def read_before(path):
    """Clock-pin power per register of an earlier run's PREFIX_flops.csv."""
    before = {}
    with open_text(path, "earlier run's flip-flop table") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["instance", "cell", "clock_pin_w", "total_w"]:
            fail(f"{path}:1: header {header} is not instance, cell, clock_pin_w, total_w")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != 4:
                fail(f"{path}:{number}: unparsed line {fields}")
            try:
                power = (float(fields[2]), float(fields[3]))
            except ValueError:
                fail(f"{path}:{number}: unparsed number in {fields[2:]!r}")
            key = REGISTER_SUFFIX.sub("", fields[0])
            if key in before:
                fail(f"{path}:{number}: register {key} listed twice")
            before[key] = power
    if not before:
        fail(f"{path}: no flip-flop rows")
    return before


def print_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width)
                                                 for value, width in zip(row[1:], widths[1:])]
        print("  " + "  ".join(cells))


if __name__ == "__main__":
    sys.exit(main())
