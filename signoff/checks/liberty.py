# ------------------------------------------------------------------------------
# liberty.py
# Liberty cell reader and Boolean function parser
# ------------------------------------------------------------------------------

import glob
import gzip
import re


class LibertyError(Exception):
    pass


# ---------------------------------------------------------------- tokens
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', re.M)
TABLE_BODY = re.compile(r'\b(values|index_\d)\s*\((?:[^()"]|"[^"]*")*\)\s*;?')
CONTINUATION = re.compile(r'\\\r?\n')
COMMENT = re.compile(r'/\*.*?\*/', re.S)


def read_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt', errors='replace') as handle:
        return handle.read()


def parse_group(tokens, position):
    """Parses 'name (args) { ... }' from tokens[position]; returns (group, next)."""
    name = tokens[position]
    if tokens[position + 1] != '(':
        raise LibertyError('group %s has no argument list' % name)
    position += 2
    arguments = []
    while tokens[position] != ')':
        if tokens[position] != ',':
            arguments.append(tokens[position].strip('"'))
        position += 1
    position += 1
    if tokens[position] != '{':
        raise LibertyError('group %s has no body' % name)
    position += 1
    group = {'type': name, 'arguments': arguments, 'attributes': {}, 'groups': []}
    while tokens[position] != '}':
        word = tokens[position]
        following = tokens[position + 1]
        if following == ':':
            value = tokens[position + 2]
            group['attributes'][word] = value.strip('"')
            position += 3
            if tokens[position] == ';':
                position += 1
        elif following == '(':
            close = position + 2
            while tokens[close] != ')':
                close += 1
            if tokens[close + 1] == '{':
                child, position = parse_group(tokens, position)
                group['groups'].append(child)
            else:
                values = [item.strip('"') for item in tokens[position + 2:close] if item != ',']
                group['attributes'][word] = values
                position = close + 1
                if tokens[position] == ';':
                    position += 1
        elif word == ';':
            position += 1
        else:
            raise LibertyError('unexpected token %r in group %s' % (word, name))
    return group, position + 1


def split_cells(text):
    """Yields (name, text) of each cell group in a library's text."""
    starts = [(match.group(1), match.start()) for match in CELL_START.finditer(text)]
    for index, (name, start) in enumerate(starts):
        end = starts[index + 1][1] if index + 1 < len(starts) else len(text)
        yield name, text[start:end]


def parse_cell(text):
    text = CONTINUATION.sub(' ', COMMENT.sub(' ', text))
    text = TABLE_BODY.sub(' ', text)
    tokens = TOKEN.findall(text)
    group, _ = parse_group(tokens, 0)
    return group


def read_cells(patterns, wanted):
    """Returns {name: cell group} for the wanted cells found in the files."""
    paths = []
    for pattern in patterns:
        found = sorted(glob.glob(pattern))
        if not found:
            raise LibertyError('no Liberty file matches %s' % pattern)
        paths.extend(found)
    cells = {}
    for path in paths:
        text = read_text(path)
        for name, chunk in split_cells(text):
            if name in wanted and name not in cells:
                cells[name] = parse_cell(chunk)
    return cells


def pins_of(cell):
    """Returns the signal pins of a cell as a list of (name, group)."""
    pins = []
    for group in cell['groups']:
        if group['type'] != 'pin':
            continue
        direction = group['attributes'].get('direction')
        if direction in ('input', 'output', 'inout'):
            for name in group['arguments']:
                pins.append((name, group))
    return pins


def groups_of(cell, kind):
    return [group for group in cell['groups'] if group['type'] == kind]


# ---------------------------------------------------------------- functions
# Liberty precedence: inversion first, then XOR, then AND, then OR
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'()^*&+|])")


def tokenize_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise LibertyError('cannot read function %r' % text)
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    return tokens


class FunctionParser:
    """Parses a Liberty function into a tree of ('not'|'and'|'or'|'xor'|'var'|'const', ...)."""

    def __init__(self, text):
        self.text = text
        self.tokens = tokenize_function(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        tree = self.parse_or()
        if self.peek() is not None:
            raise LibertyError('trailing text in function %r' % self.text)
        return tree

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ('+', '|'):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ('or', terms)

    def starts_operand(self, token):
        return token is not None and (token in ('!', '(', '0', '1') or token[0].isalpha() or token[0] == '_')

    def parse_and(self):
        terms = [self.parse_xor()]
        while True:
            token = self.peek()
            if token in ('*', '&'):
                self.take()
                terms.append(self.parse_xor())
            elif self.starts_operand(token):
                terms.append(self.parse_xor())
            else:
                break
        return terms[0] if len(terms) == 1 else ('and', terms)

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == '^':
            self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else ('xor', terms)

    def parse_unary(self):
        token = self.take()
        if token == '!':
            tree = ('not', self.parse_unary())
        elif token == '(':
            tree = self.parse_or()
            if self.take() != ')':
                raise LibertyError('unbalanced parentheses in %r' % self.text)
        elif token in ('0', '1'):
            tree = ('const', int(token))
        elif token is not None and (token[0].isalpha() or token[0] == '_'):
            tree = ('var', token)
        else:
            raise LibertyError('unexpected %r in function %r' % (token, self.text))
        while self.peek() == "'":
            self.take()
            tree = ('not', tree)
        return tree


def parse_function(text):
    return FunctionParser(text).parse()


def to_verilog(tree, names=None):
    """Writes a function tree as a parenthesized Verilog expression."""
    kind = tree[0]
    if kind == 'const':
        return "1'b%d" % tree[1]
    if kind == 'var':
        return names.get(tree[1], tree[1]) if names else tree[1]
    if kind == 'not':
        return '(~%s)' % to_verilog(tree[1], names)
    operator = {'and': ' & ', 'or': ' | ', 'xor': ' ^ '}[kind]
    return '(' + operator.join(to_verilog(item, names) for item in tree[1]) + ')'


def evaluate(tree, values):
    """Evaluates a function tree on {name: 0|1}."""
    kind = tree[0]
    if kind == 'const':
        return tree[1]
    if kind == 'var':
        if tree[1] not in values:
            raise LibertyError('no value for %s' % tree[1])
        return values[tree[1]]
    if kind == 'not':
        return 1 - evaluate(tree[1], values)
    results = [evaluate(item, values) for item in tree[1]]
    if kind == 'and':
        return int(all(results))
    if kind == 'or':
        return int(any(results))
    total = 0
    for result in results:
        total ^= result
    return total


def variables(tree):
    if tree[0] == 'var':
        return {tree[1]}
    if tree[0] == 'const':
        return set()
    if tree[0] == 'not':
        return variables(tree[1])
    found = set()
    for item in tree[1]:
        found |= variables(item)
    return found
