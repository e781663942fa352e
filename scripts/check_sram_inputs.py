#!/usr/bin/env python3
"""Registers in front of the SRAM input pins of a netlist that a reset can reach between clock edges.

Every flop in the combinational fan-in of an SRAM input must have its asynchronous clear and set tied
inactive. The combinational fan-in of each such flop's data pins, and of the enables of the clock gates
in front of its clock pin, must hold no flop with a live asynchronous clear or set and no reset port, so
that a reset reaches those flops only through flops that change at clock edges.
"""

import argparse
import re
import sys
from collections import defaultdict


class CheckError(Exception):
    pass


def blank(match):
    return re.sub(r'[^\n]', ' ', match.group())


# liberty

LIBERTY_TOKEN = re.compile(r'''
    (?P<quoted>[\w.]+)\s*:\s*"(?P<quoted_value>[^"]*)"[ \t]*;?
  | (?P<simple>[\w.]+)\s*:\s*(?P<simple_value>[^;{}"\n]*?)[ \t]*(?:;|\n)
  | (?P<group>\w+)\s*\((?P<group_args>(?:[^()"]|"[^"]*")*)\)\s*\{
  | (?P<complex>\w+)\s*\((?:[^()"]|"[^"]*")*\)\s*;?
  | (?P<close>\})
  | (?P<space>\s+)
  | (?P<junk>.)
''', re.VERBOSE | re.DOTALL)


def read_liberty(path, cells):
    text = re.sub(r'/\*.*?\*/', blank, open(path).read(), flags=re.DOTALL)
    text = text.replace('\\\n', ' \n')
    stack = []
    cell = None
    pin = None
    pin_depth = 0
    for match in LIBERTY_TOKEN.finditer(text):
        kind = next(name for name in ('quoted', 'simple', 'group', 'complex', 'close', 'space', 'junk')
                    if match.group(name) is not None)
        if kind == 'space' or kind == 'complex':
            continue
        if kind == 'junk':
            line = text.count('\n', 0, match.start()) + 1
            raise CheckError(f'{path}:{line}: cannot parse {text[match.start():match.start() + 40]!r}')
        if kind == 'group':
            name = match.group('group')
            args = match.group('group_args').replace('"', '').strip()
            stack.append(name)
            if name == 'cell':
                cell = {'pins': {}, 'sequential': False, 'async': []}
                cells[args] = cell
            elif cell is not None and name in ('pin', 'bus') and pin is None and 'test_cell' not in stack:
                pin = re.sub(r'\[.*$', '', args)
                pin_depth = len(stack)
                cell['pins'].setdefault(pin, {})
            elif cell is not None and name in ('ff', 'latch', 'statetable'):
                cell['sequential'] = True
            continue
        if kind == 'close':
            if not stack:
                raise CheckError(f'{path}: unbalanced braces')
            name = stack.pop()
            if name == 'cell':
                cell = None
            elif len(stack) < pin_depth:
                pin = None
                pin_depth = 0
            continue
        if kind == 'quoted':
            key, value = match.group('quoted'), match.group('quoted_value')
        else:
            key, value = match.group('simple'), match.group('simple_value').strip('" ')
        if cell is None:
            continue
        if key in ('clear', 'preset') and stack and stack[-1] in ('ff', 'latch'):
            cell['async'].append(value)
        elif pin is not None and stack[-1] in ('pin', 'bus'):
            if key in ('direction', 'function', 'clock', 'clock_gate_out_pin', 'clock_gate_clock_pin'):
                cell['pins'][pin].setdefault(key, value)
    if stack:
        raise CheckError(f'{path}: unbalanced braces')


# boolean functions of the liberty, evaluated over 0, 1 and None for unknown

FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][\w\[\]]*)|(?P<const>[01])|(?P<op>[!'&*|+^()]))")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f'cannot parse function {text!r}')
        position = match.end()
        if match.group('name'):
            tokens.append(('name', match.group('name')))
        elif match.group('const'):
            tokens.append(('const', int(match.group('const'))))
        else:
            tokens.append(('op', match.group('op')))
    tree, rest = parse_or(tokens)
    if rest:
        raise CheckError(f'cannot parse function {text!r}')
    return tree


def parse_or(tokens):
    left, tokens = parse_xor(tokens)
    while tokens and tokens[0] in (('op', '|'), ('op', '+')):
        right, tokens = parse_xor(tokens[1:])
        left = ('or', left, right)
    return left, tokens


def parse_xor(tokens):
    left, tokens = parse_and(tokens)
    while tokens and tokens[0] == ('op', '^'):
        right, tokens = parse_and(tokens[1:])
        left = ('xor', left, right)
    return left, tokens


def parse_and(tokens):
    left, tokens = parse_unary(tokens)
    while tokens and (tokens[0] in (('op', '&'), ('op', '*')) or tokens[0][0] != 'op'
                      or tokens[0] in (('op', '!'), ('op', '('))):
        if tokens[0] in (('op', '&'), ('op', '*')):
            tokens = tokens[1:]
        right, tokens = parse_unary(tokens)
        left = ('and', left, right)
    return left, tokens


def parse_unary(tokens):
    if not tokens:
        raise CheckError('function ends early')
    if tokens[0] == ('op', '!'):
        operand, tokens = parse_unary(tokens[1:])
        node = ('not', operand)
    elif tokens[0] == ('op', '('):
        node, tokens = parse_or(tokens[1:])
        if not tokens or tokens[0] != ('op', ')'):
            raise CheckError('unbalanced parentheses in function')
        tokens = tokens[1:]
    elif tokens[0][0] in ('name', 'const'):
        node, tokens = tokens[0], tokens[1:]
    else:
        raise CheckError(f'unexpected {tokens[0][1]!r} in function')
    while tokens and tokens[0] == ('op', "'"):
        node, tokens = ('not', node), tokens[1:]
    return node, tokens


def evaluate(node, values):
    kind = node[0]
    if kind == 'const':
        return node[1]
    if kind == 'name':
        return values.get(node[1])
    if kind == 'not':
        value = evaluate(node[1], values)
        return None if value is None else 1 - value
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == 'and':
        if left == 0 or right == 0:
            return 0
        return None if left is None or right is None else 1
    if kind == 'or':
        if left == 1 or right == 1:
            return 1
        return None if left is None or right is None else 0
    return None if left is None or right is None else left ^ right


def names_in(node):
    if node[0] == 'name':
        return {node[1]}
    if node[0] == 'const':
        return set()
    return set().union(*(names_in(child) for child in node[1:]))


# structural verilog as yosys writes it

WHOLE = object()
CONSTANT = object()

VERILOG_TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<punct>[()\[\]{}:;,.=#])
  | (?P<space>\s+)
  | (?P<junk>.)
""", re.VERBOSE)


def tokenize_verilog(path):
    text = open(path).read()
    text = re.sub(r'\(\*.*?\*\)', blank, text, flags=re.DOTALL)
    text = re.sub(r'/\*.*?\*/', blank, text, flags=re.DOTALL)
    text = re.sub(r'//[^\n]*', '', text)
    tokens = []
    line = 1
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == 'space':
            line += match.group().count('\n')
            continue
        if kind == 'junk':
            raise CheckError(f'{path}:{line}: cannot parse {text[match.start():match.start() + 40]!r}')
        value = match.group()
        if kind == 'escaped':
            value = value[1:]
            kind = 'name'
        tokens.append((kind, value, line))
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        return [(CONSTANT, (value >> i) & 1) for i in reversed(range(32))]
    width = int(match.group(1)) if match.group(1) else 32
    base = {'b': 2, 'h': 16, 'd': 10, 'o': 8}[match.group(2).lower()]
    digits = match.group(3).replace('_', '')
    if re.search(r'[xXzZ?]', digits):
        return [(CONSTANT, None)] * width
    value = int(digits, base)
    return [(CONSTANT, (value >> i) & 1) for i in reversed(range(width))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ('end', '', 'end')

    def take(self, value=None):
        token = self.peek()
        if token[0] == 'end' or (value is not None and token[1] != value):
            raise CheckError(f'{self.path}:{token[2]}: expected {value or "a token"}, found {token[1]!r}')
        self.position += 1
        return token[1]

    def modules(self):
        modules = {}
        while self.peek()[0] != 'end':
            self.take('module')
            module = self.module()
            modules[module.name] = module
        return modules

    def range(self):
        if self.peek()[1] != '[':
            return None
        self.take('[')
        msb = int(self.take())
        self.take(':')
        lsb = int(self.take())
        self.take(']')
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == '(':
            self.take('(')
            while self.peek()[1] != ')':
                module.ports.append(self.take())
                if self.peek()[1] == ',':
                    self.take(',')
            self.take(')')
        self.take(';')
        while True:
            keyword = self.take()
            if keyword == 'endmodule':
                return module
            if keyword in ('input', 'output', 'inout', 'wire'):
                span = self.range()
                while True:
                    name = self.take()
                    if keyword != 'wire':
                        module.directions[name] = keyword
                    if span is not None or name not in module.ranges:
                        module.ranges[name] = span
                    if self.peek()[1] != ',':
                        break
                    self.take(',')
                self.take(';')
            elif keyword == 'assign':
                left = self.expression(module)
                self.take('=')
                right = self.expression(module)
                self.take(';')
                module.assigns.append((left, right))
            else:
                name = self.take()
                connections = {}
                self.take('(')
                while self.peek()[1] != ')':
                    self.take('.')
                    pin = self.take()
                    self.take('(')
                    connections[pin] = self.expression(module) if self.peek()[1] != ')' else []
                    self.take(')')
                    if self.peek()[1] == ',':
                        self.take(',')
                self.take(')')
                self.take(';')
                module.instances.append((keyword, name, connections))

    def expression(self, module):
        """Bits of an expression, most significant first, as (net, index) or (CONSTANT, value)."""
        kind, value, _ = self.peek()
        if value == '{':
            self.take('{')
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] != ',':
                    break
                self.take(',')
            self.take('}')
            return bits
        if kind == 'number':
            return constant_bits(self.take())
        name = self.take()
        if self.peek()[1] == '[':
            self.take('[')
            high = int(self.take())
            low = high
            if self.peek()[1] == ':':
                self.take(':')
                low = int(self.take())
            self.take(']')
            step = -1 if high >= low else 1
            return [(name, i) for i in range(high, low + step, step)]
        return [(WHOLE, name)]


def net_bits(module, name):
    if name not in module.ranges:
        raise CheckError(f'module {module.name}: {name} is not declared')
    span = module.ranges[name]
    if span is None:
        return [(name, None)]
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return [(name, i) for i in range(msb, lsb + step, step)]


def resolve(module, bits):
    resolved = []
    for bit in bits:
        if bit[0] is WHOLE:
            resolved.extend(net_bits(module, bit[1]))
        else:
            resolved.append(bit)
    return resolved


# flat netlist

class Design:
    def __init__(self, modules, cells, macros, top):
        self.modules = modules
        self.cells = cells
        self.macros = macros
        self.parent = []
        self.ids = {}
        self.constants = {}
        self.leaves = []
        self.ports = {}
        self.elaborate(top, '', {})

    def node(self, key):
        if key not in self.ids:
            self.ids[key] = len(self.parent)
            self.parent.append(len(self.parent))
        return self.ids[key]

    def constant(self, value):
        if value not in self.constants:
            self.constants[value] = self.node(('const', value))
        return self.constants[value]

    def find(self, node):
        root = node
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first in self.constants.values():
                first, second = second, first
            self.parent[first] = second

    def bit_node(self, path, bit):
        if bit[0] is CONSTANT:
            return self.constant(bit[1])
        return self.node((path, bit[0], bit[1]))

    def elaborate(self, name, path, bindings):
        module = self.modules[name]
        for port in module.ports:
            if port not in module.directions:
                raise CheckError(f'module {name}: port {port} has no direction')
            bits = net_bits(module, port)
            if path == '':
                for bit in bits:
                    self.ports[self.bit_node(path, bit)] = (module.directions[port], port, bit[1])
            elif port in bindings:
                outer = bindings[port]
                if len(outer) != len(bits):
                    raise CheckError(f'{path}: port {port} has {len(bits)} bits but {len(outer)} are connected')
                for bit, node in zip(bits, outer):
                    self.union(self.bit_node(path, bit), node)
        for left, right in module.assigns:
            left, right = resolve(module, left), resolve(module, right)
            if len(left) != len(right):
                raise CheckError(f'module {name}: assign of {len(right)} bits to {len(left)} bits')
            for target, source in zip(left, right):
                self.union(self.bit_node(path, target), self.bit_node(path, source))
        for kind, instance, connections in module.instances:
            inner = f'{path}/{instance}' if path else instance
            wired = {pin: [self.bit_node(path, bit) for bit in resolve(module, bits)]
                     for pin, bits in connections.items()}
            if kind in self.modules:
                self.elaborate(kind, inner, wired)
            elif kind in self.cells:
                self.leaves.append((kind, inner, wired))
            else:
                raise CheckError(f'{inner}: cell {kind} is in no Liberty file and no module of the netlist')


def count(number, word):
    return f'{number} {word}' if number == 1 else f'{number} {word}s'


def classify(cell_name, cell, macros):
    if cell_name in macros:
        return 'macro'
    if cell['sequential']:
        return 'sequential'
    outputs = [pin for pin, attributes in cell['pins'].items() if attributes.get('direction') == 'output']
    if all('function' in cell['pins'][pin] for pin in outputs):
        return 'logic'
    raise CheckError(f'cell {cell_name} is neither logic nor a flop or latch in the Liberty files')


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument('--netlist', required=True)
    arguments.add_argument('--liberty', action='append', required=True)
    arguments.add_argument('--macro', action='append', required=True)
    arguments.add_argument('--top')
    arguments.add_argument('--reset-port', action='append', required=True)
    options = arguments.parse_args()

    cells = {}
    for path in options.liberty:
        read_liberty(path, cells)
    macros = set(options.macro)
    for macro in sorted(macros):
        if macro not in cells:
            raise CheckError(f'macro {macro} is in no Liberty file')

    modules = Parser(tokenize_verilog(options.netlist), options.netlist).modules()
    if not modules:
        raise CheckError(f'{options.netlist} holds no module')
    top = options.top
    if top is None:
        used = {kind for module in modules.values() for kind, _, _ in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise CheckError(f'{len(tops)} top modules ({", ".join(sorted(tops))}), name one with --top')
        top = tops[0]
    if top not in modules:
        raise CheckError(f'no module {top}')
    design = Design(modules, cells, macros, top)

    # drivers and classes of every leaf
    kinds = {}
    functions = {}
    drivers = defaultdict(list)
    for number, (kind, instance, wired) in enumerate(design.leaves):
        cell = cells[kind]
        if kind not in kinds:
            kinds[kind] = classify(kind, cell, macros)
        for pin, nodes in wired.items():
            if pin not in cell['pins']:
                raise CheckError(f'{instance}: {kind} has no pin {pin}')
            if cell['pins'][pin].get('direction') in ('output', 'inout'):
                for node in nodes:
                    drivers[design.find(node)].append((number, pin))
    for node, (direction, _, _) in design.ports.items():
        if direction in ('input', 'inout'):
            drivers[design.find(node)].append((None, None))

    def function_of(kind, pin):
        if (kind, pin) not in functions:
            functions[(kind, pin)] = parse_function(cells[kind]['pins'][pin]['function'])
        return functions[(kind, pin)]

    def pin_nodes(number):
        wired = design.leaves[number][2]
        return {pin: design.find(nodes[0]) for pin, nodes in wired.items() if len(nodes) == 1}

    constant_roots = {design.find(node): value for value, node in design.constants.items()}
    values = {}

    def value_of(root, depth=0):
        """Constant value of a net, or None, through tie cells and logic."""
        if root in constant_roots:
            return constant_roots[root]
        if root in values:
            return values[root]
        values[root] = None
        found = drivers.get(root, [])
        if len(found) == 1 and found[0][0] is not None and depth < 64:
            number, pin = found[0]
            kind = design.leaves[number][0]
            if kinds[kind] == 'logic':
                tree = function_of(kind, pin)
                nodes = pin_nodes(number)
                inputs = {name: value_of(nodes[name], depth + 1) if name in nodes else None
                          for name in names_in(tree)}
                values[root] = evaluate(tree, inputs)
        return values[root]

    # trace back from every SRAM input pin
    srams = [(number, leaf) for number, leaf in enumerate(design.leaves) if leaf[0] in macros]
    if not srams:
        raise CheckError(f'{options.netlist} holds no instance of {", ".join(sorted(macros))}')
    failures = {}
    starts = set()
    pin_count = 0
    tied_count = 0
    for number, (kind, instance, wired) in srams:
        for pin, nodes in sorted(wired.items()):
            attributes = cells[kind]['pins'][pin]
            if attributes.get('direction') != 'input' or attributes.get('clock') == 'true':
                continue
            for index, node in enumerate(reversed(nodes)):
                label = f'{instance} {pin}[{index}]' if len(nodes) > 1 else f'{instance} {pin}'
                pin_count += 1
                root = design.find(node)
                if value_of(root) is not None:
                    tied_count += 1
                    continue
                seen = {root}
                queue = [root]
                while queue:
                    net = queue.pop()
                    if net in constant_roots:
                        continue
                    found = drivers.get(net, [])
                    if not found:
                        raise CheckError(f'{label}: a net in its fan-in has no driver')
                    if len(found) > 1:
                        raise CheckError(f'{label}: a net in its fan-in has {len(found)} drivers')
                    source = found[0][0]
                    if source is None:
                        starts.add(('port', net))
                        continue
                    source_kind, source_instance, source_wired = design.leaves[source]
                    if kinds[source_kind] == 'logic':
                        for input_pin, input_nodes in source_wired.items():
                            if cells[source_kind]['pins'][input_pin].get('direction') != 'input':
                                continue
                            for input_node in input_nodes:
                                input_root = design.find(input_node)
                                if input_root not in seen:
                                    seen.add(input_root)
                                    queue.append(input_root)
                        continue
                    starts.add(('cell', source))
                    if kinds[source_kind] == 'macro':
                        continue
                    nodes_of = pin_nodes(source)
                    live = set()
                    for expression in set(cells[source_kind]['async']):
                        tree = parse_function(expression)
                        inputs = {name: value_of(nodes_of[name]) if name in nodes_of else None
                                  for name in names_in(tree)}
                        if evaluate(tree, inputs) != 0:
                            live |= names_in(tree)
                    if live:
                        entry = failures.setdefault(source_instance, (source_kind, ', '.join(sorted(live)), []))
                        entry[2].append(label)

    # the reset's paths into the registers in front of the SRAM inputs
    reset_ports = set(options.reset_port)
    port_names = {design.find(node): name for node, (direction, name, _) in design.ports.items()
                  if direction in ('input', 'inout')}
    missing = reset_ports - set(port_names.values())
    if missing:
        raise CheckError(f'no input port {", ".join(sorted(missing))}')

    def clock_pin(kind):
        pins = [pin for pin, attributes in cells[kind]['pins'].items()
                if attributes.get('clock') == 'true' and attributes.get('direction') == 'input']
        if len(pins) != 1:
            raise CheckError(f'cell {kind} has {len(pins)} clock pins')
        return pins[0]

    def async_pins(kind):
        return set().union(*(names_in(parse_function(expression)) for expression in cells[kind]['async']))

    def cone(roots, label):
        """Sequential cells and ports at the start of the combinational fan-in of some nets."""
        found_starts = set()
        seen = set(roots)
        queue = list(roots)
        while queue:
            net = queue.pop()
            if net in constant_roots or value_of(net) is not None:
                continue
            found = drivers.get(net, [])
            if not found:
                raise CheckError(f'{label}: a net in its fan-in has no driver')
            if len(found) > 1:
                raise CheckError(f'{label}: a net in its fan-in has {len(found)} drivers')
            source = found[0][0]
            if source is None:
                found_starts.add(('port', net))
                continue
            source_kind, _, source_wired = design.leaves[source]
            if kinds[source_kind] == 'logic':
                for input_pin, input_nodes in source_wired.items():
                    if cells[source_kind]['pins'][input_pin].get('direction') != 'input':
                        continue
                    for input_node in input_nodes:
                        input_root = design.find(input_node)
                        if input_root not in seen:
                            seen.add(input_root)
                            queue.append(input_root)
                continue
            found_starts.add(('cell', source))
        return found_starts

    def gate_enables(number, label):
        """Enable nets of the clock gates in front of a flop's clock pin."""
        kind = design.leaves[number][0]
        nodes = pin_nodes(number)
        net = nodes.get(clock_pin(kind))
        if net is None:
            raise CheckError(f'{label}: clock pin is not connected')
        enables = []
        seen = {net}
        queue = [net]
        while queue:
            net = queue.pop()
            if net in constant_roots:
                raise CheckError(f'{label}: clock pin is tied')
            found = drivers.get(net, [])
            if len(found) != 1:
                raise CheckError(f'{label}: a net on its clock path has {len(found)} drivers')
            source = found[0][0]
            if source is None:
                continue
            source_kind, source_instance, source_wired = design.leaves[source]
            source_pins = cells[source_kind]['pins']
            gate_output = found[0][1]
            if kinds[source_kind] == 'logic':
                inputs = [pin for pin, attributes in source_pins.items() if attributes.get('direction') == 'input']
            elif source_pins[gate_output].get('clock_gate_out_pin') == 'true':
                inputs = [pin for pin, attributes in source_pins.items()
                          if attributes.get('direction') == 'input' and attributes.get('clock_gate_clock_pin') != 'true']
                enables.extend(design.find(node) for pin in inputs for node in source_wired.get(pin, []))
                inputs = [pin for pin, attributes in source_pins.items() if attributes.get('clock_gate_clock_pin') == 'true']
            else:
                raise CheckError(f'{label}: clock path passes {source_instance} ({source_kind}), no clock gate')
            for pin in inputs:
                for node in source_wired.get(pin, []):
                    root = design.find(node)
                    if root not in seen:
                        seen.add(root)
                        queue.append(root)
        return enables

    front = sorted(start[1] for start in starts
                   if start[0] == 'cell' and kinds[design.leaves[start[1]][0]] == 'sequential')
    reached = {}
    front_starts = set()
    for number in front:
        kind, instance, wired = design.leaves[number]
        excluded = async_pins(kind) | {clock_pin(kind)}
        roots = [design.find(node) for pin, nodes in wired.items()
                 if cells[kind]['pins'][pin].get('direction') == 'input' and pin not in excluded
                 for node in nodes]
        roots += gate_enables(number, instance)
        for start in cone(roots, instance):
            front_starts.add(start)
            if start[0] == 'port':
                if port_names.get(start[1]) in reset_ports:
                    reached.setdefault(('port', port_names[start[1]]), []).append(instance)
                continue
            source_kind, source_instance, _ = design.leaves[start[1]]
            if kinds[source_kind] != 'sequential':
                continue
            nodes_of = pin_nodes(start[1])
            for expression in set(cells[source_kind]['async']):
                tree = parse_function(expression)
                inputs = {name: value_of(nodes_of[name]) if name in nodes_of else None
                          for name in names_in(tree)}
                if evaluate(tree, inputs) != 0:
                    reached.setdefault(('cell', source_instance), []).append(instance)
                    break

    flops = sum(1 for start in starts if start[0] == 'cell' and kinds[design.leaves[start[1]][0]] != 'macro')
    ports = sum(1 for start in starts if start[0] == 'port')
    for instance, (kind, live, labels) in sorted(failures.items()):
        more = f' and {count(len(labels) - 1, "other SRAM input pin")}' if len(labels) > 1 else ''
        print(f'FAIL: {instance} ({kind}, asynchronous {live} not tied inactive) reaches {labels[0]}{more}')
    for (what, name), loads in sorted(reached.items()):
        loads = sorted(set(loads))
        more = f' and {count(len(loads) - 1, "other register")}' if len(loads) > 1 else ''
        source = f'reset port {name}' if what == 'port' else f'{name}, with a live asynchronous clear or set,'
        print(f'FAIL: {source} reaches the data or clock gate enable of {loads[0]}{more} in front of SRAM inputs')
    if pin_count == 0:
        raise CheckError('the SRAMs have no input pins to check')
    summary = (f'{count(len(srams), "SRAM")}, {count(pin_count, "input pin")} of which {tied_count} tied, '
               f'{count(flops, "flop")} and {count(ports, "port bit")} in their fan-in, '
               f'{count(len(front_starts), "start point")} in the fan-in of those flops')
    status = 0
    if failures:
        flagged = count(len(failures), 'flop')
        print(f'FAIL: {flagged} with a live asynchronous clear or set in the fan-in of SRAM inputs ({summary})')
        status = 1
    if reached:
        flagged = count(len(reached), 'source')
        print(f'FAIL: {flagged} of a reset that is not registered in front of SRAM input flops ({summary})')
        status = 1
    if status == 0:
        print(f'PASS: no flop with an asynchronous clear or set drives an SRAM input, and a reset reaches '
              f'those flops only through flops without one ({summary})')
    return status


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError, RecursionError) as error:
        print(f'FAIL: {error}')
        sys.exit(1)
