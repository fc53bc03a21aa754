#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift_sim.py : scan shift and capture simulation of every chain
# ------------------------------------------------------------------------------
"""Shifts random data through every scan chain of a flow folder's netlist in
Verilator, captures once across the stagger select and unloads.

Exit 0 when every bit arrives unchanged and in order, 1 otherwise. At the
capture edge a flip-flop behind a clock gate takes its D where the gate's
enable is high and keeps its loaded bit where it is low.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim as sim  # noqa: E402

TOOL = "scan_shift_sim"
CHAINS = 8
BENCH = "tests/netlist/scan_shift_tb.sv"

# Clock multiplexers of the clock wrappers, which get a simulation delay
CLOCK_MUXES = re.compile(r"^(\s*)sg13g2_mux2_\d+(\s+\\u_core\.u_clock_reset\."
                         r"(?:u_core_mux|g_group\[\d\]\.u_mux|u_ring_mux)\.u_cell\s)", re.M)
EXPECTED_CLOCK_MUXES = 6

# Clock gates, and the cells that a clock passes between a gate and its flip-flops
GATE_CELL = re.compile(r"^sg13g2_s?lgcp_\d+$")
CLOCK_BUFFER = re.compile(r"^sg13g2_(buf_\d+|inv_\d+|dlygate\w*)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]*)\s*\)")

# Seed and generator of the bench's scan-in data (scan_shift_tb.sv)
BENCH_SEED = 0x2545F491
EXTRA_CYCLES = 8


# ------------------------------------------------------------------------------
# Netlist copy and probes
# ------------------------------------------------------------------------------
def netlist_copy(netlist, build_dir, held_open=None):
    text = open(netlist).read()
    if held_open:
        text = tie_gate_open(text, held_open)
    text, count = CLOCK_MUXES.subn(r"\1clock_mux_delayed\2", text)
    if count != EXPECTED_CLOCK_MUXES:
        raise sim.SimulationError(f"found {count} clock multiplexers of the clock wrappers, expected {EXPECTED_CLOCK_MUXES}")
    text, clashes = sim.rename_clashing_instances(text)
    if clashes:
        sim.banner(TOOL, f"note: instances renamed in the copy, as they share a net's name: {clashes}")
    path = os.path.join(build_dir, "netlist.v")
    with open(path, "w") as out:
        out.write(text)
    return path, text


def instance_names(text):
    return set(name.strip() for name in re.findall(r"^\s*\w+\s+(\\\S+\s|\w+)\s*\(", text, re.M))


def find_instance(names, pattern, what):
    found = [n for n in names if re.search(pattern, n)]
    if len(found) != 1:
        raise sim.SimulationError(f"{len(found)} instances match {what} ({pattern})")
    return found[0]


def clock_gates(chains, text):
    """The gate cell ahead of each chain flip-flop's clock pin, through
    buffers: {flip-flop: gate}, and each such gate's enable net."""
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "wire", "input", "output", "inout", "assign"):
            continue
        cells[name.strip().lstrip("\\")] = (master, {pin: net.strip() for pin, net in PIN.findall(body)})
    drivers = {}
    for name, (master, pins) in cells.items():
        if GATE_CELL.match(master):
            drivers[pins.get("GCLK")] = (name, master, None, False)
        elif CLOCK_BUFFER.match(master):
            output = pins.get("Y") if master.startswith("sg13g2_inv") else pins.get("X")
            drivers[output] = (name, master, pins.get("A"), master.startswith("sg13g2_inv"))
    behind = {}
    enables = {}
    for chain in chains.values():
        for kind, flop in chain["members"]:
            if kind != "flop":
                continue
            master, pins = cells.get(flop.replace("\\", ""), (None, {}))
            net = pins.get("CLK")
            if net is None:
                raise sim.SimulationError(f"chain flip-flop {flop} has no CLK pin in the netlist")
            inverted = False
            while net in drivers:
                name, cell, source, inverting = drivers[net]
                if GATE_CELL.match(cell):
                    if inverted:
                        raise sim.SimulationError(f"{flop} takes gate {name}'s clock inverted")
                    behind[flop] = name
                    enables[name] = cells[name][1].get("GATE")
                    break
                inverted ^= inverting
                net = source
    for gate, net in enables.items():
        if not net or net.startswith(("1'", "0'")):
            raise sim.SimulationError(f"gate {gate} has no enable net in the netlist")
    return behind, enables


def net_reference(net):
    """A net as a hierarchical reference can name it: a bit of a plain vector
    stays as it is."""
    if re.fullmatch(r"[A-Za-z_]\w*\[\d+\]", net):
        return net
    return sim.verilog_name(net)


def write_include(chains, text, path, behind, gate_enables):
    names = instance_names(text)
    lengths = [chains[k]["length"] for k in range(CHAINS)]
    longest = max(lengths)
    lines = ["// scan_chains.svh : generated by scripts/scan_shift_sim.py from the chain description",
             f"localparam int CHAINS = {CHAINS};",
             f"localparam int MAX_LENGTH = {longest};",
             f"localparam int chain_length [CHAINS] = '{{{', '.join(str(n) for n in lengths)}}};",
             "wire [MAX_LENGTH-1:0] chain_q [CHAINS];",
             "wire [MAX_LENGTH-1:0] chain_d [CHAINS];"]
    missing = []
    for k in range(CHAINS):
        flops = [sim.verilog_name(name) for kind, name in chains[k]["members"] if kind == "flop"]
        for name in flops:
            if name.strip() not in names:
                missing.append(name.strip())
        padding = longest - len(flops)
        for pin, array in (("Q", "chain_q"), ("D", "chain_d")):
            bits = [f"dut.{name}.{pin}" for name in reversed(flops)]
            if padding:
                bits.insert(0, f"{padding}'b0")
            lines.append(f"assign {array}[{k}] = {{{', '.join(bits)}}};")
    lockups = [name for k in range(CHAINS) for kind, name in chains[k]["members"] if kind == "lockup"]
    for name in lockups:
        if sim.verilog_name(name).strip() not in names:
            missing.append(name)
    if missing:
        raise sim.SimulationError(f"{len(missing)} described cells are not in the netlist, such as {missing[0]}")

    core_reset = find_instance(names, r"u_clock_reset\.u_core_reset\.u_bypass(\.u_cell)?$", "the core reset bypass")
    ring_reset = find_instance(names, r"u_clock_reset\.u_ring_reset\.u_bypass(\.u_cell)?$", "the ring reset bypass")
    lines.append(f"wire core_reset_n = dut.{core_reset} .X;")
    lines.append(f"wire ring_reset_n = dut.{ring_reset} .X;")
    roots = []
    for pattern in [rf"u_clock_reset\.g_group\[{g}\]\.u_mux\.u_cell$" for g in range(4)] + [r"u_clock_reset\.u_ring_mux\.u_cell$"]:
        roots.insert(0, find_instance(names, pattern, "a clock root"))
    lines.append(f"wire [4:0] clock_roots = {{{', '.join(f'dut.{root} .X' for root in roots)}}};")
    muxes = re.findall(r"^\s*clock_mux_delayed\s+(\\\S+)\s", text, re.M)
    lines.append("task automatic set_branch_skew(input bit on);")
    lines += [f"  dut.{mux} .skew_on = on;" for mux in muxes]
    lines.append("endtask")
    enables = []
    for k in reversed(range(16)):
        pad = find_instance(names, rf"^\\g_sram_dq\[{k}\]\..*u_cell$", f"the sram_dq[{k}] pad")
        enables.append(f"dut.{pad} .c2p_en")
    lines.append(f"wire [15:0] dq_enable = {{{', '.join(enables)}}};")

    # Gates ahead of chain flip-flops: each one's enable net, as the netlist
    # connects it, and its latch; chain_gate[k][i] is the gate of flip-flop i
    # of chain k, or -1
    gates = sorted(gate_enables)
    index = {gate: number for number, gate in enumerate(gates)}
    lines.append(f"localparam int GATES = {max(1, len(gates))};")
    if gates:
        nets = [f"dut.{net_reference(gate_enables[gate])}" for gate in reversed(gates)]
        latches = [f"dut.{sim.verilog_name(gate)}.enable_latched" for gate in reversed(gates)]
        lines.append(f"wire [GATES-1:0] gate_enable = {{{', '.join(nets)}}};")
        lines.append(f"wire [GATES-1:0] gate_latch = {{{', '.join(latches)}}};")
    else:
        lines.append("wire [GATES-1:0] gate_enable = 1'b1;")
        lines.append("wire [GATES-1:0] gate_latch = 1'b1;")
    rows = []
    for k in range(CHAINS):
        flops = [name for kind, name in chains[k]["members"] if kind == "flop"]
        numbers = [str(index[behind[name]]) if name in behind else "-1" for name in flops]
        numbers += ["-1"] * (longest - len(flops))
        rows.append("'{" + ", ".join(numbers) + "}")
    lines.append(f"localparam int chain_gate [CHAINS][MAX_LENGTH] = '{{{', '.join(rows)}}};")
    lines.append("function automatic string gate_name(input int number);")
    lines.append("  case (number)")
    lines += [f"    {number}: return \"{gate}\";" for number, gate in enumerate(gates)]
    lines.append("    default: return \"none\";")
    lines.append("  endcase")
    lines.append("endfunction")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return lockups


# ------------------------------------------------------------------------------
# Bad input: two neighbouring flip-flops swapped in one chain's description
# ------------------------------------------------------------------------------
def bench_bits(longest):
    """Scan-in bits of the bench's load, bits[chain][cycle]."""
    seed = BENCH_SEED
    cycles = 2 * longest + EXTRA_CYCLES
    bits = [[0] * cycles for _ in range(CHAINS)]
    for cycle in range(cycles):
        for chain in range(CHAINS):
            seed = (seed * 1664525 + 1013904223) & 0xFFFFFFFF
            bits[chain][cycle] = (seed >> 27) & 1
    return bits


def swapped_description(path, chains, out_path, chain=3):
    """Swaps flip-flops i and i + 1 of a chain, where the load leaves different bits."""
    longest = max(c["length"] for c in chains.values())
    bits = bench_bits(longest)[chain]
    cycles = 2 * longest + EXTRA_CYCLES
    length = chains[chain]["length"]
    position = next(i for i in range(10, length - 1) if bits[cycles - 1 - i] != bits[cycles - 2 - i])
    flops = [name for kind, name in chains[chain]["members"] if kind == "flop"]
    first, second = flops[position], flops[position + 1]
    lines = open(path).read().split("\n")
    inside = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["chain", str(chain)]:
            inside = True
        elif words[:1] == ["chain"]:
            inside = False
        elif inside and words == [first]:
            lines[index] = line.replace(first, second)
        elif inside and words == [second]:
            lines[index] = line.replace(second, first)
    with open(out_path, "w") as out:
        out.write("\n".join(lines))
    return position, first, second


# ------------------------------------------------------------------------------
# Bad input: one gate's latch held open by its enable pin tied to 1
# ------------------------------------------------------------------------------
GATE_STATE = re.compile(r"^gate (\S+) closed at capture: (\d+) chain flip-flops, (\d+) with D unlike the loaded bit$",
                        re.M)


def tie_gate_open(text, gate):
    pattern = re.compile(r"(^\s*sg13g2_s?lgcp_\d+\s+" + re.escape(sim.verilog_name(gate).strip()) +
                         r"\s*\(.*?)\.GATE\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)", re.M | re.S)
    text, count = pattern.subn(r"\1.GATE(1'b1)", text, count=1)
    if count != 1:
        raise sim.SimulationError(f"GATE pin of {gate} not found in the netlist")
    return text


def closed_gate(args, chains_path):
    """A gate closed at capture in the good run, ahead of the most chain
    flip-flops whose D differs from their loaded bit. The good run's log is
    used where it is newer than the netlist and the description, else the
    good run is made first."""
    netlist = sim.latest_stage(args.flow_dir, "v", args.stage)
    log_path = os.path.join(args.build, "sim.log")
    fresh = os.path.exists(log_path) and all(os.path.getmtime(log_path) > os.path.getmtime(path)
                                             for path in (netlist, chains_path, BENCH, __file__))
    log = open(log_path).read() if fresh else ""
    if "SCAN PASS" not in log:
        sim.banner(TOOL, "bad input: the good run first, to find a gate closed at capture")
        code, log = simulate(args, chains_path, args.build)
        if code != 0 or "SCAN PASS" not in log:
            raise sim.SimulationError(f"the good run fails (log {args.build}/sim.log), so no bad input is judged")
    closed = [(int(differ), int(flops), gate) for gate, flops, differ in GATE_STATE.findall(log) if int(differ) > 0]
    if not closed:
        raise sim.SimulationError("no gate is closed at capture ahead of a flip-flop whose D differs, "
                                  "so a gate held open cannot show")
    differ, flops, gate = max(closed)
    return gate, flops, differ


# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------
def simulate(args, chains_path, build_dir, held_open=None):
    os.makedirs(build_dir, exist_ok=True)
    netlist = sim.latest_stage(args.flow_dir, "v", args.stage)
    sim.banner(TOOL, f"netlist {netlist}, chains {chains_path}")
    chains = sim.read_chains(chains_path)
    if sorted(chains) != list(range(CHAINS)):
        raise sim.SimulationError(f"chains {sorted(chains)} in the description, expected 0 to {CHAINS - 1}")

    copy, text = netlist_copy(netlist, build_dir, held_open)
    behind, enables = clock_gates(chains, open(netlist).read())
    lockups = write_include(chains, text, os.path.join(build_dir, "scan_chains.svh"), behind, enables)
    sim.banner(TOOL, f"{sum(c['length'] for c in chains.values())} flip-flops, {len(lockups)} lockup latches, "
                     f"lengths {[chains[k]['length'] for k in range(CHAINS)]}")
    sim.banner(TOOL, f"{len(behind)} chain flip-flops behind {len(enables)} clock gates")
    sources = [sim.liberty_cells(build_dir), sim.OWN_MODELS, *sim.SRAM_MODELS,
               sim.stub_physical_cells(netlist, build_dir), copy, f"-I{build_dir}", BENCH]
    sim.require([s for s in sources if not s.startswith("-I")])
    # SAIF names keep their underscores only with --trace-underscore
    options = ["--trace-saif", "--trace-underscore"] if args.saif else []
    binary, build_seconds = sim.verilator_build(build_dir, "scan_shift_tb", sources, args.threads, ["FUNCTIONAL"],
                                                options=options)
    sim.banner(TOOL, f"built in {build_seconds:.0f} s")
    plusargs = ["+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    if args.saif:
        # One capture only, since the trace of sixteen takes minutes
        plusargs += [f"+saif={os.path.abspath(args.saif)}", "+captures=1"]
    code, log, run_seconds = sim.run_binary(binary, plusargs, os.path.join(build_dir, "sim.log"), args.timeout)
    if args.saif:
        if not os.path.exists(args.saif):
            raise sim.SimulationError(f"no activity file {args.saif}")
        sim.banner(TOOL, f"activity of the shift in {args.saif}")
    sim.banner(TOOL, f"simulated in {run_seconds:.0f} s, log {build_dir}/sim.log")
    return code, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow_dir")
    parser.add_argument("--chains", help="chain description (default: FLOW_DIR/scan_chains.txt)")
    parser.add_argument("--stage", help="netlist stage, such as 4_cts (default: the latest)")
    parser.add_argument("--build", default="build/own_scripts/scan_sim")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--saif", help="also write the nets' activity in shift to this SAIF file")
    parser.add_argument("--bad-input", nargs="?", const="both", choices=["swap", "latch", "both"],
                        help="swap two flip-flops in a copy of the description, or hold one gate's latch open "
                             "in a copy of the netlist, or both in turn (the default); passes only if each fails")
    args = parser.parse_args()
    chains_path = args.chains or os.path.join(args.flow_dir, "scan_chains.txt")

    try:
        if args.bad_input:
            failed = 0
            if args.bad_input in ("swap", "both"):
                build_dir = args.build + "_bad"
                os.makedirs(build_dir, exist_ok=True)
                bad_path = os.path.join(build_dir, "scan_chains_swapped.txt")
                position, first, second = swapped_description(chains_path, sim.read_chains(chains_path), bad_path)
                sim.banner(TOOL, f"bad input: chain 3 flip-flops {position} and {position + 1} swapped "
                                 f"({first}, {second})")
                code, log = simulate(args, bad_path, build_dir)
                caught = f"load chain 3: flip-flop {position} of the description" in log and "SCAN FAIL" in log
                print("\n".join(line for line in log.splitlines() if line.startswith(("load chain 3", "SCAN"))))
                sim.banner(TOOL, "PASS: the swapped description fails" if caught
                           else "FAIL: the swapped description was not caught")
                failed += not caught
            if args.bad_input in ("latch", "both"):
                gate, flops, differ = closed_gate(args, chains_path)
                sim.banner(TOOL, f"bad input: enable of gate {gate} tied to 1 in a copy of the netlist; the good run "
                                 f"has it closed at capture ahead of {flops} chain flip-flops, {differ} of them "
                                 f"with D unlike the loaded bit")
                code, log = simulate(args, chains_path, args.build + "_bad_latch", held_open=gate)
                held = [line for line in log.splitlines()
                        if "capture chain" in line and f"behind gate {gate} (closed)" in line]
                caught = len(held) > 0 and "SCAN FAIL" in log
                print("\n".join(held[:5] + [line for line in log.splitlines() if line in ("SCAN PASS", "SCAN FAIL")]))
                sim.banner(TOOL, f"PASS: the gate held open fails at {len(held)} flip-flops shown" if caught
                           else "FAIL: the gate held open was not caught")
                failed += not caught
            return 1 if failed else 0
        code, log = simulate(args, chains_path, args.build)
    except sim.SimulationError as error:
        sim.banner(TOOL, f"FAIL: {error}")
        return 1

    for line in log.splitlines():
        if line.startswith(("scan:", "load", "capture", "unload", "gates", "SCAN")):
            print(line)
    passed = code == 0 and "SCAN PASS" in log and "SCAN FAIL" not in log
    sim.banner(TOOL, "PASS" if passed else f"FAIL (simulator exit {code})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
