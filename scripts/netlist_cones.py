"""Equality of two nets of a routed netlist as functions of the nets where their logic cones stop.

Each net is expanded backwards through combinational cells, whose functions come from the kit's Liberty,
down to a depth; nets beyond it, and the outputs of registers, latches, clock gates and macros, are free
variables. Two nets are equal when their functions agree for every value of those variables, which is
checked exhaustively on truth tables. Free variables that are in fact related only make the check
stricter, so an equality that it reports holds in the netlist.
"""

import os
import re
import sys

LIBERTY = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'sky130A', 'libs.ref', 'sky130_fd_sc_hd', 'lib',
                       'sky130_fd_sc_hd__tt_025C_1v80.lib')
MAX_VARIABLES = 16
MAX_DEPTH = 8
OUTPUTS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'HI', 'LO', 'COUT', 'SUM'}

_functions = None


# Output pin functions of every cell of the kit's Liberty: {cell: {pin: function}}
def cell_functions(path=LIBERTY):
    global _functions
    if _functions is not None:
        return _functions
    if not os.path.isfile(path):
        sys.exit(f"cones: no Liberty file {path}")
    text = open(path).read()
    cells = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)]
    if not cells:
        sys.exit(f"cones: no cell in {path}")
    functions = {}
    for index, (start, name) in enumerate(cells):
        end = cells[index + 1][0] if index + 1 < len(cells) else len(text)
        body = text[start:end]
        pins = {}
        starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body)]
        for pin_index, (pin_start, pin) in enumerate(starts):
            pin_end = starts[pin_index + 1][0] if pin_index + 1 < len(starts) else len(body)
            found = re.search(r'\bfunction\s*:\s*"([^"]*)"', body[pin_start:pin_end])
            if found:
                pins[pin] = found.group(1)
        functions[name] = pins
    _functions = functions
    return functions


# Liberty function syntax: ! and ' for not, & * and juxtaposition for and, | + for or, ^ for xor
TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))")


def parse(function):
    tokens = []
    for name, constant, symbol in TOKEN.findall(function):
        if name:
            tokens.append(('name', name))
        elif constant:
            tokens.append(('const', int(constant)))
        elif symbol.strip():
            tokens.append(('op', symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ('end', None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        kind, value = peek()
        if kind == 'op' and value == '!':
            take()
            node = ('not', unary())
        elif kind == 'op' and value == '(':
            take()
            node = disjunction()
            if take() != ('op', ')'):
                raise ValueError(f"unbalanced parentheses in {function!r}")
        elif kind == 'name':
            node = ('var', take()[1])
        elif kind == 'const':
            node = ('const', take()[1])
        else:
            raise ValueError(f"unexpected {value!r} in {function!r}")
        while peek() == ('op', "'"):
            take()
            node = ('not', node)
        return node

    def conjunction():
        node = unary()
        while True:
            kind, value = peek()
            if kind == 'op' and value in '&*':
                take()
                node = ('and', node, unary())
            elif kind in ('name', 'const') or (kind == 'op' and value in '(!'):
                node = ('and', node, unary())
            else:
                return node

    def exclusive():
        node = conjunction()
        while peek() == ('op', '^'):
            take()
            node = ('xor', node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek()[0] == 'op' and peek()[1] in '|+':
            take()
            node = ('or', node, exclusive())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f"trailing {tokens[position]!r} in {function!r}")
    return tree


def names_of(tree):
    if tree[0] == 'var':
        return {tree[1]}
    if tree[0] == 'const':
        return set()
    return set().union(*(names_of(child) for child in tree[1:]))


# The net's driving cell and the parsed function of its output, or None where the cone stops there
def combinational_driver(drivers, net):
    cell = drivers.get(net)
    if cell is None:
        return None
    pins = cell_functions().get(cell['cell'])
    if pins is None:
        return None
    for pin, connected in cell['pins'].items():
        if connected == net and pin in OUTPUTS:
            function = pins.get(pin)
            if function is None:
                return None
            tree = parse(function)
            inputs = {name for name, value in cell['pins'].items() if name not in OUTPUTS}
            if not names_of(tree) <= inputs:
                return None
            return cell, tree
    return None


# The cone of a net down to a depth, as a tree over leaf nets
def cone(drivers, net, depth):
    found = combinational_driver(drivers, net) if depth > 0 else None
    if found is None:
        return ('leaf', net)
    cell, tree = found

    def substitute(node):
        if node[0] == 'var':
            return cone(drivers, cell['pins'].get(node[1], ''), depth - 1)
        if node[0] == 'const':
            return node
        return (node[0], *(substitute(child) for child in node[1:]))

    return substitute(tree)


def leaves(tree):
    if tree[0] == 'leaf':
        return {tree[1]}
    if tree[0] == 'const':
        return set()
    return set().union(*(leaves(child) for child in tree[1:]))


def evaluate(tree, tables, full):
    kind = tree[0]
    if kind == 'leaf':
        return tables[tree[1]]
    if kind == 'const':
        return full if tree[1] else 0
    if kind == 'not':
        return full ^ evaluate(tree[1], tables, full)
    left, right = evaluate(tree[1], tables, full), evaluate(tree[2], tables, full)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


# Whether two (net, parity) sources are the same function; returns (equal, depth, variables)
def equal_sources(drivers, first, second):
    for depth in range(1, MAX_DEPTH + 1):
        trees = [cone(drivers, net, depth) for net, _ in (first, second)]
        variables = sorted(leaves(trees[0]) | leaves(trees[1]))
        if len(variables) > MAX_VARIABLES:
            return False, depth, len(variables)
        if any(not name for name in variables):
            return False, depth, len(variables)
        size = 1 << len(variables)
        full = (1 << size) - 1
        tables = {}
        for index, name in enumerate(variables):
            block = 1 << index
            pattern = ((1 << block) - 1) << block
            period = block * 2
            mask = 0
            for offset in range(0, size, period):
                mask |= pattern << offset
            tables[name] = mask
        values = [evaluate(tree, tables, full) ^ (full if parity else 0)
                  for tree, (_, parity) in zip(trees, (first, second))]
        if values[0] == values[1]:
            return True, depth, len(variables)
    return False, MAX_DEPTH, None
