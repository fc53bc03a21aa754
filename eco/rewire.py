# ------------------------------------------------------------------------------
# rewire.py : change points of a netlist patch, gated in place
# ------------------------------------------------------------------------------
"""Rewire the routed netlist at the points where the new synthesis gates an
old signal, before the cone copy of derive_patch.py.

A gated signal is a new net whose signature matches no routed net but which
matches one with every new register held at 0. Its small cone is copied and
the old net's loads move to the copy, all of them or only those whose
fan-out reaches the sinks that differ. A gate that joins an old net with new
logic in the fan-in of a differing sink is tried the same way. A move stays
only when a new simulation of the routed netlist, in every vector set,
shows that it mends sinks and breaks none. The cone copy then reuses the
rewired logic wherever the signatures agree.

A signature says nothing about an input condition that the vectors seldom
reach. No rewire is made whose copied cone or moved loads carry a net that
is rare in the random vectors, nor one whose moved loads reach a sink that
is copied with its whole cone.
"""

import os
import sys
import time
from collections import defaultdict, deque

import derive_patch as derive

# A load whose fan-out passes this many gates is not split
REACH_LIMIT = 40000

# A net at one value on fewer than this share of the random vectors is rare
RARE_SHARE = 0.01


class Rewire:
    def __init__(self, patch):
        self.patch = patch
        self.new = patch.new
        self.routed = patch.routed
        self.compiled = patch.compiled
        self.cells = patch.new.cells
        self.original_by_value = patch.index.by_value
        self.accepted = []       # (new net, old nets, copy, loads moved, sinks fixed, cells)
        self.rejected = set()
        self.trials = 0
        self.eco_gates = set()
        self.forced = set(patch.full_cone)
        self.reach_rejected = 0
        self.rare_rejected = 0
        self.pin_sink = {}
        for key, net in self.routed.sinks.items():
            kind, name, pin = key.split(':', 2)
            instance = self.routed.registers[name] if kind == 'R' else name
            self.pin_sink[(instance, pin)] = key

    # --------------------------------------------------------------------------
    # Signatures
    # --------------------------------------------------------------------------
    def placeholders(self):
        """Output nets of new registers, named for now and renamed after the build."""
        self.pending = {}
        added = sorted(set(self.new.registers) - set(self.routed.registers))
        for register in added:
            instance = self.new.registers[register]
            cell_name, connections = self.new.netlist.instances[instance]
            outputs = {}
            for pin in connections:
                if self.cells[cell_name].directions.get(pin) != 'output':
                    continue
                net = f'eco_pending_{len(self.pending)}'
                outputs[pin] = net
                self.pending[net] = (register, pin)
                self.routed.cut[net] = f'R:{register}:{pin}'
                self.routed.driver[net] = ('register', instance, pin)
            self.patch.new_registers[register] = outputs
        self.added = added

    def held_signatures(self):
        """New netlist with every new register at 0 (its inverted output at 1)."""
        values = dict(self.new_values)
        for register in self.added:
            instance = self.new.registers[register]
            for pin, net in self.new.netlist.instances[instance][1].items():
                if pin in self.patch.new_registers[register]:
                    values[net] = derive.MASK if pin.endswith('_N') else 0
        for name in self.new.order:
            cell, inputs, outputs = self.new.gates[name]
            if cell is None:
                values[outputs['X']] = values.get(inputs['A'], 0)
                continue
            arguments = {f'v_{pin}': values.get(net, 0) for pin, net in inputs.items()}
            arguments['M'] = derive.MASK
            for pin, net in outputs.items():
                function = self.compiled[(cell.name, pin)]
                values[net] = function(**{key: arguments.get(key, 0) for key in function.names})
        return values

    def register_values(self, new_values, values):
        """Output values of the new registers in the routed netlist's values."""
        for placeholder, (register, pin) in self.pending.items():
            instance = self.new.registers[register]
            values[placeholder] = new_values[self.new.netlist.instances[instance][1][pin]]

    def differing(self, values, new_values=None):
        new_values = new_values or self.new_values
        mask = derive.FUNCTIONAL_MASK
        result = set()
        for key, net in self.new.sinks.items():
            routed_net = self.routed.sinks.get(key)
            if routed_net is None:
                continue
            if (new_values[net] ^ values.get(routed_net, 0)) & mask:
                result.add(key)
        return result - self.forced

    # --------------------------------------------------------------------------
    # Change points
    # --------------------------------------------------------------------------
    def candidates(self, differing):
        """Most upstream change points, each with the routed nets of its old
        function, in the new netlist's order. A gated net is one that equals
        an old net with the new registers at 0. A gate that takes an old net
        and new logic, in the fan-in of a differing sink, is tried after them
        with the old net as the one it replaces."""
        gated = []
        mixed = []
        below = set()
        below_mixed = set()
        current = set(self.values.values())
        wanted = set()
        work = deque(self.new.sinks[key] for key in differing)
        while work:
            net = work.popleft()
            if net in wanted:
                continue
            wanted.add(net)
            kind, name, _ = self.new.driver.get(net, ('none', '', None))
            if kind == 'gate':
                work.extend(self.new.gates[name][1].values())
        for name in self.new.order:
            cell, inputs, outputs = self.new.gates[name]
            downstream = any(net in below for net in inputs.values())
            downstream_mixed = any(net in below_mixed for net in inputs.values())
            for pin, net in outputs.items():
                if downstream:
                    below.add(net)
                if downstream_mixed:
                    below_mixed.add(net)
                value = self.new_values[net]
                if net in self.rejected or value in current or not derive.informative(value):
                    continue
                held = self.held[net]
                if not downstream and held != value and derive.informative(held):
                    old_nets = self.unchanged(held)
                    if old_nets:
                        gated.append((net, old_nets, True))
                        below.add(net)
                        continue
                if downstream_mixed or net not in wanted or cell is None:
                    continue
                old = [input_net for input_net in inputs.values() if self.old_net(input_net)]
                if not old or len(old) == len(inputs):
                    continue
                for input_net in old:
                    old_nets = self.unchanged(self.new_values[input_net])
                    if old_nets:
                        mixed.append((net, old_nets, False))
                below_mixed.add(net)
        return gated + mixed

    def old_net(self, net):
        return self.patch.trusted.get(net) and self.patch.match.get(net) is not None and \
            derive.informative(self.new_values.get(net, 0))

    def unchanged(self, value):
        return [old for old in self.original_by_value.get(value, [])
                if self.values.get(old) == self.original.get(old)]

    def is_buffer_load(self, instance, group):
        gate = self.routed.gates.get(instance)
        if gate is None or not derive.is_buffer(gate[0]):
            return None
        output = next(iter(gate[2].values()))
        return output if output in group else None

    def functional_loads(self, net):
        loads = []
        for instance, pin in self.routed.loads.get(net, []):
            if instance in self.routed.gates or (instance, pin) in self.pin_sink:
                loads.append((instance, pin))
        return loads

    def reach(self, instance, pin):
        """Sinks in the fan-out of one load pin, or None past the limit."""
        if (instance, pin) in self.pin_sink:
            return {self.pin_sink[(instance, pin)]}
        sinks = set()
        seen = {instance}
        work = deque([instance])
        while work:
            name = work.popleft()
            gate = self.routed.gates.get(name)
            if gate is None:
                continue
            for net in gate[2].values():
                for load in self.routed.loads.get(net, []):
                    key = self.pin_sink.get(load)
                    if key is not None:
                        sinks.add(key)
                    elif load[0] not in seen and load[0] in self.routed.gates:
                        seen.add(load[0])
                        work.append(load[0])
                        if len(seen) > REACH_LIMIT:
                            return None
        return sinks

    def load_sets(self, old_nets, differing, every=True):
        """Loads to move: every load, those that reach only differing sinks,
        and those that reach any differing sink."""
        group = set(old_nets)
        roots = [net for net in old_nets
                 if not (self.routed.driver.get(net, ('none',))[0] == 'gate' and
                         self.is_buffer_load(self.routed.driver[net][1], group))]
        every_load = [load for net in roots for load in self.functional_loads(net)]
        only = []
        touching = []
        work = deque(roots)
        while work:
            net = work.popleft()
            for load in self.functional_loads(net):
                buffer_output = self.is_buffer_load(load[0], group)
                sinks = self.reach(*load)
                if sinks is None:
                    if buffer_output:
                        work.append(buffer_output)
                    continue
                hits = sinks & differing
                if not hits:
                    continue
                if sinks <= differing:
                    only.append(load)
                    touching.append(load)
                elif buffer_output:
                    work.append(buffer_output)
                else:
                    touching.append(load)
        options = []
        for loads in ([every_load] if every else []) + [only, touching]:
            if loads and loads not in options:
                options.append(loads)
        return options

    # --------------------------------------------------------------------------
    # Trial edits
    # --------------------------------------------------------------------------
    def add_gates(self, instances):
        added = []
        for name, cell_name, connections in instances:
            cell = self.cells[cell_name]
            inputs = {}
            outputs = {}
            for pin, net in connections.items():
                if cell.directions.get(derive.base_pin(pin)) == 'output':
                    outputs[pin] = net
                else:
                    inputs[pin] = net
            key = f'<eco {name}>'
            self.routed.gates[key] = (cell, inputs, outputs)
            for pin, net in outputs.items():
                self.routed.driver[net] = ('gate', key, pin)
            for pin, net in inputs.items():
                self.routed.loads[net].append((key, pin))
            self.eco_gates.add(key)
            added.append(key)
        return added

    def remove_gates(self, keys):
        for key in keys:
            cell, inputs, outputs = self.routed.gates.pop(key)
            for pin, net in outputs.items():
                del self.routed.driver[net]
            for pin, net in inputs.items():
                self.routed.loads[net].remove((key, pin))
            self.eco_gates.discard(key)

    def move(self, loads, target):
        moved = []
        for instance, pin in loads:
            source = self.pin_net(instance, pin)
            gate = self.routed.gates.get(instance)
            if gate is not None:
                gate[1][pin] = target
            key = self.pin_sink.get((instance, pin))
            if key is not None:
                self.routed.sinks[key] = target
            self.routed.loads[source].remove((instance, pin))
            self.routed.loads[target].append((instance, pin))
            moved.append((instance, pin, source, target))
        return moved

    def pin_net(self, instance, pin):
        gate = self.routed.gates.get(instance)
        if gate is not None:
            return gate[1][pin]
        return self.routed.sinks[self.pin_sink[(instance, pin)]]

    def undo_moves(self, moved):
        for instance, pin, source, target in reversed(moved):
            self.move([(instance, pin)], source)

    def refresh(self):
        """Matching of the new nets against the routed netlist as it now stands."""
        self.patch.index = derive.Routed(self.routed, self.values, self.compiled)
        self.patch.rare_new = []
        self.patch.blocked = set()
        self.patch.match_nets()

    def update(self, start, values):
        """Values of the fan-out of the given gates; a loop raises ValueError."""
        cone = set()
        work = deque(start)
        while work:
            name = work.popleft()
            if name in cone or name not in self.routed.gates:
                continue
            cone.add(name)
            for net in self.routed.gates[name][2].values():
                work.extend(instance for instance, _ in self.routed.loads.get(net, []))
        users = defaultdict(list)
        pending = {}
        for name in cone:
            count = 0
            for net in set(self.routed.gates[name][1].values()):
                kind, driver, _ = self.routed.driver.get(net, ('none', '', None))
                if kind == 'gate' and driver in cone:
                    count += 1
                    users[net].append(name)
            pending[name] = count
        ready = deque(name for name, count in pending.items() if count == 0)
        overlay = {}
        evaluated = 0
        while ready:
            name = ready.popleft()
            evaluated += 1
            cell, inputs, outputs = self.routed.gates[name]
            if cell is None:
                source = inputs['A']
                overlay[outputs['X']] = overlay.get(source, values.get(source, 0))
            else:
                arguments = {f'v_{pin}': overlay.get(net, values.get(net, 0)) for pin, net in inputs.items()}
                arguments['M'] = derive.MASK
                for pin, net in outputs.items():
                    function = self.compiled[(cell.name, pin)]
                    overlay[net] = function(**{key: arguments.get(key, 0) for key in function.names})
            for net in outputs.values():
                for user in users.get(net, []):
                    pending[user] -= 1
                    if pending[user] == 0:
                        ready.append(user)
        if evaluated != len(cone):
            raise ValueError('combinational loop')
        return overlay, cone

    def recount(self, overlay, cone, moved, differing, new_values=None, values=None):
        mask = derive.FUNCTIONAL_MASK
        keys = {self.pin_sink[(instance, pin)] for instance, pin, _, _ in moved
                if (instance, pin) in self.pin_sink}
        for name in cone:
            for net in self.routed.gates[name][2].values():
                keys.update(self.pin_sink[load] for load in self.routed.loads.get(net, [])
                            if load in self.pin_sink)
        new_values = new_values or self.new_values
        values = values or self.values
        after = set(differing)
        for key in keys:
            net = self.new.sinks.get(key)
            if net is None:
                continue
            routed_net = self.routed.sinks[key]
            value = overlay.get(routed_net, values.get(routed_net, 0))
            if (new_values[net] ^ value) & mask:
                after.add(key)
            else:
                after.discard(key)
        return after

    def confirm(self, start, cone, moved):
        """The same edit in every further vector set, where it must break no
        sink either. None when it does."""
        results = []
        for (new_values, values), differing in zip(self.further, self.further_differing):
            overlay, _ = self.update(start, values)
            after = self.recount(overlay, cone, moved, differing, new_values, values)
            if after - differing:
                return None
            results.append((overlay, after))
        return results

    def rare(self, value):
        """At one value on under RARE_SHARE of the random, unjustified words"""
        bits = derive.JUSTIFIED_BASE
        ones = (value & ((1 << bits) - 1)).bit_count()
        return min(ones, bits - ones) < RARE_SHARE * bits

    def reaches_forced(self, loads):
        for load in loads:
            sinks = self.reach(*load)
            if sinks is None or sinks & self.forced:
                return True
        return False

    def rare_edit(self, instances, moved, overlay):
        """A rare net in the copied cone, at its inputs or after a moved load."""
        nets = set()
        for _, _, connections in instances:
            nets.update(connections.values())
        for instance, pin, source, target in moved:
            nets.update((source, target))
            gate = self.routed.gates.get(instance)
            if gate is not None:
                nets.update(gate[2].values())
        for net in nets:
            if net in derive.CONSTANT_NETS:
                continue
            if self.rare(overlay.get(net, self.values.get(net, 0))):
                return True
        return False

    def try_point(self, net, old_nets, differing, every=True):
        patch = self.patch
        mark = (len(patch.instances), len(patch.nets), patch.counter, dict(patch.resolved))
        try:
            copy = patch.resolve(net)
        except SystemExit:
            copy = None
        # A mixed change point may hold the old net's complement
        if copy is not None and not every and \
                (self.new_values[net] ^ self.values[old_nets[0]]).bit_count() > derive.WIDTH // 2:
            inverted = patch.name('net')
            patch.nets.append(inverted)
            patch.instances.append((patch.name('cell'), 'sg13g2_inv_1', {'A': copy, 'Y': inverted}))
            copy = inverted
        if copy is not None and copy not in old_nets:
            gates = self.add_gates(patch.instances[mark[0]:])
            for loads in self.load_sets(old_nets, differing, every):
                if self.forced and self.reaches_forced(loads):
                    self.reach_rejected += 1
                    continue
                moved = self.move(loads, copy)
                self.trials += 1
                start = gates + [instance for instance, _, _, _ in moved]
                try:
                    overlay, cone = self.update(start, self.values)
                except ValueError:
                    self.undo_moves(moved)
                    continue
                after = self.recount(overlay, cone, moved, differing)
                fixed = differing - after
                broken = after - differing
                further = []
                if fixed and not broken:
                    further = self.confirm(start, cone, moved)
                if fixed and not broken and further is not None and \
                        self.rare_edit(patch.instances[mark[0]:], moved, overlay):
                    self.rare_rejected += 1
                    further = None
                if fixed and not broken and further is not None:
                    self.values.update(overlay)
                    for (new_values, values), (extra, extra_after) in zip(self.further, further):
                        values.update(extra)
                    self.further_differing = [extra_after for _, extra_after in further]
                    self.copied = len(patch.instances) - mark[0]
                    return copy, moved, fixed, after
                self.undo_moves(moved)
            self.remove_gates(gates)
        del patch.instances[mark[0]:]
        del patch.nets[mark[1]:]
        patch.counter = mark[2]
        patch.resolved = mark[3]
        return None

    # --------------------------------------------------------------------------
    # Steps
    # --------------------------------------------------------------------------
    def run(self):
        start = time.time()
        patch = self.patch
        patch.match_nets()
        self.changed_before = patch.compare_sinks()
        self.placeholders()
        self.new_values = patch.new_values
        self.held = self.held_signatures()
        self.values = patch.index.values
        self.register_values(self.new_values, self.values)
        self.original = dict(self.values)

        # Further vector sets, where the patch has them, follow every edit
        self.further = getattr(patch, 'further', [])
        for new_values, values in self.further:
            self.register_values(new_values, values)
        self.further_differing = [self.differing(values, new_values) for new_values, values in self.further]
        self.refresh()
        differing = self.differing(self.values)
        self.differing_before = set(differing)
        print(f'rewire: {len(differing)} sinks differ before rewiring, '
              f'{[len(other) for other in self.further_differing]} in the further vector sets', file=sys.stderr)
        while differing:
            progress = False
            for net, old_nets, every in self.candidates(differing):
                result = self.try_point(net, old_nets, differing, every)
                if result is None:
                    self.rejected.add(net)
                    continue
                copy, moved, fixed, differing = result
                self.accepted.append((net, old_nets, copy, moved, sorted(fixed), self.copied))
                print(f'rewire: {old_nets[0]} -> {copy} ({net}), {self.copied} cells, {len(moved)} loads, '
                      f'{len(fixed)} sinks fixed, {len(differing)} differ', file=sys.stderr)
                self.refresh()
                progress = True
                break
            if not progress:
                break
        self.routed._order()
        self.differing_after = differing
        self.time = time.time() - start
        self.seed_matches()
        patch.rare_new = []
        patch.blocked = set()

    def seed_matches(self):
        """New nets that now have a routed counterpart in the rewired logic are
        reused there by the cone copy."""
        patch = self.patch
        for net, result in list(patch.resolved.items()):
            if isinstance(net, tuple):
                continue
            if self.values.get(result) != self.new_values.get(net):
                del patch.resolved[net]
        # Nets of the rewired logic: the copies and the fan-out of every moved load
        reached = set()
        work = deque(instance for _, _, _, loads, _, _ in self.accepted for instance, _, _, _ in loads)
        work.extend(self.eco_gates)
        while work:
            name = work.popleft()
            gate = self.routed.gates.get(name)
            if gate is None:
                continue
            for net in gate[2].values():
                if net in reached:
                    continue
                reached.add(net)
                work.extend(instance for instance, _ in self.routed.loads.get(net, []))
        affected = {}
        for net in reached:
            value = self.values.get(net)
            if net not in self.pending and derive.informative(value) and not self.patch.index.clock_net(net):
                affected.setdefault(value, []).append(net)
        for nets in affected.values():
            nets.sort(key=patch.index.preference)
        self.seeded = 0
        for key, net in self.new.sinks.items():
            routed_net = self.routed.sinks.get(key)
            value = self.new_values.get(net)
            if routed_net is None or net in patch.resolved or not derive.informative(value):
                continue
            if routed_net in reached and self.values.get(routed_net) == value and \
                    self.agrees(net, routed_net, derive.FUNCTIONAL_MASK):
                patch.resolved[net] = routed_net
                self.seeded += 1
        for name in self.new.order:
            for net in self.new.gates[name][2].values():
                value = self.new_values[net]
                if net in patch.resolved or net in patch.blocked or value not in affected:
                    continue
                if patch.trusted.get(net) and patch.match.get(net):
                    continue
                reused = [routed_net for routed_net in affected[value] if self.agrees(net, routed_net, derive.MASK)]
                if reused:
                    patch.resolved[net] = reused[0]
                    self.seeded += 1

    def agrees(self, net, routed_net, mask):
        return all(not ((new_values.get(net, 0) ^ values.get(routed_net, 0)) & mask)
                   for new_values, values in self.further)

    def finish(self, path):
        """Real names of the new registers' outputs, and the rewires' report."""
        patch = self.patch
        names = {net: patch.new_registers[register][pin] for net, (register, pin) in self.pending.items()}
        patch.instances = [(name, cell, {pin: names.get(net, net) for pin, net in connections.items()})
                           for name, cell, connections in patch.instances]
        own = [(instance, pin, old, names.get(new, new))
               for _, _, _, loads, _, _ in self.accepted for instance, pin, old, new in loads]
        sink_edits = [(instance, pin, old, names.get(new, new)) for instance, pin, old, new in patch.rewires]

        # A sink pin that the build rewires again takes only its last net
        overridden = {(instance, pin) for instance, pin, _, _ in sink_edits}
        own = [edit for edit in own if (edit[0], edit[1]) not in overridden]
        patch.rewires = sink_edits + own
        self.write(path, own, names)

    def write(self, path, own, names):
        lines = [
            'Change points rewired before the cone copy, generated by eco/rewire.py',
            '',
            f'{"Item":<44} {"Count":>8}',
            f'{"Sinks changed before rewiring":<44} {len(self.changed_before):>8}',
            f'{"Sinks whose signature differs before":<44} {len(self.differing_before):>8}',
            f'{"Sinks whose signature differs after":<44} {len(self.differing_after):>8}',
            f'{"Change points rewired":<44} {len(self.accepted):>8}',
            f'{"Change points tried and left":<44} {len(self.rejected):>8}',
            f'{"Simulations of trial edits":<44} {self.trials:>8}',
            f'{"Load pins moved":<44} {len(own):>8}',
            f'{"Sinks copied with their whole cone":<44} {len(self.forced):>8}',
            f'{"Trials left: loads reach such a sink":<44} {self.reach_rejected:>8}',
            f'{"Trials left: a rare net (under 1%)":<44} {self.rare_rejected:>8}',
            f'{"New nets reused in the rewired logic":<44} {self.seeded:>8}',
            '',
            'Rewires (old net -> new net, new synthesis net, loads moved, sinks fixed):',
        ]
        for net, old_nets, copy, moved, fixed, copied in self.accepted:
            lines.append(f'  {old_nets[0]} -> {names.get(copy, copy)} ({net}), {copied} cells, '
                         f'{len(moved)} loads, {len(fixed)} sinks fixed')
            lines += [f'      load {instance} {pin} from {source}' for instance, pin, source, _ in moved]
            lines += [f'      fixed {key}' for key in fixed]
        lines += ['', 'Sinks that still differ after rewiring:']
        lines += [f'  {key}' for key in sorted(self.differing_after)]
        lines += ['', f'Run time: {self.time:.1f} s']
        with open(path, 'w') as file:
            file.write('\n'.join(lines) + '\n')


def build(patch, report):
    """Rewire the change points, then the patch's own build."""
    rewire = Rewire(patch)
    rewire.run()
    patch.build()
    rewire.finish(os.path.splitext(report)[0] + '_rewires.txt')
