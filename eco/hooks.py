#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# hooks.py : netlist edits at the change points of the RTL patch
# ------------------------------------------------------------------------------
"""Insert small gates at the change points of an RTL patch.

A copy of the release RTL is synthesized with its change-point signals kept
(--write-kept-rtl writes it). Each kept signal is matched to the routed nets
of equal or complementary function by random signatures, with justified
vectors for rare signals, and proved by yosys-abc over register outputs,
ports and macro outputs in functional mode. A hook then does one of three
things with a small module that is mapped to the kit's cells:

  outputs  every root of a matched signal (a net whose driver is no buffer or
           inverter of another match) takes the new function, and the old
           driver's output moves to a new net that feeds the module
  split    the loads of a routed net whose fanout reaches only the named
           sinks move to the module's output
  sinks    the module's output drives the D pin of the named registers, with
           their old next state as an input

New registers are created as the new synthesis names them, clocked and reset
at the roots of their module's running register, with their D pin on their own
output. Their next state, and every sink that the hooks leave changed, is then
derived by derive_patch.py against the netlist with the hooks applied.
"""


import argparse
import random
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import derive_patch as dp

HOLDS = {'scan_en': 0, 'test_mode': 0}

# ------------------------------------------------------------------------------
# Kept signals of the release RTL
# ------------------------------------------------------------------------------
KEPT = {
    'jfe_core.sv': ['java_enter', 'java_enter_pc', 'fd_step', 'fd_need_room', 'fd_need_fill', 'fd_issue_cycle',
                    'id_ready', 'fd_trap', 'running', 'start', 'boot_pc', 'flush', 'nat_valid', 'nat_take',
                    'window_predecode'],
    'jfe_fold_decoder.sv': ['local_high', 'byte_local', 'local_hit', 'head_trap', 'window_ready', 'head_ready',
                            'output_free', 'count_ok', 'room_ok'],
    'jfe_memory_stage.sv': ['mem_leave', 'm_offset', 'ctrl_write', 'write_core_ctrl', 'halt_event', 'enter_event',
                            'ctrl_read', 'm_local_register'],
    'jfe_decode.sv': ['dec_valid'],
}


def write_kept_rtl(rtl, out):
    """Copy of the RTL with the change-point signals kept by name."""
    os.makedirs(out, exist_ok=True)
    for name in sorted(os.listdir(rtl)):
        if not name.endswith('.sv'):
            continue
        text = open(os.path.join(rtl, name)).read()
        for signal in KEPT.get(name, []):
            pattern = re.compile(r'^(\s*)(logic\b[^;\n]*\b' + signal + r'\s*;)', re.M)
            text, count = pattern.subn(r'\1(* keep *) \2', text, count=1)
            if count != 1:
                raise SystemExit(f'hooks: no declaration of {signal} in {name}')
        open(os.path.join(out, name), 'w').write(text)

# ------------------------------------------------------------------------------
# Change points
# ------------------------------------------------------------------------------
# Each hook replaces the kept signal 'replaces' by the output 'new' of its
# module. Inputs name a kept signal (k:), a routed register output (r:) or a
# new register's output (n:).
FOLD_HOOK = r'''
module hook_fold (
  input  logic        fd_step_old,
  input  logic        head_trap_old,
  input  logic        count_ok_old,
  input  logic        local_hit0,
  input  logic        fd_issue_old,
  input  logic        window_ready,
  input  logic [10:0] local_high,
  input  logic [7:0]  byte_local0,
  input  logic [3:0]  cls0,
  input  logic [2:0]  step,
  input  logic        stop_requested,
  input  logic        java_mode,
  input  logic        running,
  input  logic        wait_branch,
  input  logic        refill_wait,
  output logic        fd_step,
  output logic        head_trap_gate,
  output logic        count_ok,
  output logic        fd_trap,
  output logic        fd_issue_cycle
);
  logic [10:0] near_low;
  logic        near;
  logic        iinc;
  logic        allowed;
  logic        head_trap;

  assign near_low  = local_high - 11'd11;
  assign near      = ($signed({3'd0, byte_local0}) >= $signed(near_low)) & ($signed({3'd0, byte_local0}) < $signed(local_high));
  assign iinc      = cls0 == 4'd10;
  assign allowed   = ~stop_requested | (step != 3'd0);
  assign head_trap = iinc ? ~near : head_trap_old;

  // A stop request counts as a trap at the head for the issue logic only
  assign head_trap_gate = head_trap | ~allowed;
  assign count_ok       = count_ok_old & ~(iinc & near & ~local_hit0);
  assign fd_step        = fd_step_old & allowed & (~iinc | near);
  assign fd_trap        = java_mode & running & ~stop_requested & ~wait_branch & (step == 3'd0) & head_trap & window_ready;
  assign fd_issue_cycle = java_mode & ~(refill_wait & ~fd_step) & ~(head_trap & ~wait_branch);
endmodule
'''

MEMORY_HOOK = r"""
module hook_memory (
  input  logic        mem_leave,
  input  logic        ctrl_write,
  input  logic        m_ebreak,
  input  logic        m_ring,
  input  logic        running,
  input  logic        write_data0,
  input  logic [11:0] offset,
  output logic        flush
);
  logic halt_event;
  logic enter_event;

  // The ring's own write of 0 to RUN no longer flushes
  assign halt_event  = (mem_leave & m_ebreak) | (ctrl_write & (offset == 12'h000) & ~write_data0 & running & ~m_ring);
  assign enter_event = ctrl_write & (offset == 12'h01C) & running & ~m_ring;
  assign flush       = halt_event | enter_event;
endmodule
"""

DECODE_HOOK = r"""
module hook_decode (
  input  logic dec_valid_old,
  input  logic uop_valid,
  input  logic stop_requested,
  output logic dec_valid
);
  // A requested stop holds the native instruction in ID
  assign dec_valid = dec_valid_old & (uop_valid | ~stop_requested);
endmodule
"""

RING_HOOK = r"""
module hook_ring (
  input  logic start_old,
  input  logic enter_old,
  input  logic write_data1,
  input  logic stop_valid,
  input  logic stop_java,
  output logic start,
  output logic java_enter
);
  // A ring write of RUN and RESUME restarts at the stop point
  assign start      = start_old & (~write_data1 | (stop_valid & ~stop_java));
  assign java_enter = enter_old | (start_old & write_data1 & stop_valid & stop_java);
endmodule
"""

FETCH_HOOK = r"""
module hook_fetch (
  input  logic [31:0] boot_pc,
  input  logic [31:0] stop_pc,
  input  logic        write_data1,
  output logic [31:0] start_pc
);
  // Native fetch starts at the stop point on a resume
  assign start_pc = write_data1 ? stop_pc : boot_pc;
endmodule
"""

ENTER_HOOK = r"""
module hook_enter (
  input  logic [12:0] write_data,
  input  logic [12:0] stop_pc,
  input  logic        m_ring,
  output logic [12:0] java_enter_pc
);
  // A resume from the ring enters Java at the stop point
  assign java_enter_pc = m_ring ? stop_pc : write_data;
endmodule
"""

READ_HOOK = r"""
module hook_read (
  input  logic [31:0] result_old,
  input  logic [31:0] stop_pc,
  input  logic        stop_requested,
  input  logic        stop_valid,
  input  logic        stop_java,
  input  logic        m_load,
  input  logic        local_register,
  input  logic [11:0] offset,
  output logic [31:0] result
);
  logic read_stop_pc;
  logic read_status;

  // STOP_PC and the stop bits of CORE_STATUS read 0 in the release
  assign read_stop_pc = m_load & local_register & (offset == 12'h048);
  assign read_status  = m_load & local_register & (offset == 12'h004);

  always_comb begin
    result = read_stop_pc ? stop_pc : result_old;
    if (read_status)
      result[6:4] = {stop_java, stop_valid, stop_requested};
  end
endmodule
"""

HOOKS = [
    {
        'name': 'read',
        'source': READ_HOOK,
        'inputs': {
            'stop_pc': 'n:u_core.u_memory_stage.stop_pc[{bit}]',
            'stop_requested': 'n:u_core.u_memory_stage.stop_requested',
            'stop_valid': 'n:u_core.u_memory_stage.stop_valid',
            'stop_java': 'n:u_core.u_memory_stage.stop_java',
            'm_load': 'r:u_core.u_memory_stage.m_load',
            'local_register': 'k:u_core.u_memory_stage.m_local_register',
            'offset': 'r:u_core.u_memory_stage.m_addr[{bit}]',
        },
        'widths': {'stop_pc': 32, 'offset': 12, 'result': 32},
        'sinks': {
            'result': ('u_core.u_memory_stage.w_result[{bit}]', 'result_old'),
        },
        'outputs': {},
    },
    {
        'name': 'enter',
        'source': ENTER_HOOK,
        'inputs': {
            'write_data': 'r:u_core.u_memory_stage.m_wdata[{bit}]',
            'stop_pc': 'n:u_core.u_memory_stage.stop_pc[{bit}]',
            'm_ring': 'r:u_core.u_memory_stage.m_ring',
        },
        'widths': {'write_data': 13, 'stop_pc': 13, 'java_enter_pc': 13},
        'split': {
            'java_enter_pc': ('u_core.u_memory_stage.m_wdata[{bit}]',
                              r'R:u_core\.u_fetch_queue\.|R:u_core\.u_stack_cache\.jpc|B:u_core\.u_applet[01]\.u_macro'),
        },
        'outputs': {},
    },
    {
        'name': 'fetch',
        'source': FETCH_HOOK,
        'inputs': {
            'boot_pc': 'r:u_core.u_memory_stage.boot_pc[{bit}]',
            'stop_pc': 'n:u_core.u_memory_stage.stop_pc[{bit}]',
            'write_data1': 'r:u_core.u_memory_stage.m_wdata[1]',
        },
        'widths': {'boot_pc': 32, 'stop_pc': 32, 'start_pc': 32},
        'split': {
            'start_pc': ('u_core.u_memory_stage.boot_pc[{bit}]',
                         r'R:u_core\.u_native_fetch\.|B:u_core\.u_native[01]\.u_macro'),
        },
        'outputs': {},
    },
    {
        'name': 'ring',
        'source': RING_HOOK,
        'inputs': {
            'write_data1': 'r:u_core.u_memory_stage.m_wdata[1]',
            'stop_valid': 'n:u_core.u_memory_stage.stop_valid',
            'stop_java': 'n:u_core.u_memory_stage.stop_java',
        },
        'outputs': {
            'start': ('u_core.start', 'start_old'),
            'java_enter': ('u_core.u_memory_stage.enter_event', 'enter_old'),
        },
    },
    {
        'name': 'memory',
        'source': MEMORY_HOOK,
        'inputs': {
            'mem_leave': 'k:u_core.u_memory_stage.mem_leave',
            'ctrl_write': 'k:u_core.u_memory_stage.ctrl_write',
            'm_ebreak': 'r:u_core.u_memory_stage.m_ebreak',
            'm_ring': 'r:u_core.u_memory_stage.m_ring',
            'running': 'r:u_core.u_memory_stage.running',
            'write_data0': 'r:u_core.u_memory_stage.m_wdata[0]',
            'offset': 'r:u_core.u_memory_stage.m_addr[{bit}]',
        },
        'widths': {'offset': 12},
        'outputs': {
            'flush': ('u_core.flush', None),
        },
    },
    {
        'name': 'decode',
        'source': DECODE_HOOK,
        'inputs': {
            'uop_valid': 'r:u_core.u_fold_decoder.uop_valid',
            'stop_requested': 'n:u_core.u_memory_stage.stop_requested',
        },
        'outputs': {
            'dec_valid': ('u_core.u_decode.dec_valid', 'dec_valid_old'),
        },
    },
    {
        'name': 'fold',
        'source': FOLD_HOOK,
        'inputs': {
            'local_hit0': 'k:u_core.u_fold_decoder.local_hit[0]',
            'window_ready': 'k:u_core.u_fold_decoder.window_ready',
            'local_high': 'k:u_core.u_fold_decoder.local_high[{bit}]',
            'byte_local0': 'k:u_core.u_fold_decoder.byte_local[{bit}]',
            'cls0': 'k:u_core.window_predecode[{bit6}]',
            'step': 'r:u_core.u_fold_decoder.step[{bit}]',
            'stop_requested': 'n:u_core.u_memory_stage.stop_requested',
            'java_mode': 'r:u_core.u_trap_unit.java_mode',
            'running': 'r:u_core.u_memory_stage.running',
            'wait_branch': 'r:u_core.u_fold_decoder.wait_branch',
            'refill_wait': 'r:u_core.u_fold_decoder.refill_wait',
        },
        'widths': {'local_high': 11, 'byte_local0': 8, 'cls0': 4, 'step': 3},
        # output: (kept signal it replaces, input that takes the old value)
        'outputs': {
            'fd_step': ('u_core.fd_step', 'fd_step_old'),
            'head_trap_gate': ('u_core.u_fold_decoder.head_trap', 'head_trap_old'),
            'count_ok': ('u_core.u_fold_decoder.count_ok', 'count_ok_old'),
            'fd_trap': ('u_core.fd_trap', None),
            'fd_issue_cycle': ('u_core.fd_issue_cycle', 'fd_issue_old'),
        },
    },
]

RARE = ['u_core.start', 'u_core.u_memory_stage.enter_event', 'u_core.u_memory_stage.write_core_ctrl']

NEW_REGISTERS = r'u_core\.u_memory_stage\.stop_(requested|valid|java|pc\[\d+\])'


# ------------------------------------------------------------------------------
# Proof of matched nets
# ------------------------------------------------------------------------------
def prove(kept, routed, compiled, pairs):
    """Indices of (kept net, routed net, inverted) pairs that yosys-abc proves."""
    if not pairs:
        return set()
    lines = []
    inputs = {}
    names = {}

    def input_name(key):
        port = key[2:] if key.startswith('P:') else None
        if port in HOLDS:
            return 'const1' if HOLDS[port] else 'const0'
        if key not in inputs:
            inputs[key] = f'k{len(inputs)}'
        return inputs[key]

    def emit(model, prefix, root):
        stack = [root]
        while stack:
            net = stack[-1]
            if (prefix, net) in names:
                stack.pop()
                continue
            if net in dp.CONSTANT_NETS:
                names[(prefix, net)] = f'const{dp.CONSTANT_NETS.index(net)}'
                stack.pop()
                continue
            kind, name, pin = model.driver.get(net, ('none', '', None))
            if kind != 'gate':
                key = dp.cut_key(model, net) if net in model.cut else f'U:{prefix}:{net}'
                names[(prefix, net)] = input_name(key)
                stack.pop()
                continue
            cell, gate_inputs, outputs = model.gates[name]
            waiting = [input_net for input_net in gate_inputs.values() if (prefix, input_net) not in names]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            own = f'{prefix}{len(names)}'
            names[(prefix, net)] = own
            if cell is None:
                lines.append(f'.names {names[(prefix, gate_inputs["A"])]} {own}\n1 1')
                continue
            pins = tuple(sorted(gate_inputs))
            table = dp.gate_table(compiled[(cell.name, pin)], pins)
            header = ' '.join([names[(prefix, gate_inputs[input_pin])] for input_pin in pins] + [own])
            rows = [''.join(str((row >> index) & 1) for index in range(len(pins))) + ' 1'
                    for row in range(1 << len(pins)) if (table >> row) & 1]
            if not pins:
                rows = ['1'] if table & 1 else []
            lines.append('\n'.join([f'.names {header}'] + rows))

    outputs = []
    for index, (net, routed_net, inverted) in enumerate(pairs):
        emit(kept, 'n', net)
        emit(routed, 'r', routed_net)
        outputs.append(f'o{index}')
        rows = '11 1\n00 1' if inverted else '10 1\n01 1'
        lines.append(f'.names {names[("n", net)]} {names[("r", routed_net)]} o{index}\n{rows}')
    with tempfile.TemporaryDirectory(dir='/tmp') as folder:
        blif = os.path.join(folder, 'miter.blif')
        aig = os.path.join(folder, 'rest.aig')
        with open(blif, 'w') as file:
            file.write('.model miter\n.inputs ' + ' '.join(inputs.values()) + '\n')
            file.write('.outputs ' + ' '.join(outputs) + '\n.names const0\n.names const1\n1\n')
            file.write('\n'.join(lines) + '\n.end\n')
        script = f'read_blif {blif}; strash; &get; &fraig -x -C 1000; &sat -a -z -C 1000; &w {aig}'
        run = subprocess.run(['yosys-abc', '-q', script], capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(aig):
            raise SystemExit(f'hooks: the proof did not run: {run.stdout[-400:]}')
        with open(aig, 'rb') as file:
            header = file.readline().split()
            if header[0] != b'aig' or int(header[4]) != len(pairs):
                raise SystemExit(f'hooks: unparsed proof result {header}')
            for _ in range(int(header[3])):
                file.readline()
            literals = [int(file.readline()) for _ in range(len(pairs))]
    return {index for index, literal in enumerate(literals) if literal == 0}


class Matcher:
    def __init__(self, kept, routed, compiled):
        self.kept = kept
        self.routed = routed
        self.compiled = compiled
        self.kept_values = dp.simulate(kept, '1', HOLDS, compiled)
        # Rare kept signals get vectors that set them, in the justified words
        generator = random.Random('hooks')
        vectors = []
        for net in RARE:
            if net not in kept.driver:
                continue
            for _ in range(24):
                try:
                    cuts = dp.justify(kept, compiled, net, 1, HOLDS, generator, budget=5000)
                except dp.OutOfSteps:
                    cuts = None
                if cuts is not None:
                    vectors.append(cuts)
        forced = defaultdict(lambda: [0, 0])
        for index, cuts in enumerate(vectors[:dp.WORD * dp.JUSTIFIED_WORDS]):
            position = 1 << (dp.JUSTIFIED_BASE + index)
            for key, bit in cuts.items():
                forced[key][0 if bit else 1] |= position
        forced = {key: tuple(masks) for key, masks in forced.items()}
        self.kept_values = dp.simulate(kept, '1', HOLDS, compiled, forced)
        self.routed_values = dp.simulate(routed, '1', HOLDS, compiled, forced)
        self.mask = dp.FUNCTIONAL_MASK
        self.by_signature = defaultdict(list)
        for net, value in self.routed_values.items():
            if net not in dp.CONSTANT_NETS:
                self.by_signature[value & self.mask].append(net)
        self.cache = {}

    def matches(self, net, limit=64):
        """Routed nets proved equal (False) or complementary (True) to a kept net."""
        if net in self.cache:
            return self.cache[net]
        value = self.kept_values[net] & self.mask
        pairs = [(net, other, False) for other in self.by_signature.get(value, [])[:limit]]
        pairs += [(net, other, True) for other in self.by_signature.get(value ^ self.mask, [])[:limit]]
        proved = prove(self.kept, self.routed, self.compiled, pairs)
        found = [(pairs[index][1], pairs[index][2]) for index in sorted(proved)]
        self.cache[net] = found
        return found

    def source(self, net):
        """One routed net equal to a kept net, with its polarity."""
        found = self.matches(net)
        if not found:
            raise SystemExit(f'hooks: no routed net proved equal to {net}')
        for routed_net, inverted in found:
            if not inverted and self.routed.driver[routed_net][0] == 'register':
                return routed_net, False
        for routed_net, inverted in found:
            if not inverted:
                return routed_net, False
        return found[0]

    def roots(self, net):
        """Matches whose driver is no buffer or inverter of another match."""
        found = dict(self.matches(net))
        roots = []
        for routed_net, inverted in found.items():
            kind, name, pin = self.routed.driver[routed_net]
            if kind == 'gate' and name in self.routed.gates:
                cell, inputs, outputs = self.routed.gates[name]
                if cell is not None and (dp.is_buffer(cell) or dp.is_inverter(cell)) and \
                        list(inputs.values())[0] in found:
                    continue
            roots.append((routed_net, inverted, kind, name, pin))
        return roots


# ------------------------------------------------------------------------------
# Hook logic
# ------------------------------------------------------------------------------
def map_hook(source, name, liberty):
    """Gate-level netlist of a hook module, in the kit's cells."""
    with tempfile.TemporaryDirectory(dir='/tmp') as folder:
        path = os.path.join(folder, f'{name}.sv')
        out = os.path.join(folder, f'{name}_mapped.v')
        open(path, 'w').write(source)
        script = (f'read_verilog -sv {path}; synth -flatten -top hook_{name}; '
                  f'abc -liberty {liberty} -dont_use sg13g2_dlygate* -dont_use sg13g2_sighold '
                  f'-dont_use sg13g2_lgcp* -dont_use sg13g2_slgcp* -dont_use sg13g2_IOPad*; '
                  f'opt_clean -purge; write_verilog -noattr -noexpr {out}')
        run = subprocess.run(['yosys', '-q', '-p', script], capture_output=True, text=True)
        if run.returncode != 0:
            raise SystemExit(f'hooks: mapping of {name} failed: {run.stderr[-600:]}')
        return dp.Netlist(out)


def database_name(name):
    return dp.database_name(name)


class Edits:
    def __init__(self):
        self.nets = []
        self.instances = []        # (name, cell)
        self.connects = []         # (instance, pin, net)
        self.deleted = []
        self.counter = 0
        self.notes = []

    def net(self, stem):
        self.counter += 1
        name = f'eco_hook_net_{stem}_{self.counter}'
        self.nets.append(name)
        return name

    def prune(self, cells):
        """Hook cells whose output reaches no load go, with their nets."""
        while True:
            used = defaultdict(int)
            outputs = {}
            for instance, pin, net in self.connects:
                cell = dict(self.instances).get(instance)
                if cell is not None and cells[cell].directions.get(pin) == 'output':
                    outputs[instance] = net
                else:
                    used[net] += 1
            idle = {instance for instance, net in outputs.items()
                    if instance.startswith('eco_hook_cell_') and net in self.nets and not used[net]}
            if not idle:
                return
            idle_nets = {outputs[instance] for instance in idle}
            self.instances = [(name, cell) for name, cell in self.instances if name not in idle]
            self.connects = [connect for connect in self.connects if connect[0] not in idle]
            self.nets = [net for net in self.nets if net not in idle_nets]

    def write(self, path, sources):
        # The procs of derive_patch.py's edit files, taken from an empty one
        empty = type('Empty', (), {'nets': [], 'instances': [], 'rewires': [], 'bridges': [],
                                   'deleted_instances': [], 'deleted_nets': []})()
        with tempfile.TemporaryDirectory(dir='/tmp') as folder:
            dp.write_tcl(empty, os.path.join(folder, 'empty.tcl'), '')
            header = open(os.path.join(folder, 'empty.tcl')).read()
        header = header[header.index('set eco_block'):header.index('# ----', header.index('proc eco_create'))]
        lines = ['# ' + '-' * 78,
                 '# hook_edits.tcl : netlist edits at the change points, generated by hooks.py',
                 '# ' + '-' * 78,
                 f'# Generated from {sources}; do not edit.', '', header.rstrip(), '']
        lines += [f'# {note}' for note in self.notes] + ['']
        for net in self.nets:
            lines.append(f'odb::dbNet_create $eco_block {database_name(net)}')
        for name, cell in self.instances:
            lines.append(f'eco_create {database_name(name)} {cell}')
        for instance, pin, net in self.connects:
            lines.append(f'eco_connect {database_name(instance)} {{{pin}}} {database_name(net)}')
        for instance in self.deleted:
            lines.append(f'eco_delete_inst {database_name(instance)}')
        lines.append(f'puts "eco: hooks: {len(self.instances)} cells added, {len(self.deleted)} removed"')
        open(path, 'w').write('\n'.join(lines) + '\n')


def split_loads(routed, net, pattern):
    """Loads of a net whose fanout reaches only sinks that match pattern."""
    moved = []
    kept_loads = []
    for instance, pin in routed.loads.get(net, []):
        sinks = set()
        work = [(instance, pin)]
        seen = set()
        while work:
            load, load_pin = work.pop()
            if load in seen:
                continue
            seen.add(load)
            if load in routed.gates:
                cell, inputs, outputs = routed.gates[load]
                for output in outputs.values():
                    work.extend(routed.loads.get(output, []))
            else:
                register = dp.register_name(load)
                sinks.add(f'R:{register}' if register in routed.registers else f'B:{load}')
        if sinks and all(re.match(pattern, sink) for sink in sinks):
            moved.append((instance, pin))
        elif not instance.startswith('ANTENNA') and not routed.netlist.instances[instance][0].startswith('sg13g2_antenna'):
            kept_loads.append((instance, pin))
    return moved, kept_loads


def trace_root(routed, net):
    """Clock or reset net above its buffer tree."""
    while True:
        kind, name, pin = routed.driver.get(net, ('none', '', None))
        if kind != 'gate' or name not in routed.gates:
            return net
        cell, inputs, outputs = routed.gates[name]
        if cell is None or not dp.is_buffer(cell):
            return net
        net = list(inputs.values())[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--write-kept-rtl', nargs=2, metavar=('RTL', 'OUT'),
                        help='write the copy of the RTL with the change points kept, and stop')
    parser.add_argument('--kept', help='release synthesis with the change points kept')
    parser.add_argument('--routed', help='netlist written from the routed database')
    parser.add_argument('--new', help='synthesis of the patched RTL')
    parser.add_argument('--liberty', action='append')
    parser.add_argument('--tcl')
    parser.add_argument('--report')
    arguments = parser.parse_args()
    if arguments.write_kept_rtl:
        write_kept_rtl(*arguments.write_kept_rtl)
        return
    for option in ('kept', 'routed', 'new', 'liberty', 'tcl', 'report'):
        if not getattr(arguments, option):
            parser.error(f'--{option} is required')
    sys.setrecursionlimit(100000)

    cells = {}
    for path in arguments.liberty:
        dp.read_liberty(path, cells)
    kept = dp.Model(dp.Netlist(arguments.kept), cells, 'kept')
    routed = dp.Model(dp.Netlist(arguments.routed), cells, 'routed')
    new = dp.Model(dp.Netlist(arguments.new), cells, 'new')
    compiled = dp.compile_cells([kept, routed])
    matcher = Matcher(kept, routed, compiled)
    edits = Edits()
    report = []

    # New registers, clocked and reset as their module's running register
    reference = routed.netlist.instances[routed.registers['u_core.u_memory_stage.running']][1]
    clock = trace_root(routed, reference['CLK'])
    reset = trace_root(routed, reference['RESET_B'])
    new_outputs = {}
    for register, instance in sorted(new.registers.items()):
        if register in routed.registers or not re.fullmatch(NEW_REGISTERS, register):
            continue
        cell, connections = new.netlist.instances[instance]
        output = edits.net('q')
        new_outputs[register] = output
        edits.instances.append((instance, cell))
        edits.connects += [(instance, 'CLK', clock), (instance, 'RESET_B', reset), (instance, 'Q', output),
                           (instance, 'D', output)]
    report.append(f'New registers: {len(new_outputs)} (next state left to the cone copy)')

    liberty = arguments.liberty[0]
    for hook in HOOKS:
        mapped = map_hook(hook['source'], hook['name'], liberty)
        bindings = {}
        # Inputs
        for port, spec in hook['inputs'].items():
            width = hook.get('widths', {}).get(port, 1)
            for bit in range(width):
                kind, name = spec.split(':', 1)
                name = name.format(bit=bit, bit6=bit + 6)
                port_bit = f'{port}[{bit}]' if width > 1 else port
                if kind == 'r':
                    if name not in routed.driver:
                        raise SystemExit(f'hooks: no routed net {name}')
                    bindings[port_bit] = (name, False)
                elif kind == 'n':
                    bindings[port_bit] = (new_outputs[name], False)
                else:
                    bindings[port_bit] = matcher.source(name)
                if bindings[port_bit][1]:
                    inverter = f'eco_hook_cell_inv_{edits.counter + 1}'
                    output = edits.net('inv')
                    edits.instances.append((inverter, 'sg13g2_inv_1'))
                    edits.connects += [(inverter, 'A', bindings[port_bit][0]), (inverter, 'Y', output)]
                    bindings[port_bit] = (output, False)
                report.append(f'  {hook["name"]}.{port_bit} <- {spec} = {bindings[port_bit]}')
        # Outputs: each root of the replaced signal moves to a new net
        hook_outputs_missing = set()
        for port, (template, old_port) in hook.get('sinks', {}).items():
            width = hook.get('widths', {}).get(port, 1)
            for bit in range(width):
                port_bit = f'{port}[{bit}]' if width > 1 else port
                old_bit = f'{old_port}[{bit}]' if width > 1 else old_port
                register = template.format(bit=bit)
                instance = routed.registers[register]
                value = edits.net(port)
                bindings[old_bit] = (routed.sinks[f'R:{register}:D'], False)
                bindings[port_bit] = (value, False)
                edits.connects.append((instance, 'D', value))
            report.append(f'  {port}: next state of {width} registers {template}')
        for port, (template, pattern) in hook.get('split', {}).items():
            width = hook.get('widths', {}).get(port, 1)
            for bit in range(width):
                port_bit = f'{port}[{bit}]' if width > 1 else port
                net = template.format(bit=bit)
                value = edits.net(f'{port}')
                bindings[port_bit] = (value, False)
                moved, kept_loads = split_loads(routed, net, pattern)
                for instance, pin in moved:
                    edits.connects.append((instance, pin, value))
                report.append(f'  {port_bit}: {len(moved)} loads of {net} moved, {len(kept_loads)} kept')
        for port, (signal, old_port) in hook['outputs'].items():
            roots = sorted(matcher.roots(signal), key=lambda root: (root[1], root[0]))
            if not roots:
                # Left to the cone copy
                report.append(f'  {signal}: no routed net proved equal, not hooked')
                hook_outputs_missing.add(port)
                continue
            report.append(f'  {signal}: roots {[(net, inverted) for net, inverted, *_ in roots]}')
            first = None
            for routed_net, inverted, kind, name, pin in roots:
                if kind != 'gate':
                    raise SystemExit(f'hooks: {signal} root {routed_net} is not driven by a gate')
                if first is None and not old_port:
                    first = (routed_net, inverted, None)
                    edits.deleted.append(name)
                    continue
                old = edits.net(f'{port}_old')
                edits.connects.append((name, pin, old))
                if first is None:
                    first = (routed_net, inverted, old)
                else:
                    # A second root takes the new value through its own cell
                    buffer = f'eco_hook_cell_{port}_copy_{edits.counter}'
                    edits.instances.append((buffer, 'sg13g2_inv_1' if inverted != first[1] else 'sg13g2_buf_1'))
                    edits.connects += [(buffer, 'A', first[0]), (buffer, 'Y' if inverted != first[1] else 'X',
                                                                  routed_net)]
                    edits.deleted.append(name)
                    edits.notes.append(f'{signal}: {routed_net} follows {first[0]}, its driver {name} goes')
            routed_net, inverted, old = first
            if inverted:
                # The root holds the complement: old value and new value each through an inverter
                value = edits.net(f'{port}_new')
                inverter = f'eco_hook_cell_{port}_out_{edits.counter}'
                edits.instances.append((inverter, 'sg13g2_inv_1'))
                edits.connects += [(inverter, 'A', value), (inverter, 'Y', routed_net)]
                if old_port:
                    old_value = edits.net(f'{port}_old_true')
                    inverter = f'eco_hook_cell_{port}_in_{edits.counter}'
                    edits.instances.append((inverter, 'sg13g2_inv_1'))
                    edits.connects += [(inverter, 'A', old), (inverter, 'Y', old_value)]
                    old = old_value
                routed_net = value
            if old_port:
                bindings[old_port] = (old, False)
            bindings[port] = (routed_net, False)
        # Cells of the mapped module
        internal = {}
        for instance, (cell, connections) in mapped.instances.items():
            name = f'eco_hook_cell_{hook["name"]}_{len(edits.instances)}'
            edits.instances.append((name, cell))
            for pin, net in connections.items():
                if net in hook_outputs_missing:
                    if net not in internal:
                        internal[net] = edits.net(hook['name'])
                    edits.connects.append((name, pin, internal[net]))
                elif net in bindings:
                    target, inverted = bindings[net]
                    if inverted:
                        raise SystemExit(f'hooks: complement of {net} not handled')
                    edits.connects.append((name, pin, target))
                else:
                    if net not in internal:
                        internal[net] = edits.net(hook['name'])
                    edits.connects.append((name, pin, internal[net]))
        for left, right in mapped.assigns:
            raise SystemExit(f'hooks: mapped {hook["name"]} has an assign {left} = {right}')
        report.append(f'Hook {hook["name"]}: {len(mapped.instances)} cells')

    before = len(edits.instances)
    edits.prune(cells)
    report.append(f'Hook cells without load removed: {before - len(edits.instances)}')
    edits.write(arguments.tcl, f'{arguments.kept} and {arguments.new} against {arguments.routed}')
    open(arguments.report, 'w').write('Hook edits, generated by hooks.py\n\n' + '\n'.join(report) + '\n')
    print('\n'.join(report))


if __name__ == '__main__':
    main()
