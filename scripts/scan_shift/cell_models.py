#!/usr/bin/env python3
import argparse
import gzip
import itertools
import json
import re
import sys


SUPPLY_PINS = ('VDD', 'VSS')


# liberty reading

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"\\]+|[(){}:;,]', re.S)


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    return TOKEN.findall(text)


def parse_group(items, position):
    """Parse statements up to the closing brace; return (children, position)."""
    children = []
    while position < len(items):
        name = items[position]
        if name == '}':
            return children, position + 1
        if name == ';':
            position += 1
            continue
        following = items[position + 1]
        if following == ':':
            value = items[position + 2]
            children.append((name, 'attribute', value.strip('"'), None))
            position += 3
        elif following == '(':
            end = items.index(')', position + 2)
            arguments = [item.strip('"') for item in items[position + 2:end] if item != ',']
            position = end + 1
            if position < len(items) and items[position] == '{':
                body, position = parse_group(items, position + 1)
                children.append((name, 'group', arguments, body))
            else:
                children.append((name, 'complex', arguments, None))
        else:
            raise ValueError(f'unexpected liberty token {name!r} {following!r}')
    return children, position


def cell_texts(path, wanted):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        text = handle.read()
    found = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        if name not in wanted or name in found:
            continue
        depth = 1
        index = match.end()
        length = len(text)
        while depth and index < length:
            next_open = text.find('{', index)
            next_close = text.find('}', index)
            if next_close < 0:
                raise ValueError(f'{path}: cell {name} is not closed')
            if 0 <= next_open < next_close:
                depth += 1
                index = next_open + 1
            else:
                depth -= 1
                index = next_close + 1
        found[name] = text[match.end():index - 1]
    return found


def attributes(body):
    return {name: value for name, kind, value, _ in body if kind == 'attribute'}


def read_cell(name, text):
    body, _ = parse_group(tokens(text) + ['}'], 0)
    cell = {'name': name, 'pins': {}, 'functions': {}, 'ff': None, 'latch': False, 'gate': None}
    top = attributes(body)
    for child_name, kind, arguments, child in body:
        if kind != 'group':
            continue
        if child_name == 'pg_pin':
            cell.setdefault('supplies', []).extend(arguments)
        elif child_name in ('pin', 'bus'):
            values = attributes(child)
            direction = values.get('direction')
            for pin in arguments:
                cell['pins'][pin] = direction
                if child_name == 'bus':
                    cell.setdefault('buses', []).append(pin)
                if 'function' in values and direction in ('output', 'inout'):
                    cell['functions'][pin] = values['function']
                if 'state_function' in values:
                    cell['functions'][pin] = values['state_function']
                for role in ('clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_test_pin',
                             'clock_gate_out_pin'):
                    if values.get(role) == 'true':
                        cell.setdefault('gate_pins', {})[role] = pin
        elif child_name == 'ff':
            cell['ff'] = {'state': arguments, **attributes(child)}
        elif child_name in ('latch', 'ff_bank', 'latch_bank'):
            cell['latch'] = True
    if 'clock_gating_integrated_cell' in top:
        cell['gate'] = top['clock_gating_integrated_cell']
    return cell


# boolean functions

class Expression:
    """Liberty boolean expression: ' and ! invert, ^ xor, * & or space and, + | or."""

    def __init__(self, text):
        self.items = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'^*&+|()]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.items):
            raise ValueError(f'cannot parse function {text!r}')

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        item = self.peek()
        self.position += 1
        return item

    def parse_or(self):
        node = self.parse_and()
        while self.peek() in ('+', '|'):
            self.take()
            node = ('or', node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_xor()
        while True:
            item = self.peek()
            if item in ('*', '&'):
                self.take()
            elif item is None or item in ('+', '|', ')'):
                return node
            node = ('and', node, self.parse_xor())

    def parse_xor(self):
        node = self.parse_unary()
        while self.peek() == '^':
            self.take()
            node = ('xor', node, self.parse_unary())
        return node

    def parse_unary(self):
        item = self.take()
        if item == '!':
            node = ('not', self.parse_unary())
        elif item == '(':
            node = self.parse_or()
            if self.take() != ')':
                raise ValueError('unbalanced parentheses')
        elif item in ('0', '1'):
            node = ('const', int(item))
        elif item is not None and re.match(r'[A-Za-z_]', item):
            node = ('var', item)
        else:
            raise ValueError(f'unexpected {item!r}')
        while self.peek() == "'":
            self.take()
            node = ('not', node)
        return node

    def variables(self, node=None):
        node = self.tree if node is None else node
        if node[0] == 'var':
            return {node[1]}
        if node[0] == 'const':
            return set()
        return set().union(*(self.variables(child) for child in node[1:]))

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == 'var':
            return values[node[1]]
        if kind == 'const':
            return node[1]
        if kind == 'not':
            return 1 - self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        return {'and': left & right, 'or': left | right, 'xor': left ^ right}[kind]


def truth_table(expression, inputs):
    return tuple(expression.evaluate(dict(zip(inputs, bits)))
                 for bits in itertools.product((0, 1), repeat=len(inputs)))


# Each function becomes a user-defined primitive whose table lists every prime implicant of the
# function and of its complement. An unknown input then makes the output unknown only where the
# output really depends on it, as in the silicon, and not wherever an expression would.
def prime_cubes(table, count):
    """Every maximal cube on which the function is constant, as (pattern, value)."""
    constant = {}
    for cube in itertools.product('01?', repeat=count):
        choices = [(0, 1) if symbol == '?' else (int(symbol),) for symbol in cube]
        values = set()
        for bits in itertools.product(*choices):
            index = int(''.join(map(str, bits)), 2) if bits else 0
            values.add(table[index])
            if len(values) > 1:
                break
        if len(values) == 1:
            constant[cube] = values.pop()
    primes = []
    for cube, value in constant.items():
        larger = False
        for position, symbol in enumerate(cube):
            if symbol != '?':
                wider = cube[:position] + ('?',) + cube[position + 1:]
                if constant.get(wider) == value:
                    larger = True
                    break
        if not larger:
            primes.append((''.join(cube), value))
    return primes


class Primitives:
    def __init__(self):
        self.names = {}
        self.text = []

    def get(self, table, count):
        key = (count, table)
        if key not in self.names:
            name = f'asap7_table_{count}_{"".join(map(str, table))}'
            if count > 6:
                name = f'asap7_table_{count}_{len(self.names)}'
            self.names[key] = name
            inputs = ', '.join(f'input i{index}' for index in range(count))
            lines = [f'primitive {name} (output o, {inputs});', '  table']
            for cube, value in sorted(prime_cubes(table, count)):
                lines.append(f'    {" ".join(cube)} : {value};')
            lines += ['  endtable', 'endprimitive', '']
            self.text.append('\n'.join(lines))
        return self.names[key]


def table_instance(primitives, output, expression_text, pins, suffix):
    expression = Expression(expression_text)
    inputs = sorted(expression.variables(), key=pins.index)
    if not inputs:
        value = expression.evaluate({})
        return f"  assign {output} = 1'b{value};"
    name = primitives.get(truth_table(expression, inputs), len(inputs))
    return f'  {name} u_{suffix} ({output}, {", ".join(inputs)});'


def polarity(expression_text, variable):
    """'buffer' or 'inverter' if the function is that of its one input, else None."""
    expression = Expression(expression_text)
    if expression.variables() != {variable}:
        return None
    table = truth_table(expression, [variable])
    return {(0, 1): 'buffer', (1, 0): 'inverter'}.get(table)


def model(cell, primitives, delay):
    name = cell['name']
    pins = list(cell['pins'])
    ports = [pin for pin in pins if cell['pins'][pin] in ('input', 'output')]
    supplies = cell.get('supplies', [])
    declarations = [f'  {cell["pins"][pin]} {pin};' for pin in ports] + [f'  inout {pin};' for pin in supplies]
    lines = [f'module {name} ({", ".join(ports + supplies)});'] + declarations
    inputs = [pin for pin in ports if cell['pins'][pin] == 'input']
    outputs = [pin for pin in ports if cell['pins'][pin] == 'output']
    summary = {'pins': {pin: cell['pins'][pin] for pin in ports}, 'kind': 'combinational'}

    if cell['latch']:
        raise ValueError(f'{name}: latches are not modelled')

    if cell['gate']:
        if cell['gate'] != 'latch_posedge_precontrol':
            raise ValueError(f'{name}: clock gate {cell["gate"]} is not modelled')
        roles = cell.get('gate_pins', {})
        clock = roles['clock_gate_clock_pin']
        enable = roles['clock_gate_enable_pin']
        test = roles['clock_gate_test_pin']
        out = roles['clock_gate_out_pin']
        # The enable latch is open while the clock is low. always_latch also runs at time zero,
        # so a gate whose inputs never change from their initial values is still open.
        lines += ['  reg enable_latched;',
                  f'  always_latch if ({clock} === 1\'b0) enable_latched = {enable} | {test};',
                  f'  assign {out} = {clock} & enable_latched;']
        summary.update(kind='clock_gate', clock=clock, enable=enable, test=test, out=out)

    elif cell['ff']:
        ff = cell['ff']
        state, state_inverse = ff['state']
        lines += [f'  reg {state};', f'  wire {state_inverse} = ~{state};']
        clock_expression = Expression(ff['clocked_on'])
        clock_pins = sorted(clock_expression.variables())
        edge = polarity(ff['clocked_on'], clock_pins[0]) if len(clock_pins) == 1 else None
        if edge is None:
            raise ValueError(f'{name}: clock {ff["clocked_on"]} is not modelled')
        lines.append(f'  wire clocked = {"~" if edge == "inverter" else ""}{clock_pins[0]};')
        lines.append('  wire next;')
        lines.append(table_instance(primitives, 'next', ff['next_state'], pins, 'next'))
        events = ['posedge clocked']
        body = []
        if 'clear' in ff or 'preset' in ff:
            for kind in ('clear', 'preset'):
                if kind in ff:
                    lines.append(f'  wire {kind};')
                    lines.append(table_instance(primitives, kind, ff[kind], pins, kind))
                else:
                    lines.append(f"  wire {kind} = 1'b0;")
                events.append(f'posedge {kind}')
            both = {'L': "1'b0", 'H': "1'b1", 'N': state, 'T': f'~{state}'}.get(ff.get('clear_preset_var1'), "1'bx")
            body = [f"    if (clear === 1'b1 && preset === 1'b1) {state} <= #{delay} {both};",
                    f"    else if (clear === 1'b1) {state} <= #{delay} 1'b0;",
                    f"    else if (preset === 1'b1) {state} <= #{delay} 1'b1;",
                    f"    else if (clear !== 1'b0 || preset !== 1'b0) {state} <= #{delay} 1'bx;",
                    '    else']
        # an unknown clock edge keeps the state only where the next state equals it
        body += [f"    if (clocked === 1'b1) {state} <= #{delay} next;",
                 f"    else {state} <= #{delay} ((next === {state}) ? {state} : 1'bx);"]
        lines.append(f'  always @({" or ".join(events)})')
        lines += body
        summary.update(kind='flop', clock=clock_pins[0], edge='falling' if edge == 'inverter' else 'rising',
                       next_state=ff['next_state'], state=state, state_inverse=state_inverse,
                       asynchronous='clear' in ff or 'preset' in ff)

    for pin in outputs:
        if pin in cell['functions']:
            function = cell['functions'][pin]
            if summary['kind'] == 'clock_gate':
                continue
            lines.append(table_instance(primitives, pin, function, pins + (list(cell['ff']['state']) if cell['ff'] else []), pin))
            summary.setdefault('functions', {})[pin] = function
        elif summary['kind'] != 'clock_gate':
            raise ValueError(f'{name}: output {pin} has no function')
    if summary['kind'] == 'combinational' and len(inputs) == 1 and len(outputs) == 1:
        kind = polarity(cell['functions'][outputs[0]], inputs[0])
        if kind:
            summary['kind'] = kind
    lines += ['endmodule', '']
    return '\n'.join(lines), summary


# netlist cells

def netlist_cells(path):
    """Cell masters of a flat netlist, with the pins that its instances connect."""
    with open(path) as handle:
        text = handle.read()
    cells = {}
    statement = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(([^;]*);', re.M)
    for match in statement.finditer(text):
        master, connections = match.groups()
        if master in ('module', 'input', 'output', 'inout', 'wire', 'assign', 'reg'):
            continue
        cells.setdefault(master, set()).update(re.findall(r'\.([A-Za-z_][A-Za-z0-9_]*)\s*\(', connections))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--macro', action='append', default=[])
    # Flop outputs change this many ps after the clock edge, so that a flop further down the
    # clock tree still samples the old value of its neighbour.
    parser.add_argument('--delay', default='10')
    parser.add_argument('--verilog', required=True)
    parser.add_argument('--summary', required=True)
    arguments = parser.parse_args()

    used = netlist_cells(arguments.netlist)
    wanted = set(used)
    texts = {}
    for path in arguments.liberty:
        for name, text in cell_texts(path, wanted - set(texts)).items():
            texts[name] = text

    primitives = Primitives()
    modules = []
    summary = {}
    errors = []
    for name in sorted(used):
        if name in arguments.macro:
            summary[name] = {'kind': 'macro', 'pins': read_cell(name, texts[name])['pins'] if name in texts else {}}
            continue
        # taps, fillers and decaps have no Liberty view and no function
        if name not in texts:
            if used[name] - set(SUPPLY_PINS):
                errors.append(f'{name} has no Liberty view but connects {" ".join(sorted(used[name]))}')
                continue
            supplies = sorted(used[name])
            declarations = ''.join(f'  inout {pin};\n' for pin in supplies)
            modules.append(f'module {name} ({", ".join(supplies)});\n{declarations}endmodule\n')
            summary[name] = {'kind': 'empty', 'pins': {}}
            continue
        try:
            text, cell_summary = model(read_cell(name, texts[name]), primitives, arguments.delay)
        except (ValueError, KeyError, IndexError) as error:
            errors.append(f'{name}: {error}')
            continue
        modules.append(text)
        summary[name] = cell_summary

    if errors:
        for error in errors:
            print(f'cell_models: {error}', file=sys.stderr)
        sys.exit(1)

    with open(arguments.verilog, 'w') as handle:
        handle.write('// generated by scripts/scan_shift/cell_models.py from the Liberty views; do not edit\n')
        handle.write('`timescale 1ps/1ps\n\n')
        handle.write('\n'.join(primitives.text))
        handle.write('\n'.join(modules))
    with open(arguments.summary, 'w') as handle:
        json.dump(summary, handle, indent=1, sort_keys=True)
    kinds = {}
    for cell in summary.values():
        kinds[cell['kind']] = kinds.get(cell['kind'], 0) + 1
    print('cell_models: ' + ', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))
          + f', {len(primitives.names)} tables')


if __name__ == '__main__':
    main()
