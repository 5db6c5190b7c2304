#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cone_patch.py
# Register cones compared, copied and proved
# ------------------------------------------------------------------------------
"""Compares the register cones of the base's and the patched synthesized
netlists and writes the changed cones of the patched one, and the base
flops that it lacks, as a Tcl data file for the database edit."""

import argparse
import gzip
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

# ---------------------------------------------------------------- Liberty


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.sequential = False
        self.clock_gate = False
        self.macro = False


def read_liberty(paths):
    cells = {}
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        pin = None
        with opener(path, 'rt') as channel:
            for line in channel:
                match = cell_pattern.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(2)
                    continue
                stripped = line.strip()
                if stripped.startswith('direction') and pin is not None:
                    cell.pins[pin] = stripped.split(':')[1].strip(' ;')
                elif stripped.startswith('function') and pin is not None:
                    cell.functions[pin] = stripped.split(':', 1)[1].strip(' ;"')
                elif re.match(r'^(ff|latch|statetable)\s*\(', stripped):
                    cell.sequential = True
                elif stripped.startswith('clock_gating_integrated_cell'):
                    cell.sequential = True
                    cell.clock_gate = True
                elif stripped.startswith('memory'):
                    cell.macro = True
                    cell.sequential = True

    # A continuous assignment as a buffer
    alias = Cell('BUF')
    alias.pins = {'A': 'input', 'Y': 'output'}
    alias.functions = {'Y': 'A'}
    cells[alias.name] = alias
    return cells


def function_tokens(text):
    return re.findall(r'[A-Za-z_][A-Za-z0-9_]*|[!\'*&+|^()01]', text)


def translate_function(text, pins, operand, negate, conjoin, exclude, disjoin, one, zero):
    """Liberty function as an expression in the caller's operators."""
    tokens = function_tokens(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == '!':
            return negate(primary())
        if token == '(':
            result = disjunction()
            assert take() == ')', text
        elif token == '1':
            result = one
        elif token == '0':
            result = zero
        else:
            assert token in pins, (text, token)
            result = operand(token)
        while peek() == "'":
            take()
            result = negate(result)
        return result

    def conjunction():
        result = primary()
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            result = conjoin(result, primary())
        return result

    def exclusive():
        result = conjunction()
        while peek() == '^':
            take()
            result = exclude(result, conjunction())
        return result

    def disjunction():
        result = exclusive()
        while peek() in ('+', '|'):
            take()
            result = disjoin(result, exclusive())
        return result

    return disjunction()


def python_function(text, pins):
    expression = translate_function(
        text, pins,
        operand=lambda pin: f'v[{pin!r}]',
        negate=lambda a: f'(MASK ^ {a})',
        conjoin=lambda a, b: f'({a} & {b})',
        exclude=lambda a, b: f'({a} ^ {b})',
        disjoin=lambda a, b: f'({a} | {b})',
        one='MASK', zero='0')
    return eval(f'lambda v, MASK: {expression}')


def verilog_function(text, pins, nets):
    return translate_function(
        text, pins,
        operand=lambda pin: nets[pin],
        negate=lambda a: f'~{a}',
        conjoin=lambda a, b: f'({a} & {b})',
        exclude=lambda a, b: f'({a} ^ {b})',
        disjoin=lambda a, b: f'({a} | {b})',
        one="1'b1", zero="1'b0")


# ---------------------------------------------------------------- Verilog

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:#=])
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ('space', 'comment', 'attribute'):
            continue
        value = match.group()
        if kind == 'escaped':
            tokens.append(('id', value[1:], True))
        elif kind == 'name':
            tokens.append(('id', value, False))
        else:
            tokens.append((kind, value, False))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assignments = []


def parse_verilog(path):
    with open(path) as channel:
        tokens = tokenize(channel.read())
    modules = {}
    index = 0

    def expect(value):
        nonlocal index
        assert tokens[index][1] == value, (path, tokens[index], value)
        index += 1

    while index < len(tokens):
        if tokens[index][1] != 'module':
            index += 1
            continue
        index += 1
        module = Module(tokens[index][1])
        modules[module.name] = module
        index += 1
        expect('(')
        while tokens[index][1] != ')':
            if tokens[index][0] == 'id':
                module.ports.append(tokens[index][1])
            index += 1
        index += 1
        expect(';')
        while tokens[index][1] != 'endmodule':
            keyword = tokens[index][1]
            if keyword in ('input', 'output', 'inout', 'wire'):
                index += 1
                bits = None
                if tokens[index][1] == '[':
                    bits = (int(tokens[index + 1][1]), int(tokens[index + 3][1]))
                    index += 5
                while tokens[index][1] != ';':
                    if tokens[index][0] == 'id':
                        name = tokens[index][1]
                        if bits is not None:
                            module.ranges[name] = bits
                        if keyword != 'wire':
                            module.directions[name] = keyword
                    index += 1
                index += 1
                continue
            if keyword == 'assign':
                index += 1
                start = index
                while tokens[index][1] != '=':
                    index += 1
                target = tokens[start:index]
                index += 1
                start = index
                while tokens[index][1] != ';':
                    index += 1
                module.assignments.append((target, tokens[start:index]))
                index += 1
                continue
            cell_type = keyword
            index += 1
            if tokens[index][1] == '#':
                raise SystemExit(f'{path}: parameterized instance of {cell_type}')
            inst_name = tokens[index][1]
            index += 1
            expect('(')
            connections = {}
            while tokens[index][1] != ')':
                if tokens[index][1] == ',':
                    index += 1
                    continue
                expect('.')
                pin = tokens[index][1]
                index += 1
                expect('(')
                depth = 1
                start = index
                while depth:
                    if tokens[index][1] == '(':
                        depth += 1
                    elif tokens[index][1] == ')':
                        depth -= 1
                    index += 1
                connections[pin] = tokens[start:index - 1]
            index += 1
            expect(';')
            module.instances[inst_name] = (cell_type, connections)
        index += 1
    return modules


def expand(module, tokens):
    """Bit nets of a connection, most significant first."""
    bits = []
    index = 0
    while index < len(tokens):
        kind, value, _ = tokens[index]
        if value in ('{', '}', ','):
            index += 1
            continue
        if kind == 'number':
            match = re.match(r"(\d+)'([bBhHdD])(.+)", value)
            width = int(match.group(1))
            digits = match.group(3).replace('_', '')
            if re.search('[xXzZ]', digits):
                bits.extend([None] * width)
            else:
                number = int(digits, {'b': 2, 'h': 16, 'd': 10}[match.group(2).lower()])
                bits.extend(f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1))
            index += 1
            continue
        name = value
        index += 1
        if index < len(tokens) and tokens[index][1] == '[':
            msb = int(tokens[index + 1][1])
            if tokens[index + 2][1] == ':':
                lsb = int(tokens[index + 3][1])
                index += 5
            else:
                lsb = msb
                index += 3
        elif name in module.ranges:
            msb, lsb = module.ranges[name]
        else:
            bits.append(name)
            continue
        step = -1 if msb >= lsb else 1
        bits.extend(f'{name}[{bit}]' for bit in range(msb, lsb + step, step))
    return bits


def port_bits(module, name):
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f'{name}[{bit}]' for bit in range(msb, lsb + step, step)]
    return [name]


# ---------------------------------------------------------------- netlist

CONSTANTS = ("1'b0", "1'b1")


class Netlist:
    """Top module with every kept submodule flattened into it ('/' joins
    the names, as in the database)."""

    def __init__(self, path, cells):
        modules = parse_verilog(path)
        used = {inst[0] for module in modules.values() for inst in module.instances.values()}
        tops = [module for module in modules.values() if module.name not in used]
        assert len(tops) == 1, [module.name for module in tops]
        self.path = path
        self.top = tops[0]
        self.cells = cells
        self.modules = modules
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.input_ports = set()
        self.output_ports = set()
        self.node_ids = {}
        self.compiled = {}

        for name, direction in self.top.directions.items():
            for bit in port_bits(self.top, name):
                if direction == 'input':
                    self.driver[bit] = ('port', bit)
                    self.input_ports.add(bit)
                elif direction == 'output':
                    self.output_ports.add(bit)

        self.add_module(self.top, '', {})

    def add_module(self, module, prefix, port_map):
        def net_name(name):
            if name is None or name in CONSTANTS:
                return name
            if name in port_map:
                return port_map[name]
            return prefix + name

        for index, (target, source) in enumerate(module.assignments):
            targets = [net_name(net) for net in expand(module, target)]
            sources = [net_name(net) for net in expand(module, source)]
            if len(targets) != len(sources):
                raise SystemExit(f'{self.path}: assignment of {len(sources)} bits to {len(targets)}')
            for bit, (target_net, source_net) in enumerate(zip(targets, sources)):
                self.add_instance(f'{prefix}assign_{index}_{bit}', 'BUF', {'A': [source_net], 'Y': [target_net]})

        for inst_name, (cell_type, connections) in module.instances.items():
            if cell_type in self.modules:
                submodule = self.modules[cell_type]
                inner_map = {}
                for pin, tokens in connections.items():
                    outer = [net_name(net) for net in expand(module, tokens)]
                    for inner, net in zip(port_bits(submodule, pin), outer):
                        inner_map[inner] = net
                self.add_module(submodule, prefix + inst_name + '/', inner_map)
                continue
            # Physical-only cells carry no pins
            if cell_type not in self.cells:
                if connections:
                    raise SystemExit(f'{self.path}: unknown cell {cell_type}')
                continue
            full_name = prefix + inst_name
            pins = {}
            for pin, tokens in connections.items():
                nets = [net_name(net) for net in expand(module, tokens)]
                if not nets:
                    continue
                if len(nets) != 1 and not self.cells[cell_type].macro:
                    raise SystemExit(f'{self.path}: {full_name}/{pin} is {len(nets)} bits wide')
                pins[pin] = nets
            self.add_instance(full_name, cell_type, pins)

    def add_instance(self, name, cell_type, pins):
        cell = self.cells[cell_type]
        for pin, nets in pins.items():
            for position, net in enumerate(nets):
                if net is None:
                    continue
                bit = len(nets) - 1 - position
                if cell.pins[pin] == 'output':
                    if net in self.driver:
                        raise SystemExit(f'{self.path}: net {net} has two drivers')
                    self.driver[net] = (name, pin, bit)
                else:
                    self.loads[net].append((name, pin, bit))
        self.instances[name] = (cell_type, pins)

    def kind(self, inst_name):
        cell = self.cells[self.instances[inst_name][0]]
        if cell.macro:
            return 'macro'
        if cell.sequential:
            return 'sequential'
        return 'gate'

    def inputs(self, inst_name):
        cell_type, pins = self.instances[inst_name]
        cell = self.cells[cell_type]
        return [(pin, pins[pin][0]) for pin in sorted(pins) if cell.pins[pin] == 'input']

    def endpoints(self):
        """Every input pin of a register, clock gate or macro, and every
        output port, each with the net that it reads."""
        found = {}
        for inst_name, (cell_type, pins) in self.instances.items():
            if self.kind(inst_name) == 'gate':
                continue
            cell = self.cells[cell_type]
            for pin, nets in pins.items():
                if cell.pins[pin] != 'input':
                    continue
                for position, net in enumerate(nets):
                    found[('pin', inst_name, pin, len(nets) - 1 - position)] = net
        for port in self.output_ports:
            found[('port', port)] = port
        return found

    def fanout_endpoints(self, nets):
        """Endpoints that read the nets through combinational gates."""
        found = set()
        seen = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.output_ports:
                found.add(('port', net))
            for inst_name, pin, bit in self.loads[net]:
                if self.kind(inst_name) != 'gate':
                    found.add(('pin', inst_name, pin, bit))
                    continue
                cell_type, pins = self.instances[inst_name]
                cell = self.cells[cell_type]
                pending.extend(pins[output][0] for output in pins
                               if cell.pins[output] == 'output' and pins[output][0] is not None)
        return found


def cell_class(cell_type):
    """Function of a cell without drive strength and threshold."""
    match = re.match(r'^(.*?)x\d+(p\d+)?f?_ASAP7_75t_(L|R|SL)$', cell_type)
    return match.group(1) if match else cell_type


# ---------------------------------------------------------------- structure


class Structure:
    """Hash-consed cone nodes shared by both netlists, so equal ids mean
    equal structure up to buffers, drive strength and threshold."""

    def __init__(self):
        self.table = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def leaf(self, netlist, net):
        if net is None:
            return ('floating', None)
        if net in CONSTANTS:
            return ('const', int(net[-1]))
        driver = netlist.driver.get(net)
        if driver is None:
            return ('floating', net)
        if driver[0] == 'port':
            return ('port', net)
        inst_name, pin, bit = driver
        if netlist.kind(inst_name) != 'gate':
            return ('output', inst_name, pin, bit)
        name = cell_class(netlist.instances[inst_name][0])
        if name == 'TIEHI':
            return ('const', 1)
        if name == 'TIELO':
            return ('const', 0)
        return None

    def through_buffers(self, netlist, net):
        while self.leaf(netlist, net) is None:
            inst_name = netlist.driver[net][0]
            if cell_class(netlist.instances[inst_name][0]) != 'BUF':
                break
            net = netlist.inputs(inst_name)[0][1]
        return net

    def ids(self, netlist, nets):
        memo = netlist.node_ids
        for root in nets:
            stack = [root]
            while stack:
                net = stack[-1]
                if net in memo:
                    stack.pop()
                    continue
                leaf = self.leaf(netlist, net)
                if leaf is not None:
                    memo[net] = self.intern(leaf)
                    stack.pop()
                    continue
                inst_name, pin, _ = netlist.driver[net]
                inputs = netlist.inputs(inst_name)
                missing = [input_net for _, input_net in inputs if input_net not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                name = cell_class(netlist.instances[inst_name][0])
                if name == 'BUF':
                    memo[net] = memo[inputs[0][1]]
                else:
                    memo[net] = self.intern((name, pin, tuple((input_pin, memo[input_net])
                                                              for input_pin, input_net in inputs)))
                stack.pop()
        return memo


def cone_gates(netlist, structure, nets):
    """Gates between the nets and their leaves, inputs first."""
    order = []
    seen = set()
    for root in nets:
        stack = [(root, False)]
        while stack:
            net, done = stack.pop()
            if structure.leaf(netlist, net) is not None:
                continue
            inst_name = netlist.driver[net][0]
            if done:
                if inst_name not in seen:
                    seen.add(inst_name)
                    order.append(inst_name)
                continue
            if inst_name in seen:
                continue
            stack.append((net, True))
            for _, input_net in netlist.inputs(inst_name):
                stack.append((input_net, False))
    return order


# ---------------------------------------------------------------- simulation

def leaf_value(leaf, seed, width):
    if leaf[0] == 'const':
        return ((1 << width) - 1) if leaf[1] else 0
    return random.Random(f'{seed}:{leaf!r}').getrandbits(width)


def simulate(netlist, structure, nets, seed, width):
    """Bit-parallel values of nets, every cone leaf random."""
    mask = (1 << width) - 1
    values = {}
    for root in nets:
        stack = [root]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            leaf = structure.leaf(netlist, net)
            if leaf is not None:
                values[net] = leaf_value(leaf, seed, width)
                stack.pop()
                continue
            inst_name, pin, _ = netlist.driver[net]
            inputs = netlist.inputs(inst_name)
            missing = [input_net for _, input_net in inputs if input_net not in values]
            if missing:
                stack.extend(missing)
                continue
            cell_type = netlist.instances[inst_name][0]
            if (cell_type, pin) not in netlist.compiled:
                cell = netlist.cells[cell_type]
                netlist.compiled[(cell_type, pin)] = python_function(cell.functions[pin], cell.pins)
            arguments = {input_pin: values[input_net] for input_pin, input_net in inputs}
            values[net] = netlist.compiled[(cell_type, pin)](arguments, mask) & mask
            stack.pop()
    return values


# ---------------------------------------------------------------- proof

def write_cones(channel, netlist, structure, nets, prefix, leaf_names):
    """Cones of nets as continuous assignments; returns each net's name.
    Leaves of both netlists share one name, kept in leaf_names."""
    names = {}

    def name_of(net):
        leaf = structure.leaf(netlist, net)
        if leaf is not None:
            if leaf[0] == 'const':
                return f"1'b{leaf[1]}"
            return leaf_names.setdefault(leaf, f'leaf_{len(leaf_names)}')
        if net not in names:
            names[net] = f'{prefix}{len(names)}'
            channel.write(f'  wire {names[net]};\n')
        return names[net]

    for inst_name in cone_gates(netlist, structure, nets):
        cell_type, pins = netlist.instances[inst_name]
        cell = netlist.cells[cell_type]
        operands = {pin: name_of(input_net) for pin, input_net in netlist.inputs(inst_name)}
        for pin, (net,) in ((pin, pins[pin]) for pin in sorted(pins) if cell.pins[pin] == 'output'):
            if net is None:
                continue
            expression = verilog_function(cell.functions[pin], cell.pins, operands)
            channel.write(f'  assign {name_of(net)} = {expression};\n')
    return {net: name_of(net) for net in nets}


def prove(pairs, gold, gate, structure, work, label):
    """Pairs of (key, gold net, gate net) proved equal as one combinational
    miter with ABC; returns the keys of the pairs that differ."""
    failing = []
    remaining = list(pairs)
    while remaining:
        miter = os.path.join(work, f'{label}_miter.v')
        leaf_names = {}
        with open(miter, 'w') as channel:
            body = tempfile.TemporaryFile('w+')
            gold_names = write_cones(body, gold, structure, [pair[1] for pair in remaining], 'g', leaf_names)
            gate_names = write_cones(body, gate, structure, [pair[2] for pair in remaining], 'h', leaf_names)
            outputs = [f'differ_{index:06d}' for index in range(len(remaining))]
            inputs = sorted(leaf_names.values())
            channel.write('module miter(' + ', '.join(inputs + outputs) + ');\n')
            for leaf, name in sorted(leaf_names.items(), key=lambda item: item[1]):
                channel.write(f'  // {name} {" ".join(str(part) for part in leaf)}\n')
                channel.write(f'  input {name};\n')
            for name in outputs:
                channel.write(f'  output {name};\n')
            body.seek(0)
            channel.write(body.read())
            for name, (_, gold_net, gate_net) in zip(outputs, remaining):
                channel.write(f'  assign {name} = {gold_names[gold_net]} ^ {gate_names[gate_net]};\n')
            channel.write('endmodule\n')

        aiger = os.path.join(work, f'{label}_miter.aig')
        output_map = os.path.join(work, f'{label}_miter.map')
        # The AIGER writer warns of some leaves as undriven and makes them
        # free inputs, which they are
        conversion = subprocess.run(['yosys', '-q', '-p',
                                     f'read_verilog {miter}; hierarchy -top miter; proc; opt_clean; techmap; '
                                     f'aigmap; opt_clean; write_aiger -map {output_map} {aiger}'],
                                    capture_output=True, text=True)
        if conversion.returncode:
            raise SystemExit(f'yosys failed on {miter}:\n{conversion.stdout}{conversion.stderr}')
        result = subprocess.run(['yosys-abc', '-c', f'read_aiger {aiger}; strash; iprove'],
                                check=True, capture_output=True, text=True).stdout
        if 'UNSATISFIABLE' in result:
            break
        match = re.search(r'SATISFIABLE \(output = (\d+)\)', result)
        if not match:
            raise SystemExit(f'ABC gave no verdict on {miter}:\n{result}')
        index = int(match.group(1))
        output_names = {}
        with open(output_map) as channel:
            for line in channel:
                words = line.split()
                if words[0] == 'output':
                    output_names[int(words[1])] = words[3]
        differing = int(output_names[index].split('_')[1])
        failing.append(remaining[differing][0])
        del remaining[differing]
    return failing


def compare(gold, gate, keys, structure, work, label, seeds=2):
    """Splits endpoint keys into equal and differing; equal structure first,
    then random simulation, then a proof of what is left."""
    gold_endpoints = gold.endpoints()
    gate_endpoints = gate.endpoints()
    gold_ids = structure.ids(gold, [gold_endpoints[key] for key in keys])
    gate_ids = structure.ids(gate, [gate_endpoints[key] for key in keys])
    structural = [key for key in keys if gold_ids[gold_endpoints[key]] != gate_ids[gate_endpoints[key]]]

    differing = set()
    width = 4096
    for seed in range(seeds):
        pending = [key for key in structural if key not in differing]
        gold_values = simulate(gold, structure, [gold_endpoints[key] for key in pending], seed, width)
        gate_values = simulate(gate, structure, [gate_endpoints[key] for key in pending], seed, width)
        for key in pending:
            if gold_values[gold_endpoints[key]] != gate_values[gate_endpoints[key]]:
                differing.add(key)

    unresolved = [key for key in structural if key not in differing]
    proved_different = prove([(key, gold_endpoints[key], gate_endpoints[key]) for key in unresolved],
                             gold, gate, structure, work, label)
    differing.update(proved_different)
    return {
        'structural_equal': len(keys) - len(structural),
        'simulated_different': len(structural) - len(unresolved),
        'proved_equal': len(unresolved) - len(proved_different),
        'proved_different': len(proved_different),
        'differing': sorted(differing),
    }


# ---------------------------------------------------------------- patch


def database_name(name):
    """An instance name as the database keeps it, brackets escaped."""
    return name.replace('[', '\\[').replace(']', '\\]')


def tcl_word(text):
    return '{' + text + '}'


def removed_flops(base, base_endpoints, missing):
    """Flops of the base that the revision lacks, each with every input
    pin missing; any other missing endpoint stops the patch."""
    ports = [key[1] for key in missing if key[0] == 'port']
    if ports:
        raise SystemExit(f'output ports of the base missing in the revision ({len(ports)}): {ports[:10]}')

    names = sorted({key[1] for key in missing})
    other = []
    for name in names:
        cell = base.cells[base.instances[name][0]]
        if cell.macro:
            other.append((name, 'macro'))
        elif cell.clock_gate:
            other.append((name, 'clock gate'))
        elif not cell.sequential:
            other.append((name, 'gate'))
    if other:
        raise SystemExit(f'cells of the base other than flops missing in the revision ({len(other)}): {other[:10]}')

    missing_set = set(missing)
    kept_pins = defaultdict(list)
    for key in base_endpoints:
        if key[0] == 'pin' and key[1] in names and key not in missing_set:
            kept_pins[key[1]].append(key[2])
    if kept_pins:
        partial = sorted((name, sorted(pins)) for name, pins in kept_pins.items())
        raise SystemExit(f'flops of the base partly missing in the revision ({len(partial)}), '
                         f'with the pins that it keeps: {partial[:10]}')
    return names


def patch(arguments, cells):
    base = Netlist(arguments.base, cells)
    revision = Netlist(arguments.revision, cells)
    structure = Structure()

    base_endpoints = base.endpoints()
    revision_endpoints = revision.endpoints()
    missing = sorted(set(base_endpoints) - set(revision_endpoints))
    removed = removed_flops(base, base_endpoints, missing)
    shared = sorted(set(base_endpoints) & set(revision_endpoints))
    added = sorted(set(revision_endpoints) - set(base_endpoints))

    result = compare(base, revision, shared, structure, arguments.work, 'cones')
    print(f'CONE endpoints compared {len(shared)}: structure equal {result["structural_equal"]}, '
          f'proved equal {result["proved_equal"]}, different in simulation {result["simulated_different"]}, '
          f'proved different {result["proved_different"]}')

    # A shared endpoint whose base cone reads a removed flop either differs,
    # and its cone is copied from the revision, or was proved equal to the
    # revision's cone, which lacks the removed flop: the proof leaves every
    # cone input free, so the endpoint does not depend on that flop, and
    # the edit ties the flop's loads to a constant
    removed_outputs = []
    for name in removed:
        cell_type, pins = base.instances[name]
        removed_outputs += [pins[pin][0] for pin in pins
                            if cells[cell_type].pins[pin] == 'output' and pins[pin][0] is not None]
    reading = sorted(base.fanout_endpoints(removed_outputs) & set(shared))
    differing = sorted(result['differing'])
    tied = [key for key in reading if key not in set(differing)]
    if removed:
        print(f'CONE removed flops {len(removed)}')
        for name in removed:
            print(f'CONE   removed  {name}')
        print(f'CONE endpoints reading removed flops {len(reading)}: '
              f'{len(reading) - len(tied)} changed, {len(tied)} proved not to depend on them')
        for key in tied:
            print(f'CONE   tied     {key[1]}/{key[2]}' if key[0] == 'pin' else f'CONE   tied     {key[1]}')

    changed_pins = [key for key in differing if key[0] == 'pin']
    changed_ports = [key for key in differing if key[0] == 'port']
    odd = [key for key in changed_pins if key[2] != 'D' or revision.kind(key[1]) != 'sequential']
    if odd:
        raise SystemExit(f'changed endpoints other than flop D pins: {odd}')

    new_sequential = sorted({key[1] for key in added if key[0] == 'pin'})
    new_flops = [name for name in new_sequential if revision.instances[name][0].startswith('DFFHQN')]
    if new_flops != new_sequential:
        raise SystemExit(f'new sequential cells other than flops: {sorted(set(new_sequential) - set(new_flops))}')
    if any(key[0] == 'port' for key in added):
        raise SystemExit('the revision has new ports')

    print(f'CONE new flops {len(new_flops)}')
    for name in new_flops:
        print(f'CONE   new      {name}')
    print(f'CONE changed flop inputs {len(changed_pins)}')
    for key in changed_pins:
        print(f'CONE   changed  {key[1]}/{key[2]}')
    print(f'CONE changed output ports {len(changed_ports)}')
    for key in changed_ports:
        print(f'CONE   changed  {key[1]}')

    # Patched cones, with the buffers of synthesis, since the revision's
    # layout gets no new fanout repair
    roots = [revision.instances[name][1]['D'][0] for name in new_flops]
    roots += [revision_endpoints[key] for key in changed_pins + changed_ports]
    gates = cone_gates(revision, structure, roots)

    net_names = {}
    leaves = set()
    new_flop_set = set(new_flops)

    def reference(net):
        leaf = structure.leaf(revision, net)
        if leaf is None:
            if net not in net_names:
                net_names[net] = f'{arguments.prefix}net_{len(net_names)}'
            return f'new {tcl_word(net_names[net])}'
        if leaf[0] == 'output':
            inst_name, pin = leaf[1], leaf[2]
            if revision.kind(inst_name) != 'sequential' or pin != 'QN':
                raise SystemExit(f'cone leaf {leaf} is not a flop output')
            if inst_name in new_flop_set:
                return f'new {tcl_word(net_names[net])}'
            leaves.add(('flop', inst_name))
            return f'flop {tcl_word(database_name(inst_name))}'
        if leaf[0] == 'port':
            leaves.add(leaf)
            return f'port {tcl_word(net)}'
        if leaf[0] == 'const':
            leaves.add(leaf)
            return f'const {leaf[1]}'
        raise SystemExit(f'cone leaf {leaf} cannot be mapped')

    with open(arguments.out, 'w') as channel:
        channel.write('# Generated by eco/cone_patch.py from\n')
        channel.write(f'#   base     {arguments.base}\n')
        channel.write(f'#   revision {arguments.revision}\n\n')

        channel.write('set cone_new_flops {\n')
        for name in new_flops:
            cell_type, pins = revision.instances[name]
            qn = pins['QN'][0]
            net_names[qn] = f'{arguments.prefix}net_{len(net_names)}'
            clock_driver = revision.driver[structure.through_buffers(revision, pins['CLK'][0])]
            if clock_driver[0] == 'port':
                source = f'port {tcl_word(clock_driver[1])}'
            else:
                source = f'gate {tcl_word(database_name(clock_driver[0]))}'
            channel.write(f'    {{{tcl_word(database_name(name))} {cell_type} {{{source}}} '
                          f'{tcl_word(pins["CLK"][0])} {net_names[qn]}}}\n')
        channel.write('}\n\n')

        channel.write('set cone_removed_flops {\n')
        for name in removed:
            channel.write(f'    {tcl_word(database_name(name))}\n')
        channel.write('}\n\n')

        lines = []
        for index, inst_name in enumerate(gates):
            cell_type, pins = revision.instances[inst_name]
            cell = cells[cell_type]
            connections = []
            for pin in sorted(pins):
                if pins[pin][0] is None:
                    continue
                if cell.pins[pin] == 'output':
                    net = pins[pin][0]
                    if net not in net_names:
                        net_names[net] = f'{arguments.prefix}net_{len(net_names)}'
                    connections.append(f'{pin} {{new {tcl_word(net_names[net])}}}')
                else:
                    connections.append(f'{pin} {{{reference(pins[pin][0])}}}')
            lines.append(f'    {{{arguments.prefix}cell_{index} {cell_type} {{{" ".join(connections)}}}}}\n')
        channel.write('set cone_gates {\n')
        channel.writelines(lines)
        channel.write('}\n\n')

        channel.write('set cone_roots {\n')
        for name in new_flops:
            channel.write(f'    {{pin {tcl_word(database_name(name))} D '
                          f'{{{reference(revision.instances[name][1]["D"][0])}}}}}\n')
        for key in changed_pins:
            channel.write(f'    {{pin {tcl_word(database_name(key[1]))} {key[2]} '
                          f'{{{reference(revision_endpoints[key])}}}}}\n')
        for key in changed_ports:
            channel.write(f'    {{port {tcl_word(key[1])} {{}} {{{reference(revision_endpoints[key])}}}}}\n')
        channel.write('}\n')

    counts = defaultdict(int)
    for leaf in leaves:
        counts[leaf[0]] += 1
    buffers = sum(1 for name in gates if cell_class(revision.instances[name][0]) == 'BUF')
    print(f'CONE gates to copy {len(gates)} ({buffers} buffers), nets {len(net_names)}')
    print('CONE cone inputs: ' + ', '.join(f'{kind} {count}' for kind, count in sorted(counts.items())))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--base', required=True, help='base synthesized netlist')
    parser.add_argument('--revision', required=True, help='patched synthesized netlist')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--prefix', default='eco2_')
    parser.add_argument('--out', required=True, help='Tcl data file')
    parser.add_argument('--work', required=True, help='folder for the miters')
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    return patch(arguments, read_liberty(arguments.liberty))


if __name__ == '__main__':
    sys.exit(main())
