#!/usr/bin/env python3
import argparse
import fnmatch
import functools
import itertools
import os
import re
import sys
import threading


class TraceError(Exception):
    pass


# LIBERTY

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,\n]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group('root', [])
    stack = [root]
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token == '}':
            # The kit's SRAM views close one group too many at their end.
            if len(stack) > 1:
                stack.pop()
            at += 1
            continue
        if token in (';', '\n'):
            at += 1
            continue
        name = token
        at += 1
        if at >= len(tokens):
            break
        # A simple attribute ends at its semicolon or, where the kit's SRAM
        # views leave that out, at the end of its line.
        if tokens[at] == ':':
            at += 1
            value = []
            while at < len(tokens) and tokens[at] not in (';', '}', '\n'):
                value.append(tokens[at])
                at += 1
            stack[-1].attributes[name] = ' '.join(value).strip('"')
        elif tokens[at] == '(':
            at += 1
            args = []
            while tokens[at] != ')':
                if tokens[at] not in (',', '\n'):
                    args.append(tokens[at].strip('"'))
                at += 1
            at += 1
            while at < len(tokens) and tokens[at] == '\n':
                at += 1
            if at < len(tokens) and tokens[at] == '{':
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                at += 1
    if len(stack) != 1:
        raise TraceError(f'{path}: {len(stack) - 1} groups left open')
    return root


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.flop = None
        self.latch = None
        self.state = {}
        self.gate_clock = None
        self.gate_enables = []
        self.gate_output = None
        self.scan = False


def read_cells(paths):
    cells = {}
    for path in paths:
        for library in parse_liberty(path).groups:
            for group in library.groups:
                if group.kind != 'cell':
                    continue
                cell = Cell(group.args[0])
                for item in group.groups:
                    if item.kind in ('pin', 'bus', 'bundle'):
                        name = item.args[0]
                        cell.directions[name] = item.attributes.get('direction', '')
                        if 'function' in item.attributes:
                            cell.functions[name] = item.attributes['function']
                        if item.attributes.get('clock_gate_clock_pin') == 'true':
                            cell.gate_clock = name
                        if item.attributes.get('clock_gate_enable_pin') == 'true' or \
                                item.attributes.get('clock_gate_test_pin') == 'true':
                            cell.gate_enables.append(name)
                        if item.attributes.get('clock_gate_out_pin') == 'true':
                            cell.gate_output = name
                    elif item.kind == 'ff':
                        cell.flop = item.attributes
                        cell.state = {item.args[0]: False, item.args[1]: True}
                    elif item.kind == 'latch':
                        cell.latch = item.attributes
                        cell.state = {item.args[0]: False, item.args[1]: True}
                    elif item.kind == 'test_cell':
                        cell.scan = True
                cells[cell.name] = cell
    return cells


# BOOLEAN FUNCTIONS

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


@functools.lru_cache(maxsize=None)
def parse_expression(text):
    tokens = EXPRESSION_TOKEN.findall(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == '!':
            node = ('not', primary())
        elif token == '(':
            node = disjunction()
            if take() != ')':
                raise TraceError(f'bad function {text}')
        elif token in ('0', '1'):
            node = ('const', int(token))
        else:
            node = ('var', token)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def conjunction():
        node = primary()
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == '^':
            take()
            node = ('xor', node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, exclusive())
        return node

    node = disjunction()
    if position[0] != len(tokens):
        raise TraceError(f'bad function {text}')
    return node


def variables(node):
    if node[0] == 'var':
        return {node[1]}
    if node[0] == 'const':
        return set()
    return set().union(*(variables(child) for child in node[1:]))


def evaluate(node, values):
    kind = node[0]
    if kind == 'var':
        return values[node[1]]
    if kind == 'const':
        return node[1]
    if kind == 'not':
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


def restrict(node, known):
    """Returns ('const', v), ('follow', var, inverted) or ('many', vars)."""
    free = sorted(name for name in variables(node) if known.get(name) is None)
    results = {}
    for bits in itertools.product((0, 1), repeat=len(free)):
        values = dict(known)
        values.update(zip(free, bits))
        results[bits] = evaluate(node, values)
    outcomes = set(results.values())
    if len(outcomes) == 1:
        return ('const', outcomes.pop())
    relevant = []
    for index, name in enumerate(free):
        for bits, result in results.items():
            flipped = bits[:index] + (1 - bits[index],) + bits[index + 1:]
            if results[flipped] != result:
                relevant.append(name)
                break
    if len(relevant) == 1:
        index = free.index(relevant[0])
        inverted = any(result != bits[index] for bits, result in results.items())
        return ('follow', relevant[0], inverted)
    return ('many', relevant)


# NETLIST

VERILOG_TOKEN = re.compile(
    r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\(\*.*?\*\)|[()\[\]{},;.:=#]",
    re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def read_modules(paths, modules):
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r'//[^\n]*', ' ', text)
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        tokens = [token for token in VERILOG_TOKEN.findall(text) if not token.startswith('(*')]
        at = 0
        while at < len(tokens):
            if tokens[at] != 'module':
                at += 1
                continue
            module = Module(tokens[at + 1])
            at += 2
            if tokens[at] == '(':
                while tokens[at] != ')':
                    if tokens[at] not in ('(', ','):
                        module.ports.append(tokens[at])
                    at += 1
            while tokens[at] != ';':
                at += 1
            at += 1
            while tokens[at] != 'endmodule':
                at = read_statement(tokens, at, module, path)
            at += 1
            modules[module.name] = module


def read_statement(tokens, at, module, path):
    keyword = tokens[at]
    if keyword in ('input', 'output', 'inout', 'wire', 'supply0', 'supply1', 'tri'):
        at += 1
        bounds = None
        if tokens[at] == '[':
            bounds = (int(tokens[at + 1]), int(tokens[at + 3]))
            at += 5
        while tokens[at] != ';':
            if tokens[at] != ',':
                name = tokens[at]
                if bounds is not None:
                    module.ranges[name] = bounds
                if keyword in ('input', 'output', 'inout'):
                    module.directions[name] = keyword
            at += 1
        return at + 1
    if keyword == 'assign':
        equals = tokens.index('=', at)
        end = tokens.index(';', at)
        module.assigns.append((tokens[at + 1:equals], tokens[equals + 1:end]))
        return end + 1
    cell = keyword
    name = tokens[at + 1]
    at += 2
    if tokens[at] != '(':
        raise TraceError(f'{path}: cannot read the statement at {cell} {name}')
    at += 1
    connections = []
    while tokens[at] != ')':
        if tokens[at] == ',':
            at += 1
            continue
        if tokens[at] != '.':
            raise TraceError(f'{path}: positional connection on {name}')
        pin = tokens[at + 1]
        at += 3
        expression = []
        depth = 1
        while True:
            token = tokens[at]
            if token == '(':
                depth += 1
            elif token == ')':
                depth -= 1
                if depth == 0:
                    break
            expression.append(token)
            at += 1
        at += 1
        connections.append((pin, expression))
    at += 1
    if tokens[at] != ';':
        raise TraceError(f'{path}: missing ; after {name}')
    module.instances.append((cell, name, connections))
    return at + 1


def bits_of(expression, module):
    """Net names of a connection, most significant first."""
    bits = []
    at = 0
    while at < len(expression):
        token = expression[at]
        at += 1
        if token in ('{', '}', ','):
            continue
        if "'" in token:
            width, digits = token.split("'")
            digits = digits.lstrip('sS')
            base = {'b': 2, 'o': 8, 'd': 10, 'h': 16}[digits[0].lower()]
            number = int(digits[1:].replace('_', ''), base)
            count = int(width) if width else 32
            bits.extend(f'1\'b{(number >> shift) & 1}' for shift in range(count - 1, -1, -1))
            continue
        if at < len(expression) and expression[at] == '[':
            first = int(expression[at + 1])
            if expression[at + 2] == ':':
                last = int(expression[at + 3])
                at += 5
            else:
                last = first
                at += 3
            step = -1 if first >= last else 1
            bits.extend(f'{token}[{index}]' for index in range(first, last + step, step))
        elif token in module.ranges:
            first, last = module.ranges[token]
            step = -1 if first >= last else 1
            bits.extend(f'{token}[{index}]' for index in range(first, last + step, step))
        else:
            bits.append(token)
    return bits


def display(name):
    return name.replace('\\', '')


class Design:
    def __init__(self, modules, cells, top, no_logic):
        self.cells = cells
        self.names = []
        self.ids = {}
        self.instances = []
        self.driver = {}
        self.ports = {}
        self.unmodelled = set()
        self.constant_nets = {}
        for value in (0, 1):
            self.constant_nets[self.net(f"1'b{value}")] = value
        module = modules[top]
        for port in module.ports:
            for bit in bits_of([port], module):
                net = self.net(bit)
                self.ports[bit] = net
                if module.directions[port] == 'input':
                    self.drive(net, ('port', bit))
        self.flatten(modules, module, '', {}, no_logic)

    def net(self, name):
        if name not in self.ids:
            self.ids[name] = len(self.names)
            self.names.append(name)
        return self.ids[name]

    def drive(self, net, source):
        if net in self.driver:
            raise TraceError(f'net {display(self.names[net])} has two drivers')
        self.driver[net] = source

    def flatten(self, modules, module, prefix, port_nets, no_logic):
        def local(bit):
            if bit.startswith("1'b"):
                return self.net(bit)
            if bit in port_nets:
                return port_nets[bit]
            return self.net(prefix + bit)

        for target, source in module.assigns:
            target_bits = bits_of(target, module)
            source_bits = bits_of(source, module)
            if len(target_bits) != len(source_bits):
                raise TraceError(f'{module.name}: assign to {" ".join(target)} of unequal width')
            for target_bit, source_bit in zip(target_bits, source_bits):
                self.drive(local(target_bit), ('assign', local(source_bit)))

        for cell_name, name, connections in module.instances:
            if cell_name in modules:
                child = modules[cell_name]
                mapping = {}
                for pin, expression in connections:
                    if not expression:
                        continue
                    pin_bits = bits_of([pin], child)
                    net_bits = bits_of(expression, module)
                    if len(pin_bits) != len(net_bits):
                        raise TraceError(f'{prefix}{display(name)}: {pin} has {len(net_bits)} bits, '
                                         f'{len(pin_bits)} expected')
                    for pin_bit, net_bit in zip(pin_bits, net_bits):
                        mapping[pin_bit] = local(net_bit)
                self.flatten(modules, child, f'{prefix}{display(name)}/', mapping, no_logic)
                continue
            if not connections:
                continue
            if any(fnmatch.fnmatch(cell_name, pattern) for pattern in no_logic):
                continue
            cell = self.cells.get(cell_name)
            if cell is None:
                self.unmodelled.add(cell_name)
                continue
            pins = {}
            for pin, expression in connections:
                if not expression:
                    continue
                net_bits = bits_of(expression, module)
                if len(net_bits) == 1:
                    pins[pin] = local(net_bits[0])
                else:
                    for index, net_bit in enumerate(net_bits):
                        pins[f'{pin}[{len(net_bits) - 1 - index}]'] = local(net_bit)
            index = len(self.instances)
            self.instances.append((prefix + display(name), cell_name, pins, prefix, name))
            for pin, net in pins.items():
                direction = cell.directions.get(pin.split('[')[0])
                if direction is None:
                    raise TraceError(f'{prefix}{display(name)}: {cell_name} has no pin {pin}')
                if direction == 'output':
                    self.drive(net, ('pin', index, pin))


# TRACING

class Tracer:
    def __init__(self, design, constants, clock):
        self.design = design
        self.clock = clock
        self.values = dict(design.constant_nets)
        for port, value in constants.items():
            if port not in design.ports:
                raise TraceError(f'no chip port {port}')
            self.values[design.ports[port]] = value
        self.clocks = {}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        self.values[net] = None
        source = self.design.driver.get(net)
        result = None
        if source is not None and source[0] == 'assign':
            result = self.value(source[1])
        elif source is not None and source[0] == 'pin':
            _, index, pin = source
            _, cell_name, pins, _, _ = self.design.instances[index]
            cell = self.design.cells[cell_name]
            function = cell.functions.get(pin)
            node = parse_expression(function) if function is not None else None
            if node is not None and not variables(node) & set(cell.state):
                outcome = restrict(node, self.known(pins, node))
                if outcome[0] == 'const':
                    result = outcome[1]
        self.values[net] = result
        return result

    def known(self, pins, node):
        return {name: self.value(pins[name]) if name in pins else None for name in variables(node)}

    def describe(self, net):
        source = self.design.driver.get(net)
        if source is None:
            return f'net {display(self.design.names[net])} (undriven)'
        if source[0] == 'port':
            return f'port {source[1]}'
        if source[0] == 'assign':
            return f'net {display(self.design.names[net])} (assigned)'
        path, cell_name, _, _, _ = self.design.instances[source[1]]
        return f'{path} ({cell_name}) pin {source[2]}'

    def follow_combinational(self, cell, pins, pin, net):
        node = parse_expression(cell.functions[pin])
        outcome = restrict(node, self.known(pins, node))
        if outcome[0] == 'const':
            raise TraceError(f'held at {outcome[1]} by {self.describe(net)}')
        if outcome[0] == 'many':
            raise TraceError(f'{self.describe(net)} depends on {", ".join(outcome[1])} in shift')
        return pins[outcome[1]], outcome[2]

    def clock_phase(self, net):
        """Returns whether net is the inverse of the shift clock."""
        path = []
        inverted = False
        while True:
            if net in self.clocks:
                inverted ^= self.clocks[net]
                break
            path.append((net, inverted))
            if len(path) > len(self.design.names):
                raise TraceError(f'clock loops at {self.describe(net)}')
            source = self.design.driver.get(net)
            if source is None:
                raise TraceError(f'clock stops at {self.describe(net)}')
            if source[0] == 'port':
                if source[1] != self.clock:
                    raise TraceError(f'clock comes from port {source[1]} in shift')
                self.clocks[net] = False
                break
            if source[0] == 'assign':
                net = source[1]
                continue
            _, index, pin = source
            _, cell_name, pins, _, _ = self.design.instances[index]
            cell = self.design.cells[cell_name]
            if cell.gate_output == pin:
                if not any(self.value(pins[enable]) == 1 for enable in cell.gate_enables if enable in pins):
                    raise TraceError(f'clock gate {self.describe(net)} is not held open in shift')
                net = pins[cell.gate_clock]
                continue
            if pin not in cell.functions or cell.flop or cell.latch:
                raise TraceError(f'clock comes from {self.describe(net)}')
            net, flip = self.follow_combinational(cell, pins, pin, net)
            inverted ^= flip
        for visited, before in path:
            self.clocks[visited] = inverted ^ before
        return inverted

    def element(self, index, pin):
        path, cell_name, pins, _, _ = self.design.instances[index]
        cell = self.design.cells[cell_name]
        storage = cell.flop if cell.flop is not None else cell.latch
        output_inverted = cell.state.get(cell.functions.get(pin, ''))
        if output_inverted is None:
            raise TraceError(f'{path} ({cell_name}) pin {pin} is not a storage output')
        for key in ('clear', 'preset'):
            if key in storage:
                node = parse_expression(storage[key])
                outcome = restrict(node, self.known(pins, node))
                if outcome != ('const', 0):
                    raise TraceError(f'{path} ({cell_name}): {key} is not held off in shift')
        if cell.flop is not None:
            clock_node = parse_expression(storage['clocked_on'])
            data_node = parse_expression(storage['next_state'])
        else:
            clock_node = parse_expression(storage['enable'])
            data_node = parse_expression(storage['data_in'])
        clock_vars = sorted(variables(clock_node))
        if len(clock_vars) != 1:
            raise TraceError(f'{path} ({cell_name}): clock {storage} not understood')
        clock_pin = clock_vars[0]
        clock_inverted = self.clock_phase(pins[clock_pin])
        # Active when the shift clock is high, for a latch, or on its rising
        # edge, for a flop.
        active_high = evaluate(clock_node, {clock_pin: 1 ^ clock_inverted}) == 1
        data = restrict(data_node, self.known(pins, data_node))
        if data[0] == 'const':
            raise TraceError(f'{path} ({cell_name}) loads a constant in shift')
        if data[0] == 'many':
            raise TraceError(f'{path} ({cell_name}): scan select not forced in shift '
                             f'({", ".join(data[1])} all reach the state)')
        kind = 'flop' if cell.flop is not None else 'latch'
        return {
            'kind': kind,
            'index': index,
            'path': path,
            'cell': cell_name,
            'high': active_high,
            'pin': data[1],
            'inverted': data[2] ^ output_inverted,
        }, pins[data[1]]

    def trace(self, chain, scan_in, scan_out):
        if scan_out not in self.design.ports:
            raise TraceError(f'no chip port {scan_out}')
        net = self.design.ports[scan_out]
        elements = []
        inverted = False
        seen = set()
        steps = 0
        while True:
            steps += 1
            if steps > len(self.design.names):
                raise TraceError(f'chain {chain} loops at {self.describe(net)}')
            source = self.design.driver.get(net)
            if source is None:
                raise TraceError(f'chain {chain} stops at {self.describe(net)}')
            if source[0] == 'port':
                if source[1] != scan_in:
                    raise TraceError(f'chain {chain} starts at port {source[1]}, not {scan_in}')
                break
            if source[0] == 'assign':
                net = source[1]
                continue
            _, index, pin = source
            if index in seen:
                raise TraceError(f'chain {chain} loops at {self.describe(net)}')
            seen.add(index)
            path, cell_name, pins, _, _ = self.design.instances[index]
            cell = self.design.cells[cell_name]
            try:
                if cell.flop is not None or cell.latch is not None:
                    element, net = self.element(index, pin)
                    elements.append(element)
                    inverted ^= element['inverted']
                elif pin in cell.functions:
                    net, flip = self.follow_combinational(cell, pins, pin, net)
                    inverted ^= flip
                else:
                    raise TraceError(f'{self.describe(net)} has no function')
            except TraceError as error:
                raise TraceError(f'chain {chain}: {error}') from None
        elements.reverse()
        return elements, inverted


def shift_length(elements):
    """Shift cycles from a bit driven on scan_in after a rising clock edge to
    the same bit on scan_out before a rising edge.

    Time counts half periods from the edge that launched the bit: even at a
    rising edge, odd at a falling edge."""
    time = 0
    for element in elements:
        phase = 0 if element['high'] else 1
        if element['kind'] == 'flop':
            time += 1
            if time % 2 != phase:
                time += 1
        elif time % 2 != phase:
            time += 1
    return time // 2


# MAIN

def trace_chip(arguments):
    cells = read_cells(arguments.liberty)
    modules = {}
    read_modules(arguments.partition, modules)
    read_modules([arguments.top], modules)
    top = arguments.top_module
    if top not in modules:
        raise TraceError(f'{arguments.top} has no module {top}')
    design = Design(modules, cells, top, arguments.no_logic)
    if design.unmodelled:
        raise TraceError(f'no Liberty view of {", ".join(sorted(design.unmodelled))}')
    constants = {}
    for setting in arguments.set:
        port, value = setting.split('=')
        constants[port] = int(value)
    tracer = Tracer(design, constants, arguments.clock)
    chains = []
    failures = []
    for chain in range(arguments.chains):
        try:
            elements, inverted = tracer.trace(chain, f'scan_in[{chain}]', f'scan_out[{chain}]')
            chains.append((chain, elements, inverted))
        except TraceError as error:
            failures.append(str(error))
            chains.append((chain, None, None))
    owner = {}
    for chain, elements, _ in chains:
        for element in elements or []:
            if element['index'] in owner:
                failures.append(f'{element["path"]} is on chains {owner[element["index"]]} and {chain}')
            owner[element['index']] = chain
    loose = [path for index, (path, cell_name, _, _, _) in enumerate(design.instances)
             if cells[cell_name].scan and index not in owner]
    return design, chains, loose, failures


def write_report(arguments, design, chains, loose, failures):
    scan_flops = sum(1 for _, cell_name, _, _, _ in design.instances if design.cells[cell_name].scan)
    lines = [f'top netlist: {arguments.top}',
             f'partition netlist: {" ".join(arguments.partition)}',
             f'scan flops: {scan_flops}', '']
    for chain, elements, inverted in chains:
        if elements is None:
            lines.append(f'chain {chain}: not traced')
            continue
        flops = sum(1 for element in elements if element['kind'] == 'flop')
        lines.append(f'chain {chain}: scan_in[{chain}] to scan_out[{chain}], flops {flops}, '
                     f'latches {len(elements) - flops}, length {shift_length(elements)} shift cycles, '
                     f'{"inverting" if inverted else "not inverting"}')
        for position, element in enumerate(elements, 1):
            if element['kind'] == 'flop':
                timing = 'rising edge' if element['high'] else 'falling edge'
            else:
                timing = 'open while high' if element['high'] else 'open while low'
            lines.append(f'  {position:5d} {element["cell"]:18s} {timing:16s} {element["path"]}')
        lines.append('')
    lines.append(f'scan flops on no chain: {len(loose)}')
    lines.extend(f'  {path}' for path in loose)
    for failure in failures:
        lines.append(f'error: {failure}')
    with open(arguments.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def write_plusargs(path, chains):
    with open(path, 'w') as handle:
        for chain, elements, inverted in chains:
            handle.write(f'+chain{chain}_length={shift_length(elements)}\n')
            handle.write(f'+chain{chain}_inverted={int(inverted)}\n')


def command_trace(arguments):
    if os.path.exists(arguments.plusargs):
        os.remove(arguments.plusargs)
    design, chains, loose, failures = trace_chip(arguments)
    write_report(arguments, design, chains, loose, failures)
    print(f'{"chain":>5} {"flops":>6} {"latches":>7} {"length":>6}  inverting')
    for chain, elements, inverted in chains:
        if elements is None:
            print(f'{chain:>5}  not traced')
            continue
        flops = sum(1 for element in elements if element['kind'] == 'flop')
        length = shift_length(elements)
        print(f'{chain:>5} {flops:>6} {len(elements) - flops:>7} {length:>6}  {"yes" if inverted else "no"}')
    print(f'scan flops on no chain: {len(loose)}')
    for path in loose[:20]:
        print(f'  {path}')
    if len(loose) > 20:
        print(f'  and {len(loose) - 20} more, listed in {arguments.report}')
    for failure in failures:
        print(f'error: {failure}')
    if failures or loose:
        print('SCAN CHAINS FAIL')
        return 1
    write_plusargs(arguments.plusargs, chains)
    print('SCAN CHAINS PASS')
    return 0


def command_break(arguments):
    """Writes copies of both netlists in which the partition of one chain
    has two neighbouring flops with their scan inputs swapped."""
    design, chains, loose, failures = trace_chip(arguments)
    if failures or loose:
        raise TraceError('the netlists to be broken do not trace')
    if arguments.plusargs:
        write_plusargs(arguments.plusargs, chains)
    _, elements, _ = chains[arguments.chain]
    prefix = f'{arguments.instance}/'
    inside = [position for position, element in enumerate(elements[:-1])
              if element['kind'] == 'flop' and elements[position + 1]['kind'] == 'flop'
              and element['path'].startswith(prefix) and elements[position + 1]['path'].startswith(prefix)]
    if not inside:
        raise TraceError(f'chain {arguments.chain} has no two neighbouring flops in {arguments.instance}')
    position = inside[len(inside) // 2]
    pair = [elements[position], elements[position + 1]]
    names = [design.instances[element['index']][4] for element in pair]
    if len(arguments.partition) != 1:
        raise TraceError('one partition netlist is broken at a time')
    with open(arguments.partition[0]) as handle:
        partition = handle.read()
    module_match = re.search(rf'module {re.escape(arguments.partition_module)}\b.*?\bendmodule\b',
                             partition, re.S)
    broken = module_match.group(0).replace(f'module {arguments.partition_module}',
                                           f'module {arguments.partition_module}_broken', 1)
    scan_inputs = []
    spans = []
    for element, name in zip(pair, names):
        instance = re.search(rf' {re.escape(name)} +\(.*?\);', broken, re.S)
        connection = re.search(rf'\.{element["pin"]}\(([^()]*)\)', instance.group(0))
        scan_inputs.append(connection.group(1))
        spans.append((instance.start() + connection.start(1), instance.start() + connection.end(1)))
    for (start, end), replacement in sorted(zip(spans, reversed(scan_inputs)), reverse=True):
        broken = broken[:start] + replacement + broken[end:]
    with open(f'{arguments.out}/{arguments.partition_module}.v', 'w') as handle:
        handle.write(partition + '\n' + broken + '\n')
    with open(arguments.top) as handle:
        top = handle.read()
    top, count = re.subn(rf'\b{arguments.partition_module} {re.escape(arguments.instance)} \(',
                         f'{arguments.partition_module}_broken {arguments.instance} (', top)
    if count != 1:
        raise TraceError(f'{arguments.top} has no instance {arguments.instance}')
    with open(f'{arguments.out}/{arguments.top_module}.v', 'w') as handle:
        handle.write(top)
    print(f'chain {arguments.chain}: scan inputs of {pair[0]["path"]} and {pair[1]["path"]} swapped '
          f'in {arguments.partition_module}_broken, used by {arguments.instance} only')
    return 0


def main():
    parser = argparse.ArgumentParser(description='Traces the chip scan chains through the netlists.')
    parser.add_argument('command', choices=('trace', 'break'))
    parser.add_argument('--top', required=True, help='top netlist')
    parser.add_argument('--top-module', default='garfish_top')
    parser.add_argument('--partition', action='append', default=[], help='partition netlist')
    parser.add_argument('--partition-module', default='garfish_chan')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--no-logic', action='append', default=[], help='cells with no logic (pattern)')
    parser.add_argument('--set', action='append', default=[], help='port=value held in shift')
    parser.add_argument('--clock', default='core_clk')
    parser.add_argument('--chains', type=int, default=6)
    parser.add_argument('--report', help='chain order written here')
    parser.add_argument('--plusargs', help='chain lengths for the testbench written here')
    parser.add_argument('--chain', type=int, default=2, help='chain to break')
    parser.add_argument('--instance', default='u_chan2', help='partition instance to break')
    parser.add_argument('--out', help='folder of the broken netlists')
    arguments = parser.parse_args()
    if arguments.command == 'trace' and not (arguments.report and arguments.plusargs):
        parser.error('trace needs --report and --plusargs')
    if arguments.command == 'break' and not arguments.out:
        parser.error('break needs --out')
    command = command_trace if arguments.command == 'trace' else command_break
    outcome = []

    def run():
        try:
            outcome.append(command(arguments))
        except TraceError as error:
            print(f'error: {error}')
            print('SCAN CHAINS FAIL')
            outcome.append(1)

    # Constant propagation recurses through deep logic cones.
    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)
    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    return outcome[0] if outcome else 1


if __name__ == '__main__':
    sys.exit(main())
