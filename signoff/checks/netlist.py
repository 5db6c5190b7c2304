# ------------------------------------------------------------------------------
# netlist.py
# Reader for flat gate-level Verilog netlists
# ------------------------------------------------------------------------------

import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|/\*.*?\*/|//[^\n]*|[()\[\]{}.,;:=]", re.S)
KEYWORDS = {'input', 'output', 'inout', 'wire', 'assign', 'module', 'endmodule', 'supply0', 'supply1'}


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Netlist:
    """One flat module: ports and their bits, instances with pin-to-net maps, and assigns."""

    def __init__(self):
        self.name = None
        self.ports = {}
        self.instances = []
        self.assigns = []

    def cells(self):
        return sorted({instance.cell for instance in self.instances})


def tokens_of(text):
    for token in TOKEN.findall(text):
        if token.startswith('/*') or token.startswith('//'):
            continue
        yield token


def net_name(tokens, position):
    """Reads a net reference; returns (a name, a tuple of names for a concatenation, or None; next position)."""
    token = tokens[position]
    if token == ')':
        return None, position
    if token.startswith('\\'):
        return token[1:], position + 1
    if "'" in token:
        return 'const:' + token, position + 1
    if token == '{':
        names = []
        position += 1
        while tokens[position] != '}':
            if tokens[position] == ',':
                position += 1
                continue
            name, position = net_name(tokens, position)
            if isinstance(name, tuple):
                names.extend(name)
            else:
                names.append(name)
        return tuple(names), position + 1
    if tokens[position + 1] == '[':
        index = tokens[position + 2]
        if tokens[position + 3] != ']':
            raise NetlistError('part select %s[%s...] is not read' % (token, index))
        return '%s[%s]' % (token, index), position + 4
    return token, position + 1


def read(path):
    with open(path) as handle:
        tokens = list(tokens_of(handle.read()))
    netlist = Netlist()
    modules = 0
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == 'module':
            modules += 1
            if modules > 1:
                raise NetlistError('%s holds more than one module; a flat netlist is needed' % path)
            netlist.name = tokens[position + 1]
            while tokens[position] != ';':
                position += 1
            position += 1
        elif token in ('input', 'output', 'inout', 'wire'):
            position += 1
            msb = lsb = None
            if tokens[position] == '[':
                msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                position += 5
            while tokens[position] != ';':
                if tokens[position] != ',':
                    name = tokens[position].lstrip('\\')
                    if token != 'wire':
                        netlist.ports[name] = token
                        if msb is not None:
                            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                                netlist.ports['%s[%d]' % (name, bit)] = token
                position += 1
            position += 1
        elif token == 'assign':
            left, position = net_name(tokens, position + 1)
            if tokens[position] != '=':
                raise NetlistError('assign to %s is not a plain copy' % left)
            right, position = net_name(tokens, position + 1)
            if tokens[position] != ';':
                raise NetlistError('assign to %s is not a plain copy' % left)
            netlist.assigns.append((left, right))
            position += 1
        elif token == 'endmodule':
            position += 1
        elif token in KEYWORDS:
            raise NetlistError('statement %s is not read' % token)
        else:
            instance = Instance(token, tokens[position + 1].lstrip('\\'))
            position += 2
            if tokens[position] != '(':
                raise NetlistError('instance %s of %s has no pin list' % (instance.name, instance.cell))
            position += 1
            while tokens[position] != ')':
                if tokens[position] == ',':
                    position += 1
                    continue
                if tokens[position] != '.':
                    raise NetlistError('instance %s uses ordered pins' % instance.name)
                pin = tokens[position + 1]
                if tokens[position + 2] != '(':
                    raise NetlistError('pin %s of %s is not read' % (pin, instance.name))
                net, position = net_name(tokens, position + 3)
                if tokens[position] != ')':
                    raise NetlistError('pin %s of %s is not read' % (pin, instance.name))
                instance.pins[pin] = net
                position += 1
            if tokens[position + 1] != ';':
                raise NetlistError('instance %s is not closed' % instance.name)
            position += 2
            netlist.instances.append(instance)
    if modules != 1:
        raise NetlistError('%s holds no module' % path)
    return netlist
