#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_check.py : read-back of every hand-off view
# ------------------------------------------------------------------------------
"""Reads each hand-off view back with the tool that integration would use."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
import tomllib

TOP = "jfe_chip"
MODES = ("func", "bist", "shift", "capture", "shift_window", "capture_window")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
MACROS = ("RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist")

# The kit's views of each corner: cells, pads and macros. The macros' fast
# view is characterised at -55 C, the nearest to the cells' -40 C.
KIT_VIEWS = {
    "slow_1p08V_125C": ("slow_1p08V_125C", "slow_1p08V_3p0V_125C", "slow_1p08V_125C"),
    "typ_1p20V_25C":   ("typ_1p20V_25C", "typ_1p2V_3p3V_25C", "typ_1p20V_25C"),
    "fast_1p32V_m40C": ("fast_1p32V_m40C", "fast_1p32V_3p6V_m40C", "fast_1p32V_m55C"),
}

# Timing sessions: every mode at slow and fast, the functional mode at typical
# too, so that each SPEF and each SDC is read at least once
TIMING_RUNS = [(mode, corner) for mode in MODES for corner in (CORNERS[0], CORNERS[2])] + [("func", CORNERS[1])]

# Spare flip-flops of the layout ECO, by name: scan flip-flops in no chain
SPARE_FLOP = re.compile(r"^spare_\d+_dff$")

# Pins that drive a net, by the kit's pin names
OUTPUT_PINS = re.compile(r"^(X|Y|Q|Q_N|GCLK|p2c|L_HI|L_LO|A_DOUT.*|B_DOUT.*)$")
FILL_LAYERS = ("Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")


class ViewError(Exception):
    pass


# ------------------------------------------------------------------------------
# Tool sessions
# ------------------------------------------------------------------------------
def run_tool(command, script_text, work, name, timeout):
    """Runs one tool session on a script and returns its log; fails on an error."""
    script = os.path.join(work, f"{name}.tcl")
    log = os.path.join(work, f"{name}.log")
    with open(script, "w") as handle:
        handle.write(script_text)
    start = time.time()
    try:
        result = subprocess.run(command + [script], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise ViewError(f"{name}: no answer within {timeout} s")
    text = result.stdout + result.stderr
    with open(log, "w") as handle:
        handle.write(text)
    errors = [line for line in text.splitlines() if re.match(r"^(\[)?ERROR|^Error", line)]
    if result.returncode != 0 or errors:
        raise ViewError(f"{name}: exit {result.returncode}, {(errors or text.splitlines()[-1:] or ['no output'])[0]}")
    return text, time.time() - start


def kit_libraries(corner):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    cells, pads, macros = KIT_VIEWS[corner]
    files = [os.path.join(os.environ["STDCELL_LIB_DIR"], f"sg13g2_stdcell_{cells}.lib"), f"{kit}/sg13g2_io/lib/sg13g2_io_{pads}.lib"]
    files += [f"{kit}/sg13g2_sram/lib/{macro}_{macros}.lib" for macro in MACROS]
    for path in files:
        if not os.path.isfile(path):
            raise ViewError(f"kit view missing: {path}")
    return files


def value(pattern, text, name):
    match = re.search(pattern, text, re.M)
    if not match:
        raise ViewError(f"{name}: report has no line matching '{pattern}'")
    return match.group(1)


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ViewError(f"missing or empty: {path}")
    return path


# ------------------------------------------------------------------------------
# GDS, read by KLayout in its own process
# ------------------------------------------------------------------------------
def read_gds(path, layer_properties):
    import klayout.db as db

    names = {}
    with open(layer_properties) as handle:
        text = handle.read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>(.*?)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)

    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    print(f"gds: top {' '.join(cell.name for cell in tops)}")
    if len(tops) != 1:
        return
    top = tops[0]
    box = top.dbbox()
    print(f"gds: bbox {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
    print(f"gds: cells {layout.cells()}")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if top.begin_shapes_rec(index).at_end():
            continue
        print(f"gds: layer {info.layer}/{info.datatype} {names.get((info.layer, info.datatype), 'unnamed')}")


def check_gds(args):
    path = need(os.path.join(args.dir, f"{TOP}.gds"))
    layer_properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    start = time.time()
    result = subprocess.run([args.gds_python, os.path.abspath(__file__), "--read-gds", path, "--layer-properties",
                             layer_properties], capture_output=True, text=True, timeout=args.timeout)
    text = result.stdout + result.stderr
    with open(os.path.join(args.work, "gds.log"), "w") as handle:
        handle.write(text)
    if result.returncode != 0:
        raise ViewError(f"KLayout could not read {path}: {(text.strip().splitlines() or ['no output'])[-1]}")
    tops = value(r"^gds: top (.*)$", text, "gds").split()
    if tops != [TOP]:
        raise ViewError(f"top cells {tops}, expected {TOP} alone")
    box = [float(x) for x in value(r"^gds: bbox (.*)$", text, "gds").split()]
    layers = re.findall(r"^gds: layer (\S+) (\S+)$", text, re.M)
    names = {name for _, name in layers}
    die = read_die(args.def_file)
    if [round(x, 3) for x in box] != [round(x, 3) for x in die]:
        raise ViewError(f"outline {box} differs from the DEF's die {die}")
    missing_fill = [layer for layer in FILL_LAYERS if f"{layer}.filler" not in names]
    if missing_fill:
        raise ViewError(f"no fill on {', '.join(missing_fill)}")
    if "EdgeSeal.drawing" not in names:
        raise ViewError("no seal ring (EdgeSeal.drawing)")
    return [f"reader      KLayout (klayout.db), {time.time() - start:.0f} s",
            f"top cell    {tops[0]}, {value(r'^gds: cells (.*)$', text, 'gds')} cells",
            f"outline     {box[0]:g} {box[1]:g} to {box[2]:g} {box[3]:g} um, equal to the DEF's die",
            f"layers      {len(layers)} with shapes",
            f"fill        datatype 22 on {', '.join(FILL_LAYERS)}",
            "seal ring   EdgeSeal.drawing present",
            "layer list  " + " ".join(f"{number}" for number, _ in layers)]


def read_die(def_file):
    with open(def_file) as handle:
        head = handle.read(20000)
    units = float(value(r"^UNITS DISTANCE MICRONS (\d+)", head, "def"))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head, re.M)
    if not die:
        raise ViewError(f"{def_file}: no DIEAREA")
    return [int(x) / units for x in die.groups()]


# ------------------------------------------------------------------------------
# LEF, read with the routed DEF
# ------------------------------------------------------------------------------
LEF_SCRIPT = """\
read_lef {tech_lef}
foreach lef {{{cell_lefs}}} {{
    read_lef $lef
}}
read_lef {chip_lef}
read_def {def_file}

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster {top}]
if {{$master eq "NULL"}} {{
    error "no macro {top} in the chip LEF"
}}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts [format "lef: class %s size %.3f %.3f die %.3f %.3f" [$master getType] \\
    [expr {{[$master getWidth] / double($dbu)}}] [expr {{[$master getHeight] / double($dbu)}}] \\
    [expr {{[$die dx] / double($dbu)}}] [expr {{[$die dy] / double($dbu)}}]]
puts "lef: pins [llength [$master getMTerms]] ports [llength [$block getBTerms]]"
set obstructions [llength [$master getObstructions]]
puts "lef: obstructions $obstructions"
foreach bterm [$block getBTerms] {{
    set name  [$bterm getName]
    set mterm [$master findMTerm $name]
    if {{$mterm eq "NULL"}} {{
        puts "lef: missing $name"
        continue
    }}
    set port [$bterm getBBox]
    set pin  [$mterm getBBox]
    set layers {{}}
    foreach mpin [$mterm getMPins] {{
        foreach box [$mpin getGeometry] {{
            lappend layers [[$box getTechLayer] getName]
        }}
    }}
    if {{[$port xMin] != [$pin xMin] || [$port yMin] != [$pin yMin] || [$port xMax] != [$pin xMax] || [$port yMax] != [$pin yMax]}} {{
        puts "lef: moved $name"
    }}
    puts "lef: pin $name [lsort -unique $layers]"
}}
"""


def check_lef(args):
    chip_lef = need(os.path.join(args.dir, f"{TOP}.lef"))
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    cell_lefs = [f"{platform}/sg13g2_stdcell.lef", f"{platform}/sg13g2_io.lef", f"{platform}/bondpad_70x70.lef"]
    cell_lefs += [f"{kit}/{macro}.lef" for macro in MACROS]
    script = LEF_SCRIPT.format(tech_lef=f"{platform}/sg13g2_tech.lef", cell_lefs=" ".join(cell_lefs),
                               chip_lef=chip_lef, def_file=os.path.abspath(args.def_file), top=TOP)
    text, seconds = run_tool([args.openroad, "-no_splash", "-exit", "-threads", "1"], script, args.work, "lef",
                             args.timeout)
    kind, width, height, die_x, die_y = re.search(r"^lef: class (\S+) size (\S+) (\S+) die (\S+) (\S+)$", text,
                                                  re.M).groups() if "lef: class" in text else [None] * 5
    if kind is None:
        raise ViewError("LEF session gave no summary")
    pins, ports = value(r"^lef: pins (\d+) ports", text, "lef"), value(r"^lef: pins \d+ ports (\d+)", text, "lef")
    missing = re.findall(r"^lef: missing (\S+)", text, re.M)
    moved = re.findall(r"^lef: moved (\S+)", text, re.M)
    layers = sorted({layer for line in re.findall(r"^lef: pin \S+ (.*)$", text, re.M) for layer in line.split()})
    if (width, height) != (die_x, die_y):
        raise ViewError(f"macro size {width} x {height} against the DEF's die {die_x} x {die_y}")
    if missing or moved or pins != ports:
        raise ViewError(f"{pins} pins for {ports} ports, missing {missing[:3]}, moved {moved[:3]}")
    obstructions = value(r"^lef: obstructions (\d+)", text, "lef")
    return [f"reader      OpenROAD read_lef with the technology LEF and read_def of {os.path.basename(args.def_file)}, "
            f"{seconds:.0f} s",
            f"macro       {TOP}, class {kind}, {float(width):g} x {float(height):g} um, equal to the DEF's die",
            f"pins        {pins}, one for each of the DEF's {ports} ports, each at the DEF's position",
            f"pin layers  {' '.join(layers)}",
            f"obstruction {obstructions} boxes"]


# ------------------------------------------------------------------------------
# Netlist, parasitics and constraints in the timer
# ------------------------------------------------------------------------------
def timing_script(libraries, netlist, spef, sdc):
    lines = [f"read_liberty {path}" for path in libraries]
    lines += [f"read_verilog {netlist}", f"link_design {TOP}", f"read_spef {spef}", f"read_sdc {sdc}",
              'puts "readback: clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]"',
              "report_parasitic_annotation",
              "report_worst_slack -max", "report_worst_slack -min", "report_tns",
              "check_setup -unconstrained_endpoints",
              "report_checks -path_delay min_max -format end -group_path_count 1 -endpoint_path_count 1",
              "report_checks -path_delay max -group_path_count 10 -sort_by_slack -format summary",
              "report_checks -path_delay min -group_path_count 10 -sort_by_slack -format summary"]
    return "\n".join(lines) + "\n"


def check_timing_run(args, mode, corner):
    netlist = need(os.path.join(args.dir, f"{TOP}.v"))
    spef = need(os.path.join(args.dir, f"{TOP}_{corner}.spef"))
    sdc = need(os.path.join(args.dir, f"{TOP}_{mode}.sdc"))
    script = timing_script(kit_libraries(corner), netlist, spef, sdc)
    text, seconds = run_tool([args.sta, "-no_splash", "-exit"], script, args.work, f"timing_{mode}_{corner}",
                             args.timeout)
    name = f"{mode} at {corner}"
    result = {
        "mode": mode, "corner": corner, "seconds": seconds,
        "clocks": value(r"^readback: clocks (.*)$", text, name),
        "setup": float(value(r"^worst slack max (\S+)", text, name)),
        "hold": float(value(r"^worst slack min (\S+)", text, name)),
        "tns": float(value(r"^tns max (\S+)", text, name)),
        "unannotated": int(value(r"^Found (\d+) unannotated drivers", text, name)),
        "unconstrained": int((re.search(r"There (?:is|are) (\d+) unconstrained endpoint", text) or [0, 0])[1]),
    }
    return result


def check_liberty_run(args, corner, board, board_sdc):
    library = need(os.path.join(args.dir, f"{TOP}_{corner}.lib"))
    script = "\n".join([
        f"read_liberty {library}",
        f"read_verilog {board}",
        "link_design board",
        f"read_sdc {board_sdc}",
        f'puts "readback: cell [get_full_name [get_lib_cells */{TOP}]] pins [llength [get_lib_pins */{TOP}/*]]"',
        "report_worst_slack -max", "report_worst_slack -min",
        "report_checks -path_delay max -to [get_ports {sram_addr[0]}] -format full",
        "report_checks -path_delay max -to [get_ports {ring_tx_data}] -format full",
    ]) + "\n"
    text, seconds = run_tool([args.sta, "-no_splash", "-exit"], script, args.work, f"liberty_{corner}", args.timeout)
    arrivals = [float(x) for x in re.findall(r"^\s+(\d+\.\d+)\s+data arrival time", text, re.M)]
    if len(arrivals) != 2:
        raise ViewError(f"{corner}: the view times no path to sram_addr[0] and ring_tx_data")
    return {"corner": corner, "seconds": seconds,
            "cell": value(r"^readback: cell (\S+)", text, corner).split("/")[-1],
            "pins": int(value(r"^readback: cell \S+ pins (\d+)", text, corner)),
            "setup": float(value(r"^worst slack max (\S+)", text, corner)),
            "hold": float(value(r"^worst slack min (\S+)", text, corner)),
            "arrivals": arrivals}


def board_files(args, netlist):
    """A board-level netlist with the chip as one cell, and the port constraints."""
    with open(netlist) as handle:
        head = handle.read(200000)
    module = re.search(rf"module {TOP}\s*\((.*?)\);(.*?)\n\s*\n", head, re.S)
    if not module:
        raise ViewError(f"{netlist}: no module {TOP}")
    ports = [port.strip() for port in module.group(1).split(",")]
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+);", module.group(2), re.M)
    lines = [f"module board ({', '.join(ports)});"]
    lines += [f"  {kind} {width or ''} {name};".replace("  ;", ";") for kind, width, name in declarations]
    lines += [f"  {TOP} chip ({', '.join(f'.{port}({port})' for port in ports)});", "endmodule"]
    board = os.path.join(args.work, "board.v")
    with open(board, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Port constraints of the functional mode: commands that name internal
    # pins, cells or nets have no object on the board, and the driving cells
    # name the slow library, as for the views themselves.
    commands = []
    with open(need(os.path.join(args.dir, f"{TOP}_func.sdc"))) as handle:
        text = handle.read().replace("\\\n", " ")
    for command in text.splitlines():
        if not command.strip() or command.startswith("#") or command.startswith("current_design"):
            continue
        if re.search(r"get_(pins|cells|nets)|set_driving_cell", command):
            continue
        commands.append(command)
    board_sdc = os.path.join(args.work, "board_func.sdc")
    with open(board_sdc, "w") as handle:
        handle.write("\n".join(commands) + "\n")

    # Liberty lists a bus and each of its bits as pins
    pins = 0
    for _, width, _ in declarations:
        bounds = re.findall(r"\d+", width)
        pins += abs(int(bounds[0]) - int(bounds[1])) + 2 if bounds else 1
    return board, board_sdc, pins


# ------------------------------------------------------------------------------
# Netlist contents and the scan description
# ------------------------------------------------------------------------------
def clean(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    cells, pins_of, driver, loads = {}, {}, {}, {}
    for statement in body.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign", "module", "endmodule"):
            continue
        cell, instance = match.group(1), clean(match.group(2))
        pins = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3))}
        cells[instance] = cell
        pins_of[instance] = pins
        for pin, net in pins.items():
            if not net:
                continue
            if OUTPUT_PINS.match(pin):
                driver[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    return cells, pins_of, driver, loads


def trace_chain(chain, cells, pins_of, driver):
    """Walks a chain from its last flip-flop back to its scan-in pad."""
    order, lockups, inversions = [], [], 0
    instance = chain["last"]
    if not cells.get(instance, "").startswith("sg13g2_sdf"):
        raise ViewError(f"chain {chain['chain']}: last flip-flop {instance} is not a scan flip-flop in the netlist")
    order.append(instance)
    net = pins_of[instance].get("SCD")
    for _ in range(100000):
        source = driver.get(net)
        if source is None:
            raise ViewError(f"chain {chain['chain']}: net {net} has no driver")
        instance, pin = source
        cell = cells[instance]
        if cell.startswith("sg13g2_sdf"):
            order.append(instance)
            net = pins_of[instance]["SCD"]
        elif cell.startswith("sg13g2_dllrq"):
            lockups.append((instance, order[-1]))
            net = pins_of[instance]["D"]
        elif re.match(r"sg13g2_(buf|dlygate\w*|inv)_", cell):
            inversions += cell.startswith("sg13g2_inv_")
            net = pins_of[instance]["A"]
        elif cell.startswith("sg13g2_IOPad") and pin == "p2c":
            order.reverse()
            return order, lockups, inversions, pins_of[instance].get("pad")
        else:
            raise ViewError(f"chain {chain['chain']}: scan path passes {cell} {instance}")
    raise ViewError(f"chain {chain['chain']}: no scan-in pad reached")


def reaches_port(start_net, port, cells, pins_of, loads, depth=40):
    """True if a net reaches the output pad of a port through logic alone."""
    frontier, seen = [start_net], {start_net}
    for _ in range(depth):
        following = []
        for net in frontier:
            for instance, pin in loads.get(net, []):
                cell = cells[instance]
                if cell.startswith("sg13g2_IOPad") and pin == "c2p" and pins_of[instance].get("pad") == port:
                    return True
                if cell.startswith(("sg13g2_sdf", "sg13g2_dfr", "sg13g2_dllrq", "sg13g2_IOPad", "RM_")):
                    continue
                for out_pin, out_net in pins_of[instance].items():
                    if OUTPUT_PINS.match(out_pin) and out_net not in seen:
                        seen.add(out_net)
                        following.append(out_net)
        frontier = following
    return False


def read_chain_listing(path):
    chains, current = {}, None
    with open(need(path)) as handle:
        for line in handle:
            header = re.match(r"chain (\d+)$", line.strip())
            if header:
                current = int(header.group(1))
                chains[current] = []
            elif current is not None and line.startswith("  ") and line.strip():
                entry = line.split()
                if entry[0] != "lockup":
                    chains[current].append(entry[0].replace("\\", ""))
    return chains


def check_netlist_and_scan(args, netlist_data):
    cells, pins_of, driver, loads = netlist_data
    census = {}
    for instance, cell in cells.items():
        census[cell] = census.get(cell, 0) + 1
    scan_flops = sum(count for cell, count in census.items() if cell.startswith("sg13g2_sdf"))
    spare_flops = sum(1 for instance, cell in cells.items() if cell.startswith("sg13g2_sdf") and SPARE_FLOP.match(instance))
    lockups = sum(count for cell, count in census.items() if cell.startswith("sg13g2_dllrq"))
    clock_buffers = sum(1 for instance in cells if instance.startswith("clkbuf_"))
    hold_buffers = sum(1 for instance in cells if re.match(r"(port_)?hold\d", instance))
    pads = sum(count for cell, count in census.items() if cell.startswith("sg13g2_IOPad"))
    bond_pads = census.get("bondpad_70x70", 0)
    macros = sum(count for cell, count in census.items() if cell.startswith("RM_IHPSG13"))
    fill = sum(count for cell, count in census.items() if cell.startswith(("sg13g2_fill", "sg13g2_Filler")))
    netlist_lines = ["reader      Python parse of the flat netlist, and OpenSTA's link in every timing session",
                     f"instances   {len(cells)}, {len(census)} cell types, no filler cells",
                     f"scan flops  {scan_flops} (sg13g2_sdf*)"
                     + (f", {spare_flops} of them spares (spare_K_dff) in no chain" if spare_flops else ""),
                     f"lockups     {lockups} (sg13g2_dllrq_1)",
                     f"clock tree  {clock_buffers} buffers (clkbuf_*)",
                     f"hold        {hold_buffers} buffers (hold*, port_hold*)",
                     f"pads        {pads} pad cells, {bond_pads} bond pads, {macros} SRAM macros"]
    if fill:
        raise ViewError(f"netlist holds {fill} filler cells")
    if not (scan_flops and lockups and clock_buffers and hold_buffers):
        raise ViewError("netlist lacks scan flip-flops, lockup latches, clock tree or hold buffers")
    if pads != 72 or bond_pads != 72 or macros != 8:
        raise ViewError(f"netlist has {pads} pads, {bond_pads} bond pads and {macros} macros, expected 72, 72 and 8")

    path = need(os.path.join(args.dir, f"{TOP}_scan.toml"))
    try:
        with open(path, "rb") as handle:
            description = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise ViewError(f"{path} does not parse: {error}")
    try:
        chains = description["chain"]
        groups = description["group"]
        protocol = description["protocol"]
        total = description["design"]["scan_flops"]
    except KeyError as error:
        raise ViewError(f"{path} has no {error}")
    listing = read_chain_listing(os.path.join(args.dir, "scan_chains.txt"))

    if len(chains) != 8 or len(groups) != 4 or sorted(c["chain"] for c in chains) != list(range(8)):
        raise ViewError(f"{len(chains)} chains and {len(groups)} groups, expected 8 and 4")
    chained = scan_flops - spare_flops
    if total != chained or sum(c["length"] for c in chains) != chained:
        raise ViewError(f"description holds {total} flip-flops, chains {sum(c['length'] for c in chains)}, "
                        f"netlist {chained} besides {spare_flops} spares")
    group_of = {number: group["group"] for group in groups for number in group["chains"]}
    for chain in chains:
        for name in [chain["first"], chain["last"]] + [entry[key] for entry in chain["lockup"]
                                                      for key in ("name", "after", "before")]:
            if name not in cells:
                raise ViewError(f"chain {chain['chain']}: {name} is not in the netlist")
        if group_of.get(chain["chain"]) != chain["group"]:
            raise ViewError(f"chain {chain['chain']}: group {chain['group']} against the group table")
        order, found_lockups, inversions, scan_in = trace_chain(chain, cells, pins_of, driver)
        if scan_in != chain["scan_in"]:
            raise ViewError(f"chain {chain['chain']}: traced to scan-in {scan_in}, described {chain['scan_in']}")
        if len(order) != chain["length"] or order[0] != chain["first"]:
            raise ViewError(f"chain {chain['chain']}: netlist gives {len(order)} flip-flops from {order[0]}, "
                            f"description {chain['length']} from {chain['first']}")
        described = sorted((entry["name"], entry["before"]) for entry in chain["lockup"])
        if sorted(found_lockups) != described:
            raise ViewError(f"chain {chain['chain']}: lockup latches {found_lockups} against {described}")
        if inversions % 2:
            raise ViewError(f"chain {chain['chain']}: the scan path inverts ({inversions} inverters)")
        if order != listing.get(chain["chain"]):
            raise ViewError(f"chain {chain['chain']}: order differs from scan_chains.txt")
        if not reaches_port(pins_of[chain["last"]]["Q"], chain["scan_out"], cells, pins_of, loads):
            raise ViewError(f"chain {chain['chain']}: {chain['last']} does not reach {chain['scan_out']}")

    lengths = [chain["length"] for chain in chains]
    spread = (max(lengths) - min(lengths)) / min(lengths) * 100
    scan_lines = [
        "reader      Python tomllib, cross-checked against the netlist and scan_chains.txt",
        f"chains      8 in 4 groups, {chained} flip-flops, lengths {min(lengths)} to {max(lengths)} "
        f"({spread:.2f}% spread)",
        f"traced      every chain from its scan-out flip-flop back to its scan-in pad through SCD, "
        f"in the listed order",
        f"scan-out    every last flip-flop reaches its scan-out pad",
        f"lockups     {sum(len(c['lockup']) for c in chains)} at the described position",
        f"protocol    test_mode 1, held low {', '.join(protocol['held_low'])}, held high "
        f"{', '.join(protocol['held_high'])}, scan_en window {protocol['scan_en_window'][0]:g} to "
        f"{protocol['scan_en_window'][1]:g} ns",
    ]
    for group in groups:
        scan_lines.append(f"group {group['group']}     chains {group['chains']}, stagger slow/typ/fast "
                          f"{group['stagger']['slow']:g}/{group['stagger']['typ']:g}/{group['stagger']['fast']:g} ns, "
                          f"strobe {group['strobe']['slow']:g} ns")
    return netlist_lines, scan_lines


# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", default="build/handoff", help="folder of the views")
    parser.add_argument("--def", dest="def_file", default="build/flow/5_3_eco.def", help="routed DEF")
    parser.add_argument("--summary", help="summary file, default DIR/readback.txt")
    parser.add_argument("--only", default="gds,lef,netlist,spef,sdc,liberty,scan", help="views to read back")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--gds-python", default=sys.executable)
    parser.add_argument("--read-gds", help=argparse.SUPPRESS)
    parser.add_argument("--layer-properties", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.read_gds:
        read_gds(args.read_gds, args.layer_properties)
        return 0

    only = set(args.only.split(","))
    unknown = only - {"gds", "lef", "netlist", "spef", "sdc", "liberty", "scan"}
    if unknown:
        parser.error(f"unknown views {sorted(unknown)}")
    args.work = os.path.join(args.dir, "readback")
    os.makedirs(args.work, exist_ok=True)
    summary_path = args.summary or os.path.join(args.dir, "readback.txt")
    start = time.time()
    blocks, failures = {}, []

    # Independent sessions, at most --jobs at a time
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {}
        if "gds" in only:
            jobs[pool.submit(check_gds, args)] = ("GDS", f"{TOP}.gds")
        if "lef" in only:
            jobs[pool.submit(check_lef, args)] = ("LEF", f"{TOP}.lef")
        timing = {}
        if only & {"netlist", "spef", "sdc"}:
            for mode, corner in TIMING_RUNS:
                timing[pool.submit(check_timing_run, args, mode, corner)] = (mode, corner)
        liberty = {}
        if "liberty" in only:
            try:
                board, board_sdc, pin_count = board_files(args, need(os.path.join(args.dir, f"{TOP}.v")))
                for corner in CORNERS:
                    liberty[pool.submit(check_liberty_run, args, corner, board, board_sdc)] = corner
            except ViewError as error:
                failures.append(("Liberty", str(error)))
        netlist_data = None
        if only & {"netlist", "scan"}:
            try:
                netlist_data = read_netlist(need(os.path.join(args.dir, f"{TOP}.v")))
                netlist_lines, scan_lines = check_netlist_and_scan(args, netlist_data)
                if "netlist" in only:
                    blocks["Netlist"] = (f"{TOP}.v", netlist_lines)
                if "scan" in only:
                    blocks["Scan description"] = (f"{TOP}_scan.toml, scan_chains.txt", scan_lines)
            except (ViewError, OSError, KeyError, ValueError) as error:
                failures.append(("Scan description" if "scan" in only else "Netlist", str(error)))

        for future, (title, files) in jobs.items():
            try:
                blocks[title] = (files, future.result())
            except (ViewError, OSError) as error:
                failures.append((title, str(error)))
        timing_results = []
        for future, (mode, corner) in timing.items():
            try:
                timing_results.append(future.result())
            except (ViewError, OSError) as error:
                failures.append((f"Timing {mode} {corner}", str(error)))
        liberty_results = []
        for future, corner in liberty.items():
            try:
                liberty_results.append(future.result())
            except (ViewError, OSError) as error:
                failures.append((f"Liberty {corner}", str(error)))

    # Timing blocks: one for the SPEF files, one for the SDC files
    if timing_results and len(timing_results) == len(TIMING_RUNS):
        by_corner = {}
        for result in timing_results:
            by_corner.setdefault(result["corner"], []).append(result)
        if "spef" in only:
            blocks["SPEF"] = (", ".join(f"{TOP}_{corner}.spef" for corner in CORNERS),
                              ["reader      OpenSTA read_spef with the netlist and the kit's views of the corner"] +
                              [f"{corner:<16}read in {len(by_corner[corner])} sessions, "
                               f"{max(r['unannotated'] for r in by_corner[corner])} drivers without parasitics"
                               for corner in CORNERS])
        if "sdc" in only:
            lines = ["reader      OpenSTA read_sdc, then report_worst_slack and report_checks",
                     f"{'mode':<15}{'corner':<17}{'setup':>8}{'hold':>8}{'TNS':>9}{'unconstr.':>11}  clocks"]
            for result in sorted(timing_results, key=lambda r: (MODES.index(r["mode"]), CORNERS.index(r["corner"]))):
                lines.append(f"{result['mode']:<15}{result['corner']:<17}{result['setup']:>8.3f}{result['hold']:>8.3f}"
                             f"{result['tns']:>9.3f}{result['unconstrained']:>11}  {result['clocks']}")
            lines.append("slacks in ns, for information: sign-off judges timing, not this read-back")
            blocks["SDC"] = (", ".join(f"{TOP}_{mode}.sdc" for mode in MODES), lines)
    elif only & {"spef", "sdc"} and not failures:
        failures.append(("Timing", "not every timing session ran"))

    if liberty_results and len(liberty_results) == len(CORNERS):
        ordered = sorted(liberty_results, key=lambda r: CORNERS.index(r["corner"]))
        lines = ["reader      OpenSTA read_liberty, the chip as one cell on a board netlist, with the "
                 "functional port constraints"]
        for result in ordered:
            if result["cell"] != TOP or result["pins"] != pin_count:
                failures.append((f"Liberty {result['corner']}",
                                 f"cell {result['cell']} with {result['pins']} pins, expected {TOP} with {pin_count}"))
            lines.append(f"{result['corner']:<16}setup {result['setup']:.3f} hold {result['hold']:.3f} ns, "
                         f"clk to sram_addr[0] {result['arrivals'][0]:.3f} ns, ring_clk to ring_tx_data "
                         f"{result['arrivals'][1]:.3f} ns")
        # A view written with several corners loaded would carry the slow
        # delays at every corner, so the corners must order slow, typ, fast.
        for index in (0, 1):
            values = [result["arrivals"][index] for result in ordered]
            if not values[0] > values[1] > values[2]:
                failures.append(("Liberty", f"output delays {values} do not fall from slow to typical to fast"))
        lines.append("corners     output delays fall from slow to typical to fast")
        blocks["Liberty"] = (", ".join(f"{TOP}_{corner}.lib" for corner in CORNERS), lines)
    elif "liberty" in only and not any(title.startswith("Liberty") for title, _ in failures):
        failures.append(("Liberty", "not every corner was read"))

    # Summary, one block a view
    order = ["GDS", "LEF", "Netlist", "SPEF", "SDC", "Liberty", "Scan description"]
    text = [f"Hand-off read-back of {TOP}, {os.path.abspath(args.dir)}",
            f"Routed DEF {os.path.abspath(args.def_file)}", ""]
    for title in order:
        if title in blocks:
            files, lines = blocks[title]
            text += [f"{title} ({files})"] + [f"  {line}" for line in lines] + [""]
    for title, message in failures:
        text += [f"{title}: FAILED", f"  {message}", ""]
    text.append(f"Result: {'FAILED' if failures else 'every view read back'}, {time.time() - start:.0f} s")
    with open(summary_path, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
