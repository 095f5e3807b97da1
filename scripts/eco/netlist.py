"""Flat gate-level Verilog: ports, nets and cell instances with named connections."""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.VERBOSE | re.DOTALL)

CONST0 = "1'b0"
CONST1 = "1'b1"


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f'cannot read text at offset {position}: {text[position:position + 40]!r}')
        position = match.end()
        kind = match.lastgroup
        if kind == 'space':
            continue
        value = match.group()
        if kind == 'escaped':
            value = value[1:]
            kind = 'name'
        tokens.append((kind, value))
    if position != len(text):
        raise NetlistError(f'cannot read text at offset {position}')
    return tokens


class Instance:
    __slots__ = ('name', 'cell', 'pins')

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared signal, in declaration order (MSB first as written)."""
        if name in self.ranges:
            left, right = self.ranges[name]
            step = -1 if left > right else 1
            return [f'{name}[{i}]' for i in range(left, right + step, step)]
        return [name]

    def port_bits(self, direction=None):
        found = []
        for port in self.ports:
            if direction is None or self.directions[port] == direction:
                found.extend(self.bits(port))
        return found


def _constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value, width = int(text), 32
    else:
        width = int(match.group(1)) if match.group(1) else 32
        base = {'b': 2, 'h': 16, 'd': 10, 'o': 8}[match.group(2).lower()]
        digits = match.group(3).replace('_', '')
        if re.search('[xXzZ?]', digits):
            raise NetlistError(f'unknown bits in constant {text}')
        value = int(digits, base)
    return [CONST1 if (value >> i) & 1 else CONST0 for i in reversed(range(width))]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, value=None):
        token = self.peek()
        if token[0] is None:
            raise NetlistError('unexpected end of netlist')
        if value is not None and token[1] != value:
            raise NetlistError(f'expected {value!r}, found {token[1]!r}')
        self.position += 1
        return token

    def name(self):
        kind, value = self.take()
        if kind != 'name':
            raise NetlistError(f'expected a name, found {value!r}')
        return value

    def skip_statement(self):
        while self.take()[1] != ';':
            pass

    def integer(self):
        kind, value = self.take()
        if kind != 'number' or not value.isdigit():
            raise NetlistError(f'expected a number, found {value!r}')
        return int(value)

    def expression(self, module):
        """Bit names of a connection: a net, a bit or part select, a constant or a concatenation."""
        kind, value = self.peek()
        if value == '{':
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == '}':
                    return bits
        if kind == 'number':
            self.take()
            return _constant_bits(value)
        name = self.name()
        if self.peek()[1] == '[':
            self.take()
            left = self.integer()
            if self.peek()[1] == ':':
                self.take()
                right = self.integer()
                self.take(']')
                step = -1 if left > right else 1
                return [f'{name}[{i}]' for i in range(left, right + step, step)]
            self.take(']')
            return [f'{name}[{left}]']
        return module.bits(name)

    def module(self):
        self.take('module')
        module = Module(self.name())
        if self.peek()[1] == '(':
            self.take()
            while self.peek()[1] != ')':
                kind, value = self.take()
                if kind == 'name' and value not in ('input', 'output', 'inout', 'wire'):
                    module.ports.append(value)
            self.take(')')
        self.take(';')
        while True:
            kind, value = self.peek()
            if value == 'endmodule':
                self.take()
                return module
            if value in ('input', 'output', 'inout', 'wire', 'tri', 'supply0', 'supply1'):
                self.declaration(module)
            elif value == 'assign':
                self.take()
                while True:
                    left = self.expression(module)
                    self.take('=')
                    right = self.expression(module)
                    if len(left) != len(right):
                        right = right[-len(left):] if len(right) > len(left) else [CONST0] * (len(left) - len(right)) + right
                    module.assigns.extend(zip(left, right))
                    if self.take()[1] == ';':
                        break
            elif kind == 'name':
                self.instance(module)
            else:
                raise NetlistError(f'unexpected {value!r} in module {module.name}')

    def declaration(self, module):
        direction = self.take()[1]
        span = None
        if self.peek()[1] == '[':
            self.take()
            left = self.integer()
            self.take(':')
            right = self.integer()
            self.take(']')
            span = (left, right)
        while True:
            name = self.name()
            if span:
                module.ranges[name] = span
            if direction in ('input', 'output', 'inout'):
                module.directions[name] = direction
                if name not in module.ports:
                    module.ports.append(name)
            if self.take()[1] == ';':
                return

    def instance(self, module):
        cell = self.name()
        if self.peek()[1] == '#':
            raise NetlistError(f'parameters on instance of {cell} are not supported')
        instance = Instance(self.name(), cell)
        self.take('(')
        while self.peek()[1] != ')':
            self.take('.')
            pin = self.name()
            self.take('(')
            bits = [] if self.peek()[1] == ')' else self.expression(module)
            self.take(')')
            if pin in instance.pins:
                raise NetlistError(f'{instance.name}: pin {pin} connected twice')
            instance.pins[pin] = bits
            if self.peek()[1] == ',':
                self.take()
            elif self.peek()[1] != ')':
                raise NetlistError(f'{instance.name}: expected "," or ")" after pin {pin}')
        self.take(')')
        self.take(';')
        module.instances.append(instance)


def read(path, top=None):
    with open(path) as handle:
        text = handle.read()
    parser = Parser(tokenize(text))
    modules = {}
    while parser.peek()[0] is not None:
        if parser.peek()[1] == 'module':
            module = parser.module()
            modules[module.name] = module
        else:
            parser.take()
    if not modules:
        raise NetlistError(f'{path}: no module')
    if top is None:
        if len(modules) != 1:
            raise NetlistError(f'{path}: several modules, name the top')
        return next(iter(modules.values()))
    if top not in modules:
        raise NetlistError(f'{path}: no module {top}')
    return modules[top]
