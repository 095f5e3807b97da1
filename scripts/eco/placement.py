"""Places of a metal-only patch: DEF geometry, clock leaves, wire estimates and repeaters."""

import heapq
import math
import os
import re

import liberty


class PlacementError(Exception):
    pass


# DEF geometry
def read_def_geometry(path):
    """Database units per micron and the places of the ports, in microns."""
    units = 1000
    ports = {}
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('PINS'):
                inside = True
            elif line.startswith('END PINS'):
                break
            elif inside:
                statement.append(line.strip())
                if not line.rstrip().endswith(';'):
                    continue
                text = ' '.join(statement)
                statement = []
                words = text.split()
                match = re.search(r'\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', text)
                if len(words) > 1 and match:
                    ports[words[1].replace('\\', '')] = (int(match.group(1)) / units, int(match.group(2)) / units)
    return units, ports


def read_wire_rc(path):
    """Signal wire resistance (kohm/um) and capacitance (fF/um) of set_wire_rc, following sources."""
    found = _wire_rc(path, set())
    if found is None or None in found:
        raise PlacementError(f'{path} gives no signal wire resistance and capacitance')
    return found


def _wire_rc(path, seen):
    if path in seen:
        return None
    seen.add(path)
    layers = {}
    found = None
    with open(path) as handle:
        text = handle.read()
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        if words[0] == 'source' and len(words) > 1:
            target = re.sub(r'\$::env\((\w+)\)', lambda m: os.environ.get(m.group(1), ''), words[1])
            target = re.sub(r'\$env\((\w+)\)', lambda m: os.environ.get(m.group(1), ''), target)
            if not os.path.isabs(target):
                target = os.path.join(os.path.dirname(path), target)
            if not os.path.isfile(target):
                raise PlacementError(f'{path} sources {words[1]}, which is not found')
            inner = _wire_rc(target, seen)
            if inner:
                found = inner
        elif words[0] == 'set_layer_rc' and '-layer' in words:
            layer = words[words.index('-layer') + 1]
            values = {words[i]: float(words[i + 1]) for i in range(len(words) - 1) if words[i] in ('-resistance', '-capacitance')}
            layers[layer] = (values.get('-resistance'), values.get('-capacitance'))
        elif words[0] == 'set_wire_rc' and '-signal' in words:
            if '-layer' in words:
                found = layers.get(words[words.index('-layer') + 1])
            else:
                values = {words[i]: float(words[i + 1]) for i in range(len(words) - 1)
                          if words[i] in ('-resistance', '-capacitance')}
                found = (values.get('-resistance'), values.get('-capacitance'))
    return found


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    points = list(points)
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def median_point(points):
    xs = sorted(p[0] for p in points)
    ys = sorted(p[1] for p in points)
    return (xs[len(xs) // 2], ys[len(ys) // 2])


# Clock tree
def clock_source(design, net, limit=200):
    """(port, inversions, ungated) of a clock net traced back through buffers and inverters."""
    inversions = 0
    for _ in range(limit):
        source = design.driver.get(net)
        if source is None:
            return None, inversions, False
        if source[0] == 'port':
            return source[1], inversions, True
        if source[0] == 'assign':
            net = source[1]
            continue
        gate = design.gate_of.get(net)
        if gate is None or gate['cell'] is None or len(gate['inputs']) != 1:
            return None, inversions, False
        text = gate['functions'][next(iter(gate['outputs']))][0].replace(' ', '')
        if text in ('A', '(A)'):
            pass
        elif text in ('!A', '(!A)', "A'"):
            inversions += 1
        else:
            return None, inversions, False
        net = next(iter(gate['inputs'].values()))
    return None, inversions, False


def clock_leaves(design, places):
    """Ungated, non-inverting leaf nets of each clock port: {port: [(net, [pin places])]}."""
    leaves = {}
    seen = set()
    for record in design.registers.values():
        clock = record.get('clock')
        net = record['inputs'].get(clock)
        if net is None or net in seen:
            continue
        seen.add(net)
        port, inversions, ungated = clock_source(design, net)
        if port is None or not ungated or inversions % 2:
            continue
        source = design.driver.get(net)
        if not source or source[0] != 'cell':
            continue
        points = [places[source[1]]] if source[1] in places else []
        for instance, _ in design.loads.get(net, ()):
            if instance in places:
                points.append(places[instance])
        if points:
            leaves.setdefault(port, []).append((net, points))
    return leaves


def nearest_leaf(leaves, port, point):
    best = None
    for net, points in leaves.get(port, ()):
        distance = min(manhattan(point, p) for p in points)
        if best is None or distance < best[0]:
            best = (distance, net)
    if best is None:
        raise PlacementError(f'no ungated leaf net of clock {port} in the layout')
    return best[1], best[0]


# Electrical estimates
class Estimator:
    """Stage delay and slew from the Liberty tables and the flow's wire values.

    A stage is a driver, a wire of the given length and lumped pin loads at its far end.
    The wire adds its Elmore delay, and its slew is combined with the driver's as the
    root of the sum of squares, with ln 9 for a single pole. The routed wire is longer than
    the Manhattan distance by the detour factor."""

    def __init__(self, timing, resistance, capacitance, detour=1.0):
        self.timing = timing
        self.r = resistance
        self.c = capacitance
        self.detour = detour

    def cap(self, cell, pin):
        info = self.timing.get(cell)
        if info is None:
            raise PlacementError(f'no timing for {cell}')
        return info['caps'].get(pin, 0.0)

    def arcs(self, cell, pin):
        info = self.timing.get(cell)
        if info is None:
            raise PlacementError(f'no timing for {cell}')
        found = [arc for arc in info['arcs'] if arc['to'] == pin and 'cell_rise' in arc
                 and arc['type'] in ('combinational', 'rising_edge')]
        if not found:
            raise PlacementError(f'{cell} has no arc to {pin}')
        return found

    def stage(self, cell, pin, slew_in, length, load):
        length *= self.detour
        wire_cap = self.c * length
        total = wire_cap + load
        delay = slew = 0.0
        for arc in self.arcs(cell, pin):
            for kind, transition in (('cell_rise', 'rise_transition'), ('cell_fall', 'fall_transition')):
                if kind in arc:
                    delay = max(delay, liberty.lookup(arc[kind], slew_in, total))
                if transition in arc:
                    slew = max(slew, liberty.lookup(arc[transition], slew_in, total))
        elmore = self.r * length * (wire_cap / 2 + load)
        return delay + elmore, math.sqrt(slew ** 2 + (math.log(9) * elmore) ** 2)

    def setup(self, cell, pin, slew_in, clock_slew=40.0):
        worst = 0.0
        for arc in self.timing.get(cell, {}).get('arcs', []):
            if arc['to'] == pin and arc['type'] == 'setup_rising':
                for kind in ('rise_constraint', 'fall_constraint'):
                    if kind in arc:
                        worst = max(worst, liberty.lookup(arc[kind], slew_in, clock_slew))
        return worst


# Repeater chains
def plan_chain(estimator, source, source_cell, source_pin, source_load, target, target_load, sites,
               slew_target, slew_in):
    """Cheapest chain of repeater sites from a driver to a cluster of loads.

    sites: [(name, (x, y), cell, count)], count 1 for a buffer, 2 for an inverter pair.
    Each hop must keep its far-end slew under the target, with the target as its input
    slew, and the chain is the one of least delay."""
    nodes = [('source', source, source_cell, source_pin)]
    for name, point, cell, count in sites:
        nodes.append((name, point, cell, 'Y'))
    goal = len(nodes)

    def hop(index, point, load):
        _, start, cell, pin = nodes[index]
        extra = source_load if index == 0 else 0.0
        first_slew = slew_in if index == 0 else slew_target
        if index and sites[index - 1][3] == 2:
            # An inverter pair: the first inverter drives the second beside it.
            inner, first_slew = estimator.stage(cell, pin, slew_target, 1.0, estimator.cap(cell, 'A'))
        else:
            inner = 0.0
        delay, slew = estimator.stage(cell, pin, first_slew, manhattan(start, point), load + extra)
        return inner + delay, slew

    best = {0: 0.0}
    back = {}
    queue = [(0.0, 0)]
    done = set()
    while queue:
        cost, index = heapq.heappop(queue)
        if index in done:
            continue
        done.add(index)
        if index == goal:
            break
        point = nodes[index][1]
        options = [(goal, target, target_load)]
        for other in range(1, len(nodes)):
            if other not in done:
                options.append((other, nodes[other][1], estimator.cap(nodes[other][2], 'A')))
        for other, place, load in options:
            delay, slew = hop(index, place, load)
            if slew > slew_target:
                continue
            if cost + delay < best.get(other, float('inf')):
                best[other] = cost + delay
                back[other] = index
                heapq.heappush(queue, (cost + delay, other))
    if goal not in back:
        return None
    path = []
    index = back[goal]
    while index != 0:
        path.append(index - 1)
        index = back[index]
    return list(reversed(path))


def chain_figures(estimator, source, source_cell, source_pin, source_load, slew_in, stops, target, target_load):
    """Per-stage (length, delay, slew) of a planned chain, slews propagated."""
    figures = []
    point, cell, pin, slew, extra = source, source_cell, source_pin, slew_in, source_load
    for name, place, stop_cell, count in stops + [(None, target, None, 0)]:
        load = target_load if name is None else estimator.cap(stop_cell, 'A')
        length = manhattan(point, place)
        delay, slew = estimator.stage(cell, pin, slew, length, load + extra)
        figures.append({'from': point, 'length_um': round(length, 1), 'delay_ps': round(delay, 1),
                        'slew_ps': round(slew, 1)})
        if name is not None and count == 2:
            inner, slew = estimator.stage(stop_cell, 'Y', slew, 1.0, estimator.cap(stop_cell, 'A'))
            figures[-1]['delay_ps'] = round(figures[-1]['delay_ps'], 1)
            figures.append({'from': place, 'length_um': 1.0, 'delay_ps': round(inner, 1),
                            'slew_ps': round(slew, 1)})
        point, cell, pin, extra = place, stop_cell, 'Y', 0.0
    return figures
