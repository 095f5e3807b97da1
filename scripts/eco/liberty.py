"""Cell functions and pin directions read from Liberty files."""

import gzip
import json
import os
import re

HEADER = re.compile(r'^\s*(\w+)\s*\((.*?)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;?\s*$')
STRING = re.compile(r'"[^"]*"')

WANTED = {'function', 'direction', 'next_state', 'clocked_on', 'state_function',
          'bus_type', 'bit_from', 'bit_to', 'clock_gating_integrated_cell',
          'clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_test_pin'}


class LibertyError(Exception):
    pass


def _open(path):
    if path.endswith('.gz'):
        return gzip.open(path, 'rt', errors='replace')
    return open(path, errors='replace')


def read_file(path):
    """Return {cell: {...}} for one Liberty file."""
    cells = {}
    types = {}
    stack = []
    with _open(path) as handle:
        pending = ''
        for line in handle:
            if line.rstrip().endswith('\\'):
                pending += line.rstrip()[:-1]
                continue
            line = pending + line
            pending = ''
            bare = STRING.sub('""', line)
            opens = bare.count('{')
            closes = bare.count('}')
            if opens:
                match = HEADER.match(line)
                kind, name = (match.group(1), match.group(2).replace('"', '').strip()) if match else ('?', '')
                parent = stack[-1][1] if stack else None
                outer = [entry[0] for entry in stack]
                target = None
                if outer == ['library'] and kind == 'cell':
                    target = {'pins': {}, 'ff': None, 'latch': None, 'statetable': False,
                              'clock_gate': False}
                    cells[name] = target
                elif outer == ['library'] and kind == 'type':
                    target = {}
                    types[name] = target
                elif outer == ['library', 'cell'] and kind in ('pin', 'bus'):
                    target = {'kind': kind, 'name': name}
                    if kind == 'bus':
                        target['bits'] = []
                    parent['pins'][name] = target
                elif outer == ['library', 'cell', 'bus'] and kind == 'pin':
                    target = {'kind': 'pin', 'name': name, 'in_bus': parent['name']}
                    stack[-2][1]['pins'][name] = target
                    parent['bits'].append(name)
                elif outer == ['library', 'cell'] and kind in ('ff', 'latch'):
                    target = {'kind': kind, 'vars': [part.strip() for part in name.split(',')]}
                    parent[kind] = target
                elif outer == ['library', 'cell'] and kind == 'statetable':
                    parent['statetable'] = True
                stack.append((kind, target))
                for _ in range(opens - 1):
                    stack.append(('?', None))
                rest = line[line.find('{') + 1:]
                match = ATTRIBUTE.match(rest) if rest.strip() else None
                if match and target is not None and match.group(1) in WANTED:
                    target[match.group(1)] = match.group(2).strip()
            elif not closes:
                match = ATTRIBUTE.match(line)
                if match and match.group(1) in WANTED and stack and stack[-1][1] is not None:
                    stack[-1][1][match.group(1)] = match.group(2).strip()
            for _ in range(closes):
                if not stack:
                    raise LibertyError(f'{path}: unbalanced braces')
                stack.pop()
    if stack:
        raise LibertyError(f'{path}: file ends inside a group')
    for cell in cells.values():
        if cell.get('clock_gating_integrated_cell'):
            cell['clock_gate'] = True
        for pin in list(cell['pins'].values()):
            if pin['kind'] == 'bus':
                kind = types.get(pin.get('bus_type', ''))
                if kind is None or 'bit_from' not in kind:
                    raise LibertyError(f'{path}: bus {pin["name"]} has no type')
                start, end = int(kind['bit_from']), int(kind['bit_to'])
                step = -1 if start > end else 1
                pin['order'] = [f'{pin["name"]}[{i}]' for i in range(start, end + step, step)]
                for bit in pin['order']:
                    if bit not in cell['pins']:
                        cell['pins'][bit] = {'kind': 'pin', 'name': bit, 'in_bus': pin['name']}
                    cell['pins'][bit].setdefault('direction', pin.get('direction'))
    return cells


def read_libraries(paths, cache=None):
    """Cells of every file, the first file naming a cell wins (as a timer does)."""
    stamp = [[os.path.abspath(p), os.path.getmtime(p)] for p in paths]
    if cache and os.path.exists(cache):
        with open(cache) as handle:
            saved = json.load(handle)
        if saved.get('stamp') == stamp:
            return saved['cells']
    cells = {}
    for path in paths:
        for name, cell in read_file(path).items():
            cells.setdefault(name, cell)
    if cache:
        os.makedirs(os.path.dirname(os.path.abspath(cache)), exist_ok=True)
        with open(cache, 'w') as handle:
            json.dump({'stamp': stamp, 'cells': cells}, handle)
    return cells


# Boolean expressions of Liberty
TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])|(.))")


def parse_expression(text):
    """Parse a Liberty function into a tree of ('var', n), ('const', v), ('not', a),
    ('and', a, b), ('or', a, b), ('xor', a, b)."""
    tokens = []
    for match in TOKEN.finditer(text):
        name, const, other = match.groups()
        if name:
            tokens.append(('name', name))
        elif const:
            tokens.append(('const', int(const)))
        elif other and not other.isspace():
            tokens.append(('op', other))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else (None, None)

    def take():
        token = peek()
        position[0] += 1
        return token

    def parse_or():
        node = parse_xor()
        while peek() in (('op', '+'), ('op', '|')):
            take()
            node = ('or', node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == ('op', '^'):
            take()
            node = ('xor', node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while True:
            token = peek()
            if token in (('op', '*'), ('op', '&')):
                take()
                node = ('and', node, parse_unary())
            elif token[0] in ('name', 'const') or token in (('op', '!'), ('op', '(')):
                node = ('and', node, parse_unary())
            else:
                return node

    def parse_unary():
        token = peek()
        if token == ('op', '!'):
            take()
            return ('not', parse_unary())
        node = parse_primary()
        while peek() == ('op', "'"):
            take()
            node = ('not', node)
        return node

    def parse_primary():
        kind, value = take()
        if kind == 'name':
            return ('var', value)
        if kind == 'const':
            return ('const', value)
        if (kind, value) == ('op', '('):
            node = parse_or()
            if take() != ('op', ')'):
                raise LibertyError(f'unbalanced parenthesis in "{text}"')
            return node
        raise LibertyError(f'cannot read "{text}"')

    tree = parse_or()
    if position[0] != len(tokens):
        raise LibertyError(f'trailing text in "{text}"')
    return tree


def variables(tree):
    if tree[0] == 'var':
        return {tree[1]}
    if tree[0] == 'const':
        return set()
    found = set()
    for child in tree[1:]:
        found |= variables(child)
    return found


def python_source(tree, name_of):
    """Python text of a tree over integers, with M the all-ones mask."""
    kind = tree[0]
    if kind == 'var':
        return name_of(tree[1])
    if kind == 'const':
        return 'M' if tree[1] else '0'
    if kind == 'not':
        return f'(M ^ {python_source(tree[1], name_of)})'
    operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
    return f'({python_source(tree[1], name_of)} {operator} {python_source(tree[2], name_of)})'


_COMPILED = {}


def compile_function(text, inputs):
    """A function of (M, *values of inputs) for a Liberty expression."""
    key = (text, tuple(inputs))
    if key not in _COMPILED:
        _COMPILED[key] = _compile(text, inputs)
    return _COMPILED[key]


def _compile(text, inputs):
    tree = parse_expression(text)
    unknown = variables(tree) - set(inputs)
    if unknown:
        raise LibertyError(f'"{text}" reads {sorted(unknown)}, not among {inputs}')
    index = {name: i for i, name in enumerate(inputs)}
    body = python_source(tree, lambda name: f'v{index[name]}')
    arguments = ', '.join(['M'] + [f'v{i}' for i in range(len(inputs))])
    return eval(f'lambda {arguments}: {body}')


def evaluate(text, values):
    """Value of a Liberty expression for single-bit values in a dict."""
    tree = parse_expression(text)
    return eval(python_source(tree, lambda name: str(values[name])), {'M': 1})


# Timing tables, for placement estimates
TABLES = ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition', 'rise_constraint', 'fall_constraint')
NUMBERS = re.compile(r'"([^"]*)"')


def _cell_blocks(path, wanted):
    """Text of each wanted cell's group, as one string without line continuations."""
    found = {}
    name = None
    depth = 0
    lines = []
    with _open(path) as handle:
        for line in handle:
            if name is None:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
                if not match or match.group(1) not in wanted:
                    continue
                name = match.group(1)
                depth = 0
                lines = []
            lines.append(line)
            bare = STRING.sub('""', line)
            depth += bare.count('{') - bare.count('}')
            if depth == 0:
                found[name] = ''.join(lines).replace('\\\n', ' ')
                name = None
                if len(found) == len(wanted):
                    break
    return found


def _groups(text, kind):
    """(argument, body) of each group of one kind at any depth."""
    result = []
    for match in re.finditer(r'\b' + kind + r'\s*\(([^)]*)\)\s*\{', text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            character = text[position]
            depth += character == '{'
            depth -= character == '}'
            position += 1
        result.append((match.group(1).strip().strip('"'), text[match.end():position - 1]))
    return result


def _table(body):
    def numbers(key):
        match = re.search(key + r'\s*\(([^;]*)\)\s*;', body)
        if not match:
            return None
        return [[float(x) for x in row.replace(',', ' ').split()] for row in NUMBERS.findall(match.group(1))]

    values = numbers('values')
    if values is None:
        return None
    first = numbers('index_1')
    second = numbers('index_2')
    return {'index_1': first[0] if first else [0.0], 'index_2': second[0] if second else [0.0], 'values': values}


def _attribute(body, key):
    match = re.search(r'\b' + key + r'\s*:\s*"?([^";]*)"?\s*;', body)
    return match.group(1).strip() if match else None


def read_timing(paths, wanted, cache=None):
    """Input pin caps and output arcs of the wanted cells: {cell: {'caps': {pin: fF},
    'arcs': [{'from', 'to', 'type', tables...}]}}, the first file naming a cell winning."""
    saved = {}
    if cache and os.path.exists(cache):
        with open(cache) as handle:
            saved = json.load(handle)
    missing = sorted(set(wanted) - set(saved))
    for path in paths:
        if not missing:
            break
        for name, text in _cell_blocks(path, set(missing)).items():
            cell = {'caps': {}, 'arcs': []}
            for pin, body in _groups(text, 'pin'):
                direction = _attribute(body, 'direction')
                if direction == 'input':
                    cap = _attribute(body, 'capacitance')
                    cell['caps'][pin] = float(cap) if cap else 0.0
                for _, arc in _groups(body, 'timing'):
                    item = {'from': _attribute(arc, 'related_pin'), 'to': pin,
                            'type': _attribute(arc, 'timing_type') or 'combinational'}
                    for table in TABLES:
                        found = _groups(arc, table)
                        if found:
                            item[table] = _table(found[0][1])
                    cell['arcs'].append(item)
            saved[name] = cell
        missing = sorted(set(wanted) - set(saved))
    if missing:
        raise LibertyError(f'no timing for cells {missing}')
    if cache:
        with open(cache, 'w') as handle:
            json.dump(saved, handle)
    return saved


def lookup(table, first, second):
    """Bilinear value of a table, extrapolated linearly at its edges."""
    def bracket(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        index = 0
        while index < len(axis) - 2 and value > axis[index + 1]:
            index += 1
        span = axis[index + 1] - axis[index]
        return index, index + 1, (value - axis[index]) / span if span else 0.0

    values = table['values']
    i0, i1, u = bracket(table['index_1'], first)
    j0, j1, v = bracket(table['index_2'], second)

    def at(i, j):
        row = values[min(i, len(values) - 1)]
        return row[min(j, len(row) - 1)]

    low = at(i0, j0) + (at(i0, j1) - at(i0, j0)) * v
    high = at(i1, j0) + (at(i1, j1) - at(i1, j0)) * v
    return low + (high - low) * u
