"""Bit-parallel random simulation of a flat netlist against its Liberty cells.

Every boundary value (input port, register state, output of a macro or clock gate) is
drawn from a hash of its name, so two netlists that share names see the same values.
"""

import fnmatch
import hashlib
import re

import liberty
from netlist import CONST0, CONST1

ROUND_BITS = 2048

# Widest support compared exactly, and the rows of one slice of its truth table
PROOF_LIMIT = 24
SLICE = 20


class DesignError(Exception):
    pass


def _words(name, rounds, seed):
    """Boundary value by round: unbiased, leaning to 0 or 1 by the name's hash, then every
    signal leaning hard to 0 and every signal leaning hard to 1. The hard rounds reach
    functions that random values hold nearly constant, such as the OR of a sum's upper bits."""
    total = 0
    size = ROUND_BITS // 8
    for index in range(rounds):
        digest = hashlib.shake_128(f'{seed}:{index}:{name}'.encode()).digest(size * 6)
        words = [int.from_bytes(digest[k * size:(k + 1) * size], 'little') for k in range(6)]
        kind = index % 4
        lean = digest[0] % 3 if kind == 1 else 0
        if kind == 2:
            word = words[0] & words[1] & words[2] & words[3] & words[4] & words[5]
        elif kind == 3:
            word = words[0] | words[1] | words[2] | words[3] | words[4] | words[5]
        elif lean == 1:
            word = words[0] & words[1] & words[2]
        elif lean == 2:
            word = words[0] | words[1] | words[2]
        else:
            word = words[0]
        total |= word << (index * ROUND_BITS)
    return total


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


class Design:
    def __init__(self, module, cells, hold=None, ignore_ports=(), ignore_instances=(), ignore_pins=()):
        self.module = module
        self.cells = cells
        self.hold = hold or {}
        self.ignore_ports = ignore_ports
        self.ignore_instances = ignore_instances
        self.ignore_pins = ignore_pins
        self.driver = {}
        self.loads = {}
        self.gates = []
        self.registers = {}
        self.boundary_cells = {}
        self.tie = {}
        self.inputs = module.port_bits('input')
        self.outputs = module.port_bits('output')
        if module.port_bits('inout'):
            raise DesignError('inout ports are not supported')
        self._classify()
        self._order()

    def _classify(self):
        for port in self.inputs:
            self.driver[port] = ('port', port)
        for instance in self.module.instances:
            cell = self.cells.get(instance.cell)
            if cell is None:
                if any(instance.pins.values()):
                    raise DesignError(f'{instance.name}: no Liberty cell {instance.cell}')
                continue
            pins = {}
            for pin, bits in instance.pins.items():
                if not bits:
                    continue
                info = cell['pins'].get(pin)
                if info is None:
                    raise DesignError(f'{instance.name}: {instance.cell} has no pin {pin}')
                if info['kind'] == 'bus':
                    order = info['order']
                    if len(order) != len(bits):
                        raise DesignError(f'{instance.name}/{pin}: {len(bits)} bits for a bus of {len(order)}')
                    for bit_pin, net in zip(order, bits):
                        pins[bit_pin] = net
                elif len(bits) != 1:
                    raise DesignError(f'{instance.name}/{pin}: {len(bits)} bits on a one-bit pin')
                else:
                    pins[pin] = bits[0]
            outputs = {}
            inputs = {}
            for pin, net in pins.items():
                direction = cell['pins'][pin].get('direction')
                if direction == 'output':
                    outputs[pin] = net
                elif direction == 'input':
                    inputs[pin] = net
                else:
                    raise DesignError(f'{instance.name}/{pin}: direction {direction} is not supported')
            for pin, net in outputs.items():
                if net in (CONST0, CONST1):
                    raise DesignError(f'{instance.name}/{pin} drives a constant')
                if net in self.driver:
                    raise DesignError(f'net {net} has several drivers')
                self.driver[net] = ('cell', instance.name, pin)
            for pin, net in inputs.items():
                self.loads.setdefault(net, []).append((instance.name, pin))
            record = {'name': instance.name, 'cell': instance.cell, 'inputs': inputs, 'outputs': outputs}
            if cell['ff']:
                self._register(record, cell)
            elif cell['latch']:
                raise DesignError(f'{instance.name}: latches are not supported')
            elif cell['clock_gate'] or cell['statetable'] or any(
                    'function' not in cell['pins'][pin] for pin in outputs):
                self.boundary_cells[instance.name] = record
            else:
                functions = {}
                for pin in outputs:
                    text = cell['pins'][pin]['function']
                    names = sorted(liberty.variables(liberty.parse_expression(text)))
                    functions[pin] = (text, names)
                record['functions'] = functions
                if not inputs and all(text in ('0', '1') for text, _ in functions.values()):
                    for pin, net in outputs.items():
                        self.tie[net] = int(functions[pin][0])
                self.gates.append(record)
        for left, right in self.module.assigns:
            if left in self.driver:
                raise DesignError(f'net {left} has several drivers')
            self.driver[left] = ('assign', right)
            self.loads.setdefault(right, []).append(('assign', left))
            self.gates.append({'name': f'assign {left}', 'cell': None, 'inputs': {'A': right},
                               'outputs': {'Y': left}, 'functions': {'Y': ('A', ['A'])}})

    def _register(self, record, cell):
        ff = cell['ff']
        text = ff['next_state']
        names = sorted(liberty.variables(liberty.parse_expression(text)))
        probe = {name: 1 if name == 'D' else 0 for name in names}
        if 'D' not in names:
            raise DesignError(f'{record["name"]}: {record["cell"]} has no D pin')
        record['positive'] = bool(liberty.evaluate(text, probe))
        record['next_state'] = (text, names)
        record['vars'] = ff['vars']
        record['clock'] = ff.get('clocked_on')
        functions = {}
        for pin in record['outputs']:
            function = cell['pins'][pin].get('function')
            if function is None:
                raise DesignError(f'{record["name"]}/{pin} has no function')
            functions[pin] = (function, sorted(liberty.variables(liberty.parse_expression(function))))
        record['functions'] = functions
        self.registers[record['name']] = record

    def _order(self):
        waiting = {}
        ready = []
        users = {}
        for index, gate in enumerate(self.gates):
            count = 0
            for net in set(gate['inputs'].values()):
                source = self.driver.get(net)
                if source and source[0] in ('cell', 'assign') and self._is_gate_output(net):
                    count += 1
                    users.setdefault(net, []).append(index)
            waiting[index] = count
            if count == 0:
                ready.append(index)
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for net in self.gates[index]['outputs'].values():
                for user in users.get(net, ()):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if len(order) != len(self.gates):
            stuck = [self.gates[i]['name'] for i in waiting if waiting[i] > 0][:5]
            raise DesignError(f'combinational loop through {stuck}')
        self.gates = [self.gates[i] for i in order]
        self.gate_of = {}
        for gate in self.gates:
            for net in gate['outputs'].values():
                self.gate_of[net] = gate

    def _is_gate_output(self, net):
        source = self.driver[net]
        if source[0] == 'assign':
            return True
        name = source[1]
        return name not in self.registers and name not in self.boundary_cells

    # Boundary names
    # A register is known by its RTL name: the suffix that synthesis appends for the flop
    # kind ($_DFF_P_, $_SDFF_PP0_) changes when the logic in front of it changes.
    @staticmethod
    def register_key(name):
        return 'reg:' + re.sub(r'\$_\w*_$', '', name)

    def boundary_source(self, net):
        """(source name, inverted) of a boundary net; (None, value) for a constant."""
        if net in (CONST0, CONST1):
            return None, net == CONST1
        source = self.driver.get(net)
        if source is None:
            raise DesignError(f'net {net} has no driver')
        if source[0] == 'port':
            if net in self.hold:
                return None, bool(self.hold[net])
            return f'port:{net}', False
        name, pin = source[1], source[2]
        record = self.registers.get(name)
        if record is None:
            return f'out:{name}/{pin}', False
        text, names = record['functions'][pin]
        first, second = record['vars'][0], record['vars'][1] if len(record['vars']) > 1 else None
        values = []
        for state in (0, 1):
            stored = state if record['positive'] else 1 - state
            variables = {first: stored}
            if second:
                variables[second] = 1 - stored
            values.append(liberty.evaluate(text, variables))
        if values[0] == values[1]:
            return None, bool(values[0])
        return self.register_key(name), values == [1, 0]

    def simulate(self, rounds=8, seed=1):
        width = rounds * ROUND_BITS
        mask = (1 << width) - 1
        values = {CONST0: 0, CONST1: mask}
        for port in self.inputs:
            if port in self.hold:
                values[port] = mask if self.hold[port] else 0
            else:
                values[port] = _words(f'port:{port}', rounds, seed)
        for name, record in self.registers.items():
            state = _words(self.register_key(name), rounds, seed)
            first = state if record['positive'] else mask ^ state
            variables = {record['vars'][0]: first}
            if len(record['vars']) > 1:
                variables[record['vars'][1]] = mask ^ first
            for pin, net in record['outputs'].items():
                text, names = record['functions'][pin]
                values[net] = liberty.compile_function(text, names)(mask, *[variables[n] for n in names])
        for name, record in self.boundary_cells.items():
            for pin, net in record['outputs'].items():
                values[net] = _words(f'out:{name}/{pin}', rounds, seed)
        compiled = {}
        for gate in self.gates:
            for pin, net in gate['outputs'].items():
                text, names = gate['functions'][pin]
                key = (text, tuple(names))
                function = compiled.get(key)
                if function is None:
                    function = compiled[key] = liberty.compile_function(text, names)
                arguments = []
                for name in names:
                    source = gate['inputs'].get(name)
                    if source is None:
                        raise DesignError(f'{gate["name"]}: input {name} is not connected')
                    if source not in values:
                        values[source] = 0
                        self.undriven.add(source)
                    arguments.append(values[source])
                values[net] = function(mask, *arguments)
        self.values = values
        self.mask = mask
        return values

    def endpoints(self):
        """Compared points: output ports, register next states and clocks, other cells' inputs."""
        values = self.values
        found = {}

        def value_of(net):
            if net not in values:
                self.undriven.add(net)
                return 0
            return values[net]

        for port in self.outputs:
            if not matches(port, self.ignore_ports):
                found[f'port:{port}'] = (value_of(port), port, None)
        for name, record in self.registers.items():
            if matches(name, self.ignore_instances):
                continue
            text, names = record['next_state']
            arguments = [value_of(record['inputs'][n]) if n in record['inputs'] else None for n in names]
            if None in arguments:
                raise DesignError(f'{name}: next state reads an open pin')
            state = liberty.compile_function(text, names)(self.mask, *arguments)
            if not record['positive']:
                state ^= self.mask
            key = self.register_key(name)
            if key in found:
                raise DesignError(f'two registers are known as {key[4:]}')
            found[key] = (state, record['inputs']['D'], name)
            clock = record['clock']
            if clock in record['inputs']:
                found['clk:' + key[4:]] = (value_of(record['inputs'][clock]), record['inputs'][clock], name)
        for name, record in self.boundary_cells.items():
            if matches(name, self.ignore_instances):
                continue
            for pin, net in record['inputs'].items():
                if not matches(f'{name}/{pin}', self.ignore_pins):
                    found[f'pin:{name}/{pin}'] = (value_of(net), net, name)
        return found

    def run(self, rounds=8, seed=1):
        self.undriven = set()
        self.simulate(rounds, seed)
        return self.endpoints()


def _pattern(index, count):
    """Truth-table column of variable index among count variables."""
    width = 1 << count
    block = 1 << index
    unit = ((1 << block) - 1) << block
    return unit * (((1 << width) - 1) // ((1 << (2 * block)) - 1))


class Cone:
    """Exact function of one net over its boundary sources, for small supports."""

    def __init__(self, design, net):
        self.design = design
        gates = []
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            item = stack.pop()
            if item in seen:
                continue
            seen.add(item)
            gate = design.gate_of.get(item)
            if gate is None:
                leaves.add(item)
                continue
            if id(gate) in seen:
                continue
            seen.add(id(gate))
            gates.append(gate)
            stack.extend(gate['inputs'].values())
        order = {id(gate): index for index, gate in enumerate(design.gates)}
        self.gates = sorted(gates, key=lambda gate: order[id(gate)])
        self.net = net
        self.leaves = {leaf: design.boundary_source(leaf) for leaf in leaves}
        self.support = {source for source, _ in self.leaves.values() if source is not None}

    def evaluate(self, patterns, mask):
        values = {}
        for leaf, (source, inverted) in self.leaves.items():
            if source is None:
                values[leaf] = mask if inverted else 0
            else:
                values[leaf] = patterns[source] ^ (mask if inverted else 0)
        for gate in self.gates:
            for pin, out in gate['outputs'].items():
                text, names = gate['functions'][pin]
                function = liberty.compile_function(text, names)
                values[out] = function(mask, *[values[gate['inputs'][n]] for n in names])
        return values[self.net]


def truth_tables(support):
    """Every value of the support as truth-table columns, in slices of at most 2**SLICE rows.
    The first SLICE signals run through all their values in each slice and the rest are
    held, so a wide support costs time, not memory."""
    count = min(len(support), SLICE)
    mask = (1 << (1 << count)) - 1
    inner = {source: _pattern(i, count) for i, source in enumerate(support[:count])}
    outer = support[count:]
    for row in range(1 << len(outer)):
        patterns = dict(inner)
        for bit, source in enumerate(outer):
            patterns[source] = mask if row >> bit & 1 else 0
        yield patterns, mask


def exactly_equal(cone_a, cone_b, limit=None, inverted=False):
    """True or False when the two cones' joint support has at most limit sources, else None."""
    support = sorted(cone_a.support | cone_b.support)
    if len(support) > (limit or PROOF_LIMIT):
        return None
    for patterns, mask in truth_tables(support):
        left = cone_a.evaluate(patterns, mask)
        right = cone_b.evaluate(patterns, mask)
        if left != (right ^ mask if inverted else right):
            return False
    return True
