#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# macro_activity.py : SRAM reads and writes over the workload window
# ------------------------------------------------------------------------------
"""Builds the RTL with the main testbench and a monitor bound beside it, and
runs the workload twice: once for the window of its FIGURE lines, then with
that window given to the monitor. The monitor counts, per macro and per clock
edge, the reads, writes, idle edges and BIST accesses at the macro pins, and
sorts the fetch reads of the applet and native code banks by what became of
their data. The macro clock energy per access comes from the kit's Liberty at
the sign-off's power corner."""

import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import netlist_sim as sim

BENCH_TOP = "jfe_tb"
CORE = "jfe_tb.dut.u_core"
LIBERTY_FOLDER = os.path.join(sim.KIT, "sg13g2_sram", "lib")

# Instance, macro cell and the unit whose port drives the chip enable
MACROS = [
    ("applet0",  "u_applet0",  "RM_IHPSG13_1P_1024x32_c2_bm_bist", "memory stage (fetch queue port)"),
    ("applet1",  "u_applet1",  "RM_IHPSG13_1P_1024x32_c2_bm_bist", "memory stage (fetch queue port)"),
    ("native0",  "u_native0",  "RM_IHPSG13_1P_1024x32_c2_bm_bist", "native fetch"),
    ("native1",  "u_native1",  "RM_IHPSG13_1P_1024x32_c2_bm_bist", "native fetch"),
    ("data0",    "u_data0",    "RM_IHPSG13_1P_1024x32_c2_bm_bist", "memory stage"),
    ("data1",    "u_data1",    "RM_IHPSG13_1P_1024x32_c2_bm_bist", "memory stage"),
    ("stack",    "u_stack",    "RM_IHPSG13_1P_512x32_c2_bm_bist",  "stack cache"),
    ("handler",  "u_handler",  "RM_IHPSG13_1P_256x16_c2_bm_bist",  "memory stage (trap unit port)"),
]


# ------------------------------------------------------------------------------
# Monitor
# ------------------------------------------------------------------------------
# Every signal is sampled on the falling edge of the core clock, where it holds
# the value that the next rising edge takes, and counted on that rising edge
# when the edge lies in the window. This keeps the counts clear of the order in
# which the simulator updates flip-flops and their readers at one edge.
def macro_block(name, instance):
    pins = f"{CORE}.{instance}.u_macro"
    return f"""
  // {name}
  logic {name}_bist;
  logic {name}_men;
  logic {name}_wen;
  logic {name}_ren;
  int   {name}_counts [5] = '{{0, 0, 0, 0, 0}};

  always @(negedge {pins}.A_CLK) begin
    {name}_bist <= {pins}.A_BIST_EN;
    {name}_men  <= {pins}.A_MEN;
    {name}_wen  <= {pins}.A_WEN;
    {name}_ren  <= {pins}.A_REN;
  end

  always @(posedge {pins}.A_CLK) begin
    if (counting()) begin
      if ({name}_bist)
        {name}_counts[4] += 1;
      else if ({name}_men & {name}_wen)
        {name}_counts[1] += 1;
      else if ({name}_men & {name}_ren)
        {name}_counts[0] += 1;
      else if ({name}_wen)
        {name}_counts[3] += 1;
      else
        {name}_counts[2] += 1;
    end
  end
"""


def monitor_text():
    blocks = "".join(macro_block(name, instance) for name, instance, _, _ in MACROS)
    reports = "".join(
        f'    $display("MACRO {name} reads %0d writes %0d idle_read %0d idle_write %0d bist %0d", '
        f"{name}_counts[0], {name}_counts[1], {name}_counts[2], {name}_counts[3], {name}_counts[4]);\n"
        for name, _, _, _ in MACROS)
    return f"""// -----------------------------------------------------------------------------
// macro_monitor.sv : macro accesses in a window, from scripts/macro_activity.py
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module jfe_macro_monitor;

  // Window
  real from_ns = -1.0;
  real to_ns   = -1.0;
  int  cycles  = 0;

  initial begin
    void'($value$plusargs("activity_from_ns=%f", from_ns));
    void'($value$plusargs("activity_to_ns=%f", to_ns));
  end

  function automatic bit counting();
    return ($realtime >= from_ns) && ($realtime < to_ns);
  endfunction

  always @(posedge {CORE}.core_clk) begin
    if (counting())
      cycles += 1;
  end
{blocks}
  // Applet fetch reads and the words that the fetch queue appends
  logic fq_grant;
  logic fq_bank;
  logic fq_incoming;
  logic fq_flush;
  logic fq_redirect;
  logic fq_enter;
  logic fq_in_flight_1;
  logic fq_in_flight_2;
  logic applet_access_read;
  logic applet_collision;
  logic [1:0] fetch_pipe_valid = '0;
  logic [1:0] fetch_pipe_bank  = '0;
  int   fetch_reads    [2] = '{{0, 0}};
  int   fetch_appended [2] = '{{0, 0}};
  int   fetch_dropped  [2] = '{{0, 0}};
  int   fetch_stray         = 0;
  int   dropped_by_branch   = 0;
  int   dropped_by_enter    = 0;
  int   dropped_by_mode     = 0;
  int   applet_loads        = 0;
  int   applet_collisions   = 0;

  always @(negedge {CORE}.core_clk) begin
    fq_grant           <= {CORE}.u_fetch_queue.fq_req & {CORE}.u_fetch_queue.fq_gnt;
    fq_bank            <= {CORE}.u_fetch_queue.fq_addr[0];
    fq_incoming        <= {CORE}.u_fetch_queue.incoming;
    fq_flush           <= {CORE}.u_fetch_queue.flush;
    fq_redirect        <= {CORE}.u_fetch_queue.redirect;
    fq_enter           <= {CORE}.u_fetch_queue.java_enter;
    fq_in_flight_1     <= {CORE}.u_fetch_queue.grant_1;
    fq_in_flight_2     <= {CORE}.u_fetch_queue.grant_2;
    applet_access_read <= {CORE}.u_memory_stage.applet_access & ~{CORE}.u_memory_stage.access_we;
    applet_collision   <= {CORE}.u_memory_stage.applet_access & {CORE}.u_memory_stage.fq_gnt;
  end

  // A fetch read granted at one edge is appended two edges later unless a
  // flush clears it on the way or at that edge.
  always @(posedge {CORE}.core_clk) begin
    if (counting()) begin
      if (fq_grant)
        fetch_reads[fq_bank] += 1;
      if (fetch_pipe_valid[1] & fq_incoming & ~fq_flush)
        fetch_appended[fetch_pipe_bank[1]] += 1;
      if (fetch_pipe_valid[1] & (~fq_incoming | fq_flush))
        fetch_dropped[fetch_pipe_bank[1]] += 1;
      if (~fetch_pipe_valid[1] & fq_incoming)
        fetch_stray += 1;
      if (fq_flush & fq_redirect & fq_enter)
        dropped_by_enter += int'(fq_in_flight_1) + int'(fq_in_flight_2);
      if (fq_flush & fq_redirect & ~fq_enter)
        dropped_by_branch += int'(fq_in_flight_1) + int'(fq_in_flight_2);
      if (fq_flush & ~fq_redirect)
        dropped_by_mode += int'(fq_in_flight_1) + int'(fq_in_flight_2);
      if (applet_access_read)
        applet_loads += 1;
      if (applet_collision)
        applet_collisions += 1;
    end
    fetch_pipe_valid <= {{fetch_pipe_valid[0], fq_grant}};
    fetch_pipe_bank  <= {{fetch_pipe_bank[0], fq_bank}};
  end

  // Native fetch reads and what became of each word
  logic nf_fetch;
  logic nf_bank;
  logic nf_code_read;
  logic nf_read_valid;
  logic nf_read_bank;
  logic nf_kill;
  logic nf_fetch_valid;
  logic nf_hold_valid;
  logic nf_id_take;
  logic nf_hold_next;
  logic nf_same_word;
  logic nf_word_bank = 1'b0;
  int   native_fetches [2] = '{{0, 0}};
  int   native_killed  [2] = '{{0, 0}};
  int   native_reread  [2] = '{{0, 0}};
  int   native_used    [2] = '{{0, 0}};
  int   native_dropped [2] = '{{0, 0}};
  int   native_repeat  [2] = '{{0, 0}};
  int   native_loads        = 0;

  always @(negedge {CORE}.core_clk) begin
    nf_fetch       <= {CORE}.u_native_fetch.active_next & ~{CORE}.u_native_fetch.code_req;
    nf_bank        <= {CORE}.u_native_fetch.bank_addr[10];
    nf_code_read   <= {CORE}.u_native_fetch.code_req & ~{CORE}.u_native_fetch.code_we;
    nf_read_valid  <= {CORE}.u_native_fetch.read_valid;
    nf_read_bank   <= {CORE}.u_native_fetch.bank_q;
    nf_kill        <= {CORE}.u_native_fetch.kill;
    nf_fetch_valid <= {CORE}.u_native_fetch.fetch_valid;
    nf_hold_valid  <= {CORE}.u_native_fetch.hold_valid;
    nf_id_take     <= {CORE}.u_native_fetch.id_take;
    nf_hold_next   <= {CORE}.u_native_fetch.hold_next;
    nf_same_word   <= {CORE}.u_native_fetch.read_valid & ~{CORE}.u_native_fetch.redirect &
                      ({CORE}.u_native_fetch.pc_next == {CORE}.u_native_fetch.pc_read);
  end

  always @(posedge {CORE}.core_clk) begin
    if (counting()) begin
      if (nf_fetch)
        native_fetches[nf_bank] += 1;
      if (nf_fetch & nf_same_word)
        native_repeat[nf_bank] += 1;
      if (nf_read_valid & nf_kill)
        native_killed[nf_read_bank] += 1;
      if (nf_fetch_valid & nf_hold_valid)
        native_reread[nf_word_bank] += 1;
      if (nf_fetch_valid & ~nf_hold_valid & (nf_id_take | nf_hold_next))
        native_used[nf_word_bank] += 1;
      if (nf_fetch_valid & ~nf_hold_valid & ~nf_id_take & ~nf_hold_next)
        native_dropped[nf_word_bank] += 1;
      if (nf_code_read)
        native_loads += 1;
    end
    nf_word_bank <= nf_read_bank;
  end

  // Stack memory reads that reach the fill or stack unit register
  logic sm_taken;
  int   stack_taken = 0;

  always @(negedge {CORE}.core_clk)
    sm_taken <= {CORE}.u_stack_cache.read_2;

  always @(posedge {CORE}.core_clk) begin
    if (counting() && sm_taken)
      stack_taken += 1;
  end

  // Handler table reads of traps and their redirects
  logic ht_request;
  logic ht_redirect;
  int   handler_trap_reads = 0;
  int   handler_redirects  = 0;

  always @(negedge {CORE}.core_clk) begin
    ht_request  <= {CORE}.u_trap_unit.ht_req;
    ht_redirect <= {CORE}.u_trap_unit.trap_redirect;
  end

  always @(posedge {CORE}.core_clk) begin
    if (counting()) begin
      if (ht_request)
        handler_trap_reads += 1;
      if (ht_redirect)
        handler_redirects += 1;
    end
  end

  final begin
    $display("ACTIVITY window %0.1f %0.1f cycles %0d", from_ns, to_ns, cycles);
{reports}    for (int b = 0; b < 2; b++) begin
      $display("FETCH applet%0d reads %0d appended %0d dropped %0d", b, fetch_reads[b], fetch_appended[b],
               fetch_dropped[b]);
      $display("FETCH native%0d reads %0d used %0d killed %0d reread %0d dropped %0d repeat %0d", b,
               native_fetches[b], native_used[b], native_killed[b], native_reread[b], native_dropped[b],
               native_repeat[b]);
    end
    $display("DROPS applet by_branch %0d by_enter %0d by_mode %0d stray %0d loads %0d collisions %0d",
             dropped_by_branch, dropped_by_enter, dropped_by_mode, fetch_stray, applet_loads, applet_collisions);
    $display("OTHER counts native_loads %0d stack_taken %0d handler_trap_reads %0d handler_redirects %0d",
             native_loads, stack_taken, handler_trap_reads, handler_redirects);
  end

endmodule

bind jfe_tb jfe_macro_monitor u_macro_monitor ();
"""


# ------------------------------------------------------------------------------
# Energy per access from Liberty
# ------------------------------------------------------------------------------
# The A_CLK rise energy for each state of A_MEN, A_WEN and A_REN, in pJ. The
# wrapper ties A_REN to the inverse of A_WEN, so an idle edge takes the state
# of the last write enable. Pin toggles other than the clock are left out.
def clock_energy(cell, corner):
    path = os.path.join(LIBERTY_FOLDER, f"{cell}_{corner}.lib")
    sim.require([path])
    text = open(path).read()
    start = text.find("pin(A_CLK)")
    end = text.find("bus(A_DIN)", start)
    if start < 0 or end < 0:
        raise sim.SimulationError(f"{path}: no A_CLK pin section")
    energy = {}
    pattern = re.compile(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([-0-9.eE]+)\)')
    for when, value in pattern.findall(text[start:end]):
        state = tuple(not term.strip().startswith("!") for term in when.split("&"))
        energy[state] = float(value)
    wanted = {"read": (True, False, True), "write": (True, True, False),
              "idle_read": (False, False, True), "idle_write": (False, True, False)}
    missing = [name for name, state in wanted.items() if state not in energy]
    if missing:
        raise sim.SimulationError(f"{path}: no A_CLK energy for {', '.join(missing)}")
    return {name: energy[state] for name, state in wanted.items()}


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
FIGURE = re.compile(r"^FIGURE (workload_start_ns|workload_end_ns) ([0-9.eE+-]+)$", re.M)


def run_workload(binary, out, name, extra):
    log = os.path.join(out, f"{name}.log")
    code, text, seconds = sim.run_binary(binary, ["+test=workload", *extra, "+period_ns=10"], log, 600)
    lines = text.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if code != 0 or not verdicts or verdicts[-1] != "BENCH PASS" or any(l.startswith("BENCH FAIL") for l in lines):
        raise sim.SimulationError(f"workload run {name} did not pass (see {log})")
    figures = dict(FIGURE.findall(text))
    if len(figures) != 2:
        raise sim.SimulationError(f"workload run {name} printed no workload window (see {log})")
    return text, float(figures["workload_start_ns"]), float(figures["workload_end_ns"]), seconds


def parse_counts(text):
    counts = {}
    for line in text.splitlines():
        fields = line.split()
        if fields and fields[0] in ("MACRO", "FETCH", "DROPS", "OTHER"):
            try:
                values = dict(zip(fields[2::2], (int(value) for value in fields[3::2])))
            except ValueError:
                raise sim.SimulationError(f"unread monitor line: {line}")
            counts[(fields[0], fields[1])] = values
        elif fields and fields[0] == "ACTIVITY":
            counts[("ACTIVITY", "cycles")] = {"cycles": int(fields[5])}
    return counts


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def report(counts, window_ns, corner, out):
    lines = []
    cycles = counts[("ACTIVITY", "cycles")]["cycles"]
    lines.append(f"Workload window {window_ns:.0f} ns, {cycles} core clock edges, energy from the {corner} Liberty")
    lines.append("")
    header = (f"{'Macro':10s} {'Reads':>7s} {'Writes':>7s} {'Idle':>7s} {'BIST':>5s} {'Reads/cyc':>9s} "
              f"{'Writes/cyc':>10s} {'pJ/read':>8s} {'Power mW':>9s}  Enable from")
    lines.append(header)
    total_mw = 0.0
    energies = {}
    for name, _, cell, owner in MACROS:
        row = counts[("MACRO", name)]
        energy = clock_energy(cell, corner)
        energies[name] = energy
        picojoules = (row["reads"] * energy["read"] + row["writes"] * energy["write"]
                      + row["idle_read"] * energy["idle_read"] + row["idle_write"] * energy["idle_write"])
        power_mw = picojoules / window_ns
        total_mw += power_mw
        idle = row["idle_read"] + row["idle_write"]
        lines.append(f"{name:10s} {row['reads']:7d} {row['writes']:7d} {idle:7d} {row['bist']:5d} "
                     f"{row['reads'] / cycles:9.3f} {row['writes'] / cycles:10.3f} {energy['read']:8.2f} "
                     f"{power_mw:9.3f}  {owner}")
        edges = row["reads"] + row["writes"] + idle + row["bist"]
        if edges != cycles:
            raise sim.SimulationError(f"{name}: {edges} macro clock edges against {cycles} core clock edges")
    lines.append(f"{'Total':10s} {'':7s} {'':7s} {'':7s} {'':5s} {'':9s} {'':10s} {'':8s} {total_mw:9.3f}  "
                 "(clock pin states only)")
    lines.append("")

    # Applet fetch reads
    lines.append("Applet fetch reads (fetch queue):")
    drops = counts[("DROPS", "applet")]
    wasted_mw = 0.0
    for bank in (0, 1):
        row = counts[("FETCH", f"applet{bank}")]
        energy = energies[f"applet{bank}"]
        saving = row["dropped"] * (energy["read"] - energy["idle_read"]) / window_ns
        wasted_mw += saving
        lines.append(f"  applet{bank}: {row['reads']} reads, {row['appended']} appended, {row['dropped']} dropped "
                     f"before they arrived ({saving:.3f} mW)")
        macro_reads = counts[("MACRO", f"applet{bank}")]["reads"]
        if abs(row["appended"] + row["dropped"] - row["reads"]) > 2:
            raise sim.SimulationError(f"applet{bank}: appended and dropped reads do not add up to the reads")
        if macro_reads < row["reads"]:
            raise sim.SimulationError(f"applet{bank}: fewer reads at the macro than fetch grants")
    lines.append(f"  dropped by a taken branch {drops['by_branch']}, by a Java entry {drops['by_enter']}, "
                 f"by leaving Java mode (trap or stop) {drops['by_mode']}")
    lines.append(f"  loads and ring reads of the applet store {drops['loads']}, "
                 f"cycles with a fetch grant beside an applet access {drops['collisions']}")
    dropped = sum(counts[("FETCH", f"applet{bank}")]["dropped"] for bank in (0, 1))
    if abs(dropped - drops["by_branch"] - drops["by_enter"] - drops["by_mode"]) > 2:
        raise sim.SimulationError(f"{dropped} dropped fetch reads against the flushes' count")
    if drops["stray"]:
        raise sim.SimulationError(f"{drops['stray']} words appended without a fetch read two edges before")
    lines.append("")

    # Native fetch reads
    lines.append("Native fetch reads (native fetch):")
    for bank in (0, 1):
        row = counts[("FETCH", f"native{bank}")]
        energy = energies[f"native{bank}"]
        reread_mw = row["reread"] * (energy["read"] - energy["idle_read"]) / window_ns
        repeat_mw = row["repeat"] * (energy["read"] - energy["idle_read"]) / window_ns
        lines.append(f"  native{bank}: {row['reads']} reads, {row['used']} taken by ID or the hold register, "
                     f"{row['killed']} killed in flight, {row['reread']} read again behind a full hold register "
                     f"({reread_mw:.3f} mW), {row['dropped']} dropped at ID")
        lines.append(f"           {row['repeat']} reads of the word read at the edge before "
                     f"({repeat_mw:.3f} mW)")
        accounted = row["used"] + row["killed"] + row["reread"] + row["dropped"]
        if abs(accounted - row["reads"]) > 2:
            raise sim.SimulationError(f"native{bank}: {accounted} outcomes for {row['reads']} fetch reads")
    other = counts[("OTHER", "counts")]
    lines.append(f"  loads from the native code banks {other['native_loads']}")
    lines.append("")

    # Stack memory and handler table
    stack_reads = counts[("MACRO", "stack")]["reads"]
    lines.append(f"Stack memory: {stack_reads} reads, {other['stack_taken']} taken by the fill and stack unit register")
    handler_reads = counts[("MACRO", "handler")]["reads"]
    lines.append(f"Handler table: {handler_reads} reads, {other['handler_trap_reads']} trap lookups, "
                 f"{other['handler_redirects']} trap redirects")
    lines.append("")
    lines.append(f"Applet reads dropped before they arrived: {wasted_mw:.3f} mW")

    path = os.path.join(out, "macro_activity.txt")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"macro activity: written to {path}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Count the SRAM macros' accesses over the workload window.")
    parser.add_argument("--src", default=".", help="project root whose design.json and tb/ are built (default .)")
    parser.add_argument("--out", default="build/macro_activity", help="build and log folder")
    parser.add_argument("--jobs", type=int, default=4, help="build threads")
    parser.add_argument("--corner", default="slow_1p08V_125C", help="Liberty corner of the macros' energy")
    args = parser.parse_args()

    with open(os.path.join(args.src, "design.json")) as handle:
        design = json.load(handle)
    os.makedirs(args.out, exist_ok=True)
    monitor = os.path.join(args.out, "macro_monitor.sv")
    with open(monitor, "w") as handle:
        handle.write(monitor_text())

    try:
        # The energies are read first, so a missing corner fails before the build
        for _, _, cell, _ in MACROS:
            clock_energy(cell, args.corner)

        sources = [sim.liberty_cells(args.out), sim.OWN_MODELS, *sim.SRAM_MODELS]
        sources += [os.path.join(args.src, path) for path in design["files"]]
        sources += [os.path.join(args.src, path) for path in design["bench"]["files"]]
        sources.append(monitor)
        binary, seconds = sim.verilator_build(args.out, BENCH_TOP, sources, args.jobs, ["FUNCTIONAL"])
        sim.banner("macro activity", f"built {BENCH_TOP} with the monitor in {seconds:.0f} s")

        # The first run finds the window, the second counts in it
        _, start_ns, end_ns, seconds = run_workload(binary, args.out, "window", [])
        sim.banner("macro activity", f"workload window {start_ns:.0f} to {end_ns:.0f} ns ({seconds:.0f} s)")
        window = [f"+activity_from_ns={start_ns}", f"+activity_to_ns={end_ns}"]
        text, start_again, end_again, seconds = run_workload(binary, args.out, "counts", window)
        if (start_again, end_again) != (start_ns, end_ns):
            raise sim.SimulationError("the second workload run printed another window")
        counts = parse_counts(text)
        expected = [("MACRO", name) for name, _, _, _ in MACROS] + [("ACTIVITY", "cycles"), ("DROPS", "applet"),
                                                                     ("OTHER", "counts")]
        expected += [("FETCH", f"{kind}{bank}") for kind in ("applet", "native") for bank in (0, 1)]
        missing = [key for key in expected if key not in counts]
        if missing:
            raise sim.SimulationError(f"no monitor line for {', '.join(key[1] for key in missing)}")
        if counts[("ACTIVITY", "cycles")]["cycles"] == 0:
            raise sim.SimulationError("no core clock edge in the window")
        report(counts, end_ns - start_ns, args.corner, args.out)
    except sim.SimulationError as error:
        print(f"macro activity: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
