#!/usr/bin/env python3
"""Functional ECO patch between a layout netlist and a new synthesized netlist.

We simulate both netlists on shared random boundary values and take the endpoints whose
values differ. Each one's cone in the new netlist is walked back to nets that the layout
already carries (or their complement), and the gates above those cut points are the
patch, kept as they are (all-layer) or mapped onto the layout's spare cells (metal-only).
"""

import argparse
import json
import re
import sys
import time

import liberty
import netlist
import simulate

# Spare kinds and the cells that can stand in for each, with how their pins are tied.
# AOI21 and OAI21 with both A inputs on one net act as NOR2 and NAND2.
SPARE_FORMS = {
    'INV': [('INVx2', {'A': 0}), ('NAND2x1', {'A': 0, 'B': 0}), ('NOR2x1', {'A': 0, 'B': 0}),
            ('AOI21x1', {'A1': 0, 'A2': 0, 'B': 0}), ('OAI21x1', {'A1': 0, 'A2': 0, 'B': 0})],
    'NAND2': [('NAND2x1', {'A': 0, 'B': 1}), ('OAI21x1', {'A1': 0, 'A2': 0, 'B': 1})],
    'NOR2': [('NOR2x1', {'A': 0, 'B': 1}), ('AOI21x1', {'A1': 0, 'A2': 0, 'B': 1})],
    'XOR2': [('XOR2x2', {'A': 0, 'B': 1})],
    'BUF': [('BUFx4', {'A': 0})],
}
OUTPUT_PIN = 'Y'
SPARE_NAME = re.compile(r'^spare_g(\d+)_([a-z0-9]+)_(\d+)$')
SPARE_TIE = re.compile(r'^spare_g(\d+)_tie$')


class EcoError(Exception):
    pass


def load_design(path, cells, args, top=None):
    module = netlist.read(path, top)
    hold = {}
    for item in args.hold:
        name, _, value = item.partition('=')
        hold[name] = int(value or 0)
    return simulate.Design(module, cells, hold=hold, ignore_ports=args.ignore_port,
                           ignore_instances=args.ignore_instance, ignore_pins=args.ignore_pin)


def low_entropy(value, width, floor):
    ones = bin(value).count('1')
    return min(ones, width - ones) < floor


# DEF placement
def read_def_components(path):
    """Instance name -> (master, x, y, status) from a DEF's COMPONENTS section."""
    found = {}
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith('COMPONENTS'):
                    inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            statement.append(line.strip())
            if not line.rstrip().endswith(';'):
                continue
            text = ' '.join(statement)
            statement = []
            words = text.split()
            if len(words) < 3 or words[0] != '-':
                continue
            name = words[1].replace('\\', '')
            match = re.search(r'\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)', text)
            if match:
                found[name] = (words[2], int(match.group(2)), int(match.group(3)), match.group(1), match.group(4))
            else:
                found[name] = (words[2], None, None, 'UNPLACED', None)
    return found


class Patch:
    def __init__(self, final, new, tag, kind):
        self.final = final
        self.new = new
        self.tag = tag
        self.kind = kind
        self.cells = []
        self.new_nets = []
        self.reconnect = []
        self.port_moves = []
        self.counter = 0

    def net(self, hint='n'):
        self.counter += 1
        name = f'eco_{self.tag}_{hint}{self.counter}'
        self.new_nets.append(name)
        return name

    def cell_name(self):
        self.counter += 1
        return f'eco_{self.tag}_g{self.counter}'

    def as_dict(self):
        return {'kind': self.kind, 'cells': self.cells, 'new_nets': self.new_nets,
                'reconnect': self.reconnect, 'port_moves': self.port_moves}


def signature_index(design, exclude):
    """Value -> layout nets carrying it, fewest buffers in front first."""
    index = {}
    for net, value in design.values.items():
        if net in exclude or net in (netlist.CONST0, netlist.CONST1):
            continue
        index.setdefault(value, []).append(net)
    for value, nets in index.items():
        nets.sort(key=lambda net: (_buffer_depth(design, net), net))
    return index


def _buffer_depth(design, net):
    depth = 0
    while depth < 50:
        gate = design.gate_of.get(net)
        if gate is None or gate['cell'] is None:
            return depth
        texts = [text for text, _ in gate['functions'].values()]
        if len(texts) != 1 or texts[0] not in ('A', '(A)'):
            return depth
        net = gate['inputs']['A']
        depth += 1
    return depth


def old_cone(final, nets):
    """Nets of the layout's cones behind the given nets, back to registers and ports."""
    found = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in found:
            continue
        found.add(net)
        gate = final.gate_of.get(net)
        if gate is not None:
            stack.extend(gate['inputs'].values())
    return found


def compute_cone(final, new, changed, floor, final_points, exclude=(), suffix='_ASAP7_75t_R'):
    """Gates of the new netlist above the cut points, and the cut of each needed net.

    Among layout nets of equal value, those of the changed endpoints' own old cones come
    first, and then the one behind the most buffers, because those carry the hold buffers
    that an input or a short path needs."""
    width = new.mask.bit_length()
    index = signature_index(final, exclude)
    preferred = old_cone(final, [final_points[key][1] for key in changed])
    mask = new.mask
    cuts = {}
    gates = []
    seen = set()

    def pick(net, nets, inverted):
        """A layout net equal to the new one, proved exactly where its support is small.
        A net with few ones or zeros in the random values is taken only when proved."""
        quiet = low_entropy(new.values[net], width, floor)
        ordered = [n for n in reversed(nets) if n in preferred] + [n for n in reversed(nets) if n not in preferred]
        new_cone = None
        for candidate in ordered[:8]:
            if new_cone is None:
                new_cone = simulate.Cone(new, net)
            proved = simulate.exactly_equal(new_cone, simulate.Cone(final, candidate), inverted=inverted)
            if proved or (proved is None and not quiet):
                return candidate
        return None

    def resolve(net):
        if net in cuts:
            return cuts[net]
        if net in (netlist.CONST0, netlist.CONST1):
            cuts[net] = ('const', int(net == netlist.CONST1))
            return cuts[net]
        if net in new.tie:
            cuts[net] = ('const', new.tie[net])
            return cuts[net]
        value = new.values.get(net)
        if value is None:
            raise EcoError(f'net {net} of the new netlist has no driver')
        if value in index:
            found = pick(net, index[value], False)
            if found:
                cuts[net] = ('net', found)
                return cuts[net]
        if (mask ^ value) in index:
            found = pick(net, index[mask ^ value], True)
            if found:
                cuts[net] = ('inverted', found)
                return cuts[net]
        gate = new.gate_of.get(net)
        if gate is None:
            raise EcoError(f'net {net} of the new netlist (a boundary net) has no match in the layout')
        if gate['cell'] is None:
            cuts[net] = resolve(gate['inputs']['A'])
            return cuts[net]
        cuts[net] = ('gate', gate['name'])
        if gate['name'] not in seen:
            seen.add(gate['name'])
            for source in sorted(set(gate['inputs'].values())):
                resolve(source)
            gates.append(gate)
        return cuts[net]

    def resubstitute(key, net):
        """One gate on the endpoint's old net and one other layout net, where that serves.
        The old net keeps its hold buffers, and the rest of its cone stays as it is."""
        old = final_points[key][1]
        if old not in final.values:
            return False
        value = new.values[net]
        before = final.values[old]
        if low_entropy(value ^ before, width, floor):
            return False
        found = []
        for candidate, candidate_value in final.values.items():
            if candidate in (netlist.CONST0, netlist.CONST1) or candidate == old:
                continue
            for inverted in (False, True):
                other = candidate_value ^ mask if inverted else candidate_value
                for operator in ('and', 'or'):
                    if (before & other if operator == 'and' else before | other) == value:
                        found.append((-_buffer_depth(final, candidate), inverted, operator, candidate))
        chosen = None
        new_cone = simulate.Cone(new, net)
        old_cone_ = simulate.Cone(final, old)
        for _, inverted, operator, candidate in sorted(found)[:8]:
            if resubstitution_holds(new_cone, old_cone_, simulate.Cone(final, candidate),
                                    operator, inverted) is not False:
                chosen = (inverted, operator, candidate)
                break
        if chosen is None:
            return False
        inverted, operator, candidate = chosen
        name = f'resubstitute {key}'
        left, right = f'{name}/A', f'{name}/B'
        cuts[left] = ('net', old)
        cuts[right] = ('inverted' if inverted else 'net', candidate)
        cell, text = ('AND2x2', '(A * B)') if operator == 'and' else ('OR2x2', '(A + B)')
        gates.append({'name': name, 'cell': cell + suffix, 'inputs': {'A': left, 'B': right},
                      'outputs': {'Y': net}, 'functions': {'Y': (text, ['A', 'B'])}})
        cuts[net] = ('gate', name)
        return True

    targets = {}
    for key in changed:
        net = new_endpoint_net(new, key)
        if key.startswith('reg:'):
            state = new.run_endpoints[key][0]
            if new.values.get(net) != state:
                raise EcoError(f'{key}: the D net does not carry the next state')
        value = new.values[net]
        direct = value in index or (mask ^ value) in index or net in new.tie
        if direct or not resubstitute(key, net):
            resolve(net)
        targets[key] = net
    return gates, cuts, targets


def resubstitution_holds(new_cone, old_cone, other_cone, operator, inverted, limit=20):
    """Exact check of new = old AND/OR other where the joint support is small, else None."""
    support = sorted(new_cone.support | old_cone.support | other_cone.support)
    if len(support) > limit:
        return None
    mask = (1 << (1 << len(support))) - 1
    patterns = {source: simulate._pattern(i, len(support)) for i, source in enumerate(support)}
    other = other_cone.evaluate(patterns, mask) ^ (mask if inverted else 0)
    old = old_cone.evaluate(patterns, mask)
    result = old & other if operator == 'and' else old | other
    return result == new_cone.evaluate(patterns, mask)


def new_endpoint_net(design, key):
    return design.run_endpoints[key][1]


def endpoint_pin(key, points):
    """(layout instance, pin) of a register or cell endpoint, or (None, port)."""
    kind, _, rest = key.partition(':')
    if kind == 'reg':
        return points[key][2], 'D'
    if kind == 'pin':
        instance, _, pin = rest.rpartition('/')
        return instance, pin
    if kind == 'port':
        return None, rest
    raise EcoError(f'{key}: a clock pin cannot be patched')


# All-layer: the new netlist's own cells
def build_all_layer(patch, gates, cuts, targets, cells, constant_cells, inverter, buffer):
    net_of = {}
    inverted = {}
    constants = {}

    def source_net(net):
        kind, value = cuts[net]
        if kind == 'net':
            return patch_port_net(patch, value)
        if kind == 'gate':
            return net_of[net]
        if kind == 'const':
            if value not in constants:
                master = constant_cells[value]
                pin = next(p for p, info in cells[master]['pins'].items() if info.get('direction') == 'output')
                out = patch.net('tie')
                patch.cells.append({'name': patch.cell_name(), 'master': master, 'new': True, 'pins': {pin: out}})
                constants[value] = out
            return constants[value]
        layout = patch_port_net(patch, value)
        if layout not in inverted:
            out = patch.net('inv')
            patch.cells.append({'name': patch.cell_name(), 'master': inverter, 'new': True,
                                'pins': {'A': layout, 'Y': out}})
            inverted[layout] = out
        return inverted[layout]

    for gate in gates:
        for pin, net in gate['outputs'].items():
            if cuts.get(net, (None,))[0] == 'gate':
                net_of[net] = patch.net()
    for gate in gates:
        pins = {}
        for pin, net in gate['inputs'].items():
            pins[pin] = source_net(net)
        for pin, net in gate['outputs'].items():
            if net in net_of:
                pins[pin] = net_of[net]
        patch.cells.append({'name': patch.cell_name(), 'master': gate['cell'], 'new': True, 'pins': pins})
    for key, net in sorted(targets.items()):
        driven = source_net(net)
        connect_endpoint(patch, key, driven, lambda a, y: patch.cells.append(
            {'name': patch.cell_name(), 'master': buffer, 'new': True, 'pins': {'A': a, 'Y': y}}))


def patch_port_net(patch, net):
    for move in patch.port_moves:
        if move['port_net'] == net:
            return move['keep_net']
    return net


def connect_endpoint(patch, key, driven, add_buffer):
    instance, pin = endpoint_pin(key, patch.final_points)
    if instance is None:
        add_buffer(driven, pin)
    else:
        patch.reconnect.append({'instance': instance, 'pin': pin, 'net': driven})


# Metal-only: map onto spare cells
class SpareMapper:
    """Maps the patch to NAND2, NOR2, XOR2 and inverters, then onto the nearest spares."""

    def __init__(self, patch, cells, spares, ties, places, kit_suffix, floor):
        self.patch = patch
        self.final = patch.final
        self.mask = patch.final.mask
        self.floor = floor
        self.index = signature_index(patch.final, ())
        self.node_values = {}
        self.cells = cells
        self.spares = spares
        self.ties = ties
        self.places = places
        self.suffix = kit_suffix
        self.needs = []
        self.literal_cache = {}
        self.node_forms = {}

    # Logic network of (op, a, b) over literals (node, negated)
    def build(self, gates, cuts, targets):
        self.nodes = []
        self.node_of_net = {}
        self.cuts = cuts
        for gate in gates:
            for pin, net in gate['outputs'].items():
                if cuts.get(net, (None,))[0] != 'gate':
                    continue
                text, names = gate['functions'][pin]
                tree = liberty.parse_expression(text)
                literal = self.tree_literal(tree, {n: self.net_literal(gate['inputs'][n]) for n in names})
                self.node_of_net[net] = literal
        self.targets = {key: self.net_literal(net) for key, net in targets.items()}

    def net_literal(self, net):
        if net in self.node_of_net:
            return self.node_of_net[net]
        kind, value = self.cuts[net]
        if kind == 'const':
            return ('const', bool(value))
        if kind == 'net':
            return (('leaf', patch_port_net(self.patch, value)), False)
        if kind == 'inverted':
            return (('leaf', patch_port_net(self.patch, value)), True)
        raise EcoError(f'net {net} is not resolved')

    def tree_literal(self, tree, inputs):
        kind = tree[0]
        if kind == 'var':
            return inputs[tree[1]]
        if kind == 'const':
            return ('const', bool(tree[1]))
        if kind == 'not':
            return negate(self.tree_literal(tree[1], inputs))
        left = self.tree_literal(tree[1], inputs)
        right = self.tree_literal(tree[2], inputs)
        if kind == 'and':
            return self.make_and(left, right)
        if kind == 'or':
            return negate(self.make_and(negate(left), negate(right)))
        return self.make_xor(left, right)

    def make_and(self, left, right):
        if left[0] == 'const':
            return right if left[1] else ('const', False)
        if right[0] == 'const':
            return left if right[1] else ('const', False)
        if left == right:
            return left
        if left[0] == right[0] and left[1] != right[1]:
            return ('const', False)
        node = ('and', left, right)
        return (node, False)

    def make_xor(self, left, right):
        if left[0] == 'const':
            return negate(right) if left[1] else right
        if right[0] == 'const':
            return negate(left) if right[1] else left
        flip = left[1] ^ right[1]
        node = ('xor', (left[0], False), (right[0], False))
        return (node, flip)

    # Cells
    def literal_net(self, literal):
        """Layout net carrying a literal, adding cells as needed."""
        if literal[0] == 'const':
            zero = self.tie_net()
            return self.inverter(zero) if literal[1] else zero
        node, negated = literal
        key = (node, negated)
        if key in self.literal_cache:
            return self.literal_cache[key]
        if node[0] == 'leaf':
            net = node[1] if not negated else self.inverter(node[1])
            self.literal_cache[key] = net
            return net
        forms = self.node_forms.get(node)
        if forms is None:
            forms = self.node_forms[node] = self.existing(node) or self.implement(node)
        if negated in forms:
            net = forms[negated]
        else:
            net = self.inverter(forms[not negated])
        self.literal_cache[key] = net
        return net

    def value(self, literal):
        """Random-simulation value of a literal, from the layout's own values."""
        if literal[0] == 'const':
            return self.mask if literal[1] else 0
        node, negated = literal
        if node not in self.node_values:
            if node[0] == 'leaf':
                self.node_values[node] = self.final.values[node[1]]
            elif node[0] == 'and':
                self.node_values[node] = self.value(node[1]) & self.value(node[2])
            else:
                self.node_values[node] = self.value(node[1]) ^ self.value(node[2])
        return self.node_values[node] ^ (self.mask if negated else 0)

    def existing(self, node):
        """A layout net that already carries a node of the patch, or its complement.
        A node that random values hardly move is taken only when proved exactly."""
        value = self.value((node, False))
        quiet = low_entropy(value, self.mask.bit_length(), self.floor)
        for target, negated in ((value, False), (self.mask ^ value, True)):
            for net in reversed(self.index.get(target, [])[-8:]):
                proved = self.prove(node, net, negated)
                if proved or (proved is None and not quiet):
                    return {negated: patch_port_net(self.patch, net)}
        return None

    def leaves(self, node, found):
        if node[0] == 'leaf':
            found.add(node[1])
        else:
            self.leaves(node[1][0], found)
            self.leaves(node[2][0], found)
        return found

    def prove(self, node, net, negated, limit=20):
        """Exact comparison of a node with a layout net over their joint support."""
        cones = {leaf: simulate.Cone(self.final, leaf) for leaf in self.leaves(node, set())}
        target = simulate.Cone(self.final, net)
        support = set(target.support)
        for cone in cones.values():
            support |= cone.support
        if len(support) > limit:
            return None
        count = len(support)
        mask = (1 << (1 << count)) - 1
        patterns = {source: simulate._pattern(i, count) for i, source in enumerate(sorted(support))}
        leaf_values = {leaf: cone.evaluate(patterns, mask) for leaf, cone in cones.items()}

        def evaluate(literal):
            inner, inverted = literal
            if inner[0] == 'leaf':
                result = leaf_values[inner[1]]
            elif inner[0] == 'and':
                result = evaluate(inner[1]) & evaluate(inner[2])
            else:
                result = evaluate(inner[1]) ^ evaluate(inner[2])
            return result ^ (mask if inverted else 0)

        return evaluate((node, negated)) == target.evaluate(patterns, mask)

    def available(self, literal):
        node, negated = literal
        if (node, negated) in self.literal_cache:
            return True
        if node[0] == 'leaf':
            return not negated
        return negated in self.node_forms.get(node, {})

    def implement(self, node):
        """NAND2 gives the node inverted, NOR2 of the inverted inputs gives it true:
        whichever needs fewer inverters in front is taken."""
        kind, left, right = node
        for child in (left[0], right[0]):
            if child[0] != 'leaf' and child not in self.node_forms:
                self.node_forms[child] = self.existing(child) or self.implement(child)
        out = self.patch.net()
        if kind == 'xor':
            self.needs.append(('XOR2', [self.literal_net(left), self.literal_net(right)], out))
            return {False: out}
        nand_cost = (not self.available(left)) + (not self.available(right))
        nor_cost = (not self.available(negate(left))) + (not self.available(negate(right)))
        if nor_cost < nand_cost:
            self.needs.append(('NOR2', [self.literal_net(negate(left)), self.literal_net(negate(right))], out))
            return {False: out}
        self.needs.append(('NAND2', [self.literal_net(left), self.literal_net(right)], out))
        return {True: out}

    def inverter(self, net):
        key = ('inverter', net)
        if key not in self.literal_cache:
            out = self.patch.net('inv')
            self.needs.append(('INV', [net], out))
            self.literal_cache[key] = out
        return self.literal_cache[key]

    def tie_net(self):
        if not self.ties:
            raise EcoError('the layout has no spare tie net for a constant')
        return self.ties[0][1]

    def place(self, endpoint_places):
        """Assign each needed gate to the nearest free spare that can implement it."""
        if endpoint_places:
            x = sum(p[0] for p in endpoint_places) / len(endpoint_places)
            y = sum(p[1] for p in endpoint_places) / len(endpoint_places)
            self.ties.sort(key=lambda tie: abs(tie[2] - x) + abs(tie[3] - y))
        else:
            x = y = 0
        short = {}
        chosen = []
        used = set()
        for kind, inputs, out in self.needs:
            best = None
            for rank, (base, pins) in enumerate(SPARE_FORMS[kind]):
                for spare in self.spares.get(base, []):
                    if spare[0] in used:
                        continue
                    score = (rank, abs(spare[2] - x) + abs(spare[3] - y), spare[0])
                    if best is None or score < best[0]:
                        best = (score, spare, base, pins)
            if best is None:
                short[kind] = short.get(kind, 0) + 1
                continue
            _, spare, base, pins = best
            used.add(spare[0])
            connections = {pin: inputs[slot] for pin, slot in pins.items()}
            connections[OUTPUT_PIN] = out
            chosen.append({'name': spare[0], 'master': spare[1], 'new': False, 'pins': connections})
        if short:
            free = {base: len([s for s in spares if s[0] not in used]) for base, spares in self.spares.items()}
            raise EcoError(f'not enough spare cells: {short} more needed; free spares {free}')
        return chosen


def pins_rank(base, kind):
    return [form[0] for form in SPARE_FORMS[kind]].index(base)


def negate(literal):
    if literal[0] == 'const':
        return ('const', not literal[1])
    return (literal[0], not literal[1])


def spare_inventory(final, places):
    """Free spares by base type (nearest first later), and the groups' tie nets."""
    spares = {}
    ties = []
    for record in list(final.gates) + list(final.registers.values()) + list(final.boundary_cells.values()):
        name = record['name']
        tie = SPARE_TIE.match(name)
        if tie:
            place = places.get(name)
            if place is None or place[1] is None:
                raise EcoError(f'spare tie {name} has no placement in the DEF')
            net = next(iter(record['outputs'].values()), None)
            if net is None:
                raise EcoError(f'spare tie {name} drives nothing')
            ties.append((name, net, place[1], place[2]))
            continue
        if not SPARE_NAME.match(name) or record['cell'] is None:
            continue
        if any(final.loads.get(net) for net in record['outputs'].values()):
            continue
        base = record['cell'].split('_ASAP7')[0]
        place = places.get(name)
        if place is None or place[1] is None:
            raise EcoError(f'spare {name} has no placement in the DEF')
        spares.setdefault(base, []).append((name, record['cell'], place[1], place[2]))
    return spares, ties


def apply_to_module(module, patch):
    """The layout netlist with the patch applied, for a second simulation."""
    by_name = {instance.name: instance for instance in module.instances}
    for move in patch['port_moves']:
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                instance.pins[pin] = [move['keep_net'] if bit == move['port_net'] else bit for bit in bits]
    for cell in patch['cells']:
        if cell['new']:
            instance = netlist.Instance(cell['name'], cell['master'])
            module.instances.append(instance)
            by_name[cell['name']] = instance
        instance = by_name.get(cell['name'])
        if instance is None:
            raise EcoError(f'no instance {cell["name"]} in the layout netlist')
        for pin, net in cell['pins'].items():
            instance.pins[pin] = [net]
    for item in patch['reconnect']:
        instance = by_name.get(item['instance'])
        if instance is None or item['pin'] not in instance.pins:
            raise EcoError(f'no pin {item["instance"]}/{item["pin"]} in the layout netlist')
        instance.pins[item['pin']] = [item['net']]
    return module


def compare(new_points, final_points, changed_ok=None):
    only_new = sorted(set(new_points) - set(final_points))
    only_final = sorted(set(final_points) - set(new_points))
    if only_new or only_final:
        raise EcoError('unmatched endpoints: only in the new netlist '
                       f'{only_new[:8]}{"..." if len(only_new) > 8 else ""}, only in the layout '
                       f'{only_final[:8]}{"..." if len(only_final) > 8 else ""}')
    return sorted(key for key in new_points if new_points[key][0] != final_points[key][0])


def tcl_word(text):
    if re.search(r'[\s{}\\"]', text):
        raise EcoError(f'name {text!r} cannot be written as a Tcl word')
    return '{' + text + '}'


def write_tcl(path, patch):
    lines = [f'set eco_kind {patch["kind"]}', 'set eco_new_nets [list \\']
    lines += [f'  {tcl_word(net)} \\' for net in patch['new_nets']]
    lines += [']', 'set eco_port_moves [list \\']
    lines += [f'  [list {tcl_word(m["port_net"])} {tcl_word(m["keep_net"])}] \\' for m in patch['port_moves']]
    lines += [']', 'set eco_cells [list \\']
    for cell in patch['cells']:
        pins = ' '.join(f'{tcl_word(pin)} {tcl_word(net)}' for pin, net in sorted(cell['pins'].items()))
        lines.append(f'  [list {tcl_word(cell["name"])} {cell["master"]} {int(cell["new"])} [list {pins}]] \\')
    lines += [']', 'set eco_reconnect [list \\']
    for item in patch['reconnect']:
        lines.append(f'  [list {tcl_word(item["instance"])} {tcl_word(item["pin"])} {tcl_word(item["net"])}] \\')
    lines.append(']')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--final', required=True, help='layout netlist of the start database')
    parser.add_argument('--new', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--top', help='top module name')
    parser.add_argument('--lib', nargs='+', required=True, help='Liberty files')
    parser.add_argument('--lib-cache', help='JSON cache of the Liberty cells')
    parser.add_argument('--kind', required=True, choices=['metal-only', 'all-layer'])
    parser.add_argument('--tag', required=True, help='prefix of new cell and net names')
    parser.add_argument('--def', dest='def_file', help='start DEF, for spare and endpoint places')
    parser.add_argument('--hold', nargs='*', default=[], help='PORT=VALUE held in the comparison')
    parser.add_argument('--ignore-port', nargs='*', default=[], help='output ports left out')
    parser.add_argument('--ignore-instance', nargs='*', default=['spare_*'], help='instances left out')
    parser.add_argument('--ignore-pin', nargs='*', default=[], help='INSTANCE/PIN inputs of macros left out')
    parser.add_argument('--rounds', type=int, default=8, help='rounds of 2048 random patterns')
    parser.add_argument('--floor', type=int, default=24,
                        help='a cut net must show at least this many ones and zeros')
    parser.add_argument('--support', type=int, default=20,
                        help='widest support, in boundary signals, that is compared exactly')
    parser.add_argument('--suffix', default='_ASAP7_75t_R', help='cell name suffix of added cells')
    parser.add_argument('--json', required=True, help='patch and comparison, written')
    parser.add_argument('--tcl', required=True, help='patch as Tcl lists, written')
    parser.add_argument('--check-only', action='store_true',
                        help='compare the two netlists and fail on any difference')
    args = parser.parse_args(argv)
    start = time.time()

    cells = liberty.read_libraries(args.lib, cache=args.lib_cache)
    final = load_design(args.final, cells, args, args.top)
    new = load_design(args.new, cells, args, args.top)
    final_ports = (final.inputs, final.outputs)
    new_ports = (new.inputs, new.outputs)
    if sorted(final_ports[0]) != sorted(new_ports[0]) or sorted(final_ports[1]) != sorted(new_ports[1]):
        raise EcoError('the two netlists have different ports')
    final_points = final.run(args.rounds, seed=1)
    new_points = new.run(args.rounds, seed=1)
    new.run_endpoints = new_points
    for design, label in ((final, 'layout'), (new, 'new')):
        if design.undriven:
            raise EcoError(f'{label} netlist reads undriven nets: {sorted(design.undriven)[:8]}')
    changed = compare(new_points, final_points)
    width = new.mask.bit_length()

    # Endpoints that random values hardly move are compared exactly where the support is small.
    quiet = sorted(key for key in new_points if key not in changed and not key.startswith('clk:')
                   and low_entropy(new_points[key][0], width, args.floor))
    unproved = []
    for key in quiet:
        proved = simulate.exactly_equal(simulate.Cone(new, new_points[key][1]),
                                        simulate.Cone(final, final_points[key][1]), limit=args.support)
        if proved is False:
            changed.append(key)
        elif proved is None:
            unproved.append(key)
    changed.sort()
    report = {'changed': changed, 'endpoints': len(new_points), 'low_activity_endpoints': len(quiet),
              'unproved_endpoints': unproved, 'patterns': width}
    print(f'endpoints compared: {len(new_points)}, changed: {len(changed)}, '
          f'with few ones or zeros: {len(quiet)}, of which too wide to prove: {len(unproved)}')
    for key in changed[:40]:
        print(f'  changed {key}')
    if args.check_only:
        with open(args.json, 'w') as handle:
            json.dump(report, handle, indent=1)
        if changed:
            raise EcoError(f'{len(changed)} endpoints differ')
        return 0
    if not changed:
        raise EcoError('no endpoint differs: the change has no effect on the netlist')
    for key in changed:
        endpoint_pin(key, final_points)

    gates, cuts, targets = compute_cone(final, new, changed, args.floor, final_points, suffix=args.suffix)
    patch = Patch(final, new, args.tag, args.kind)
    patch.final_points = final_points
    for key in changed:
        if key.startswith('port:'):
            port_net = endpoint_pin(key, patch.final_points)[1]
            patch.port_moves.append({'port_net': port_net, 'keep_net': patch.net('keep')})
    places = read_def_components(args.def_file) if args.def_file else {}
    if args.kind == 'all-layer':
        build_all_layer(patch, gates, cuts, targets, cells,
                        {0: 'TIELOx1' + args.suffix, 1: 'TIEHIx1' + args.suffix},
                        'INVx1' + args.suffix, 'BUFx2' + args.suffix)
    else:
        if not places:
            raise EcoError('a metal-only patch needs the start DEF for the spares')
        spares, ties = spare_inventory(final, places)
        mapper = SpareMapper(patch, cells, spares, ties, places, args.suffix, args.floor)
        mapper.build(gates, cuts, targets)
        endpoint_places = []
        for key in changed:
            instance, pin = endpoint_pin(key, patch.final_points)
            place = places.get(instance) if instance else None
            if place and place[1] is not None:
                endpoint_places.append((place[1], place[2]))
        for key, literal in sorted(mapper.targets.items()):
            out = mapper.literal_net(literal)
            instance, pin = endpoint_pin(key, patch.final_points)
            if instance is None:
                mapper.needs.append(('BUF', [out], pin))
            else:
                patch.reconnect.append({'instance': instance, 'pin': pin, 'net': out})
        patch.cells = mapper.place(endpoint_places)
    result = patch.as_dict()

    # Second opinion: the patched layout netlist against the new one, with other values
    module = apply_to_module(netlist.read(args.final, args.top), result)
    patched = simulate.Design(module, cells, hold=final.hold, ignore_ports=args.ignore_port,
                              ignore_instances=args.ignore_instance, ignore_pins=args.ignore_pin)
    patched_points = patched.run(args.rounds, seed=2)
    new_points_2 = new.run(args.rounds, seed=2)
    if patched.undriven:
        raise EcoError(f'patched netlist reads undriven nets: {sorted(patched.undriven)[:8]}')
    still = compare(new_points_2, patched_points)
    if still:
        raise EcoError(f'the patched layout netlist still differs at {still[:8]}')

    report.update(result)
    report['new_gates'] = len(gates)
    report['cuts'] = {net: list(cut) for net, cut in cuts.items() if cut[0] != 'gate'}
    report['seconds'] = round(time.time() - start, 1)
    with open(args.json, 'w') as handle:
        json.dump(report, handle, indent=1)
    write_tcl(args.tcl, result)
    print(f'patch: {len(result["cells"])} cells ({"spares" if args.kind == "metal-only" else "added"}), '
          f'{len(result["new_nets"])} new nets, {len(result["reconnect"])} pins moved, '
          f'{len(result["port_moves"])} ports moved; patched netlist matches at every endpoint')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (EcoError, simulate.DesignError, netlist.NetlistError, liberty.LibertyError, OSError) as error:
        print(f'eco_patch: error: {error}', file=sys.stderr)
        sys.exit(1)
