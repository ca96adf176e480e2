#!/usr/bin/env python3
import argparse
import itertools
import json
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import Expression  # noqa: E402
from netlist import Netlist, plain  # noqa: E402

CLOCKS = ('clk_link', 'clk_fabric')


def read_chain_list(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith('#'):
                continue
            fields = line.split()
            if len(fields) != 6 or not fields[0].isdigit() or not fields[4].isdigit():
                raise ValueError(f'{path}:{number}: cannot read "{line}"')
            chain, clock, scan_in, scan_out, position, instance = fields
            entry = chains.setdefault(int(chain), {'clock': clock, 'scan_in': scan_in, 'scan_out': scan_out,
                                                   'flops': {}})
            if (clock, scan_in, scan_out) != (entry['clock'], entry['scan_in'], entry['scan_out']):
                raise ValueError(f'{path}:{number}: chain {chain} changes its clock or ports')
            if int(position) in entry['flops']:
                raise ValueError(f'{path}:{number}: chain {chain} repeats position {position}')
            entry['flops'][int(position)] = instance
    for chain, entry in chains.items():
        positions = sorted(entry['flops'])
        if positions != list(range(len(positions))):
            raise ValueError(f'{path}: chain {chain} has gaps in its positions')
        entry['flops'] = [entry['flops'][position] for position in positions]
    return chains


def scan_polarity(cell):
    """True if the flop's output inverts its scan input while the scan enable is high."""
    pins = cell['pins']
    if 'SI' not in pins or 'SE' not in pins:
        return None
    outputs = [pin for pin, direction in pins.items() if direction == 'output']
    if len(outputs) != 1:
        return None
    next_state = Expression(cell['next_state'])
    output = Expression(cell['functions'][outputs[0]])
    inputs = [pin for pin, direction in pins.items() if direction == 'input' and pin not in ('SI', 'SE')]
    results = set()
    for scan_in in (0, 1):
        for values in itertools.product((0, 1), repeat=len(inputs)):
            assignment = dict(zip(inputs, values), SI=scan_in, SE=1)
            state = next_state.evaluate(assignment)
            out = output.evaluate({cell['state']: state, cell['state_inverse']: 1 - state})
            results.add((scan_in, out))
    if results == {(0, 1), (1, 0)}:
        return True
    if results == {(0, 0), (1, 1)}:
        return False
    return None


class Tracer:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.conflicts = set()
        self.polarity = {name: scan_polarity(cell) for name, cell in cells.items() if cell['kind'] == 'flop'}
        for bit in netlist.port_bits('input'):
            self.drivers[bit] = ('port', bit)
        for name, (master, pins) in netlist.instances.items():
            directions = cells[master]['pins']
            for pin, nets in pins.items():
                if directions.get(pin) != 'output':
                    continue
                for net in nets:
                    if net in self.drivers:
                        self.conflicts.add(net)
                    self.drivers[net] = (name, pin)
        for left, right in netlist.assigns:
            for target, source in zip(left, right):
                self.drivers[target] = ('assign', source)
        self.sources = {}

    def back(self, net, through_gates=False):
        """Follow a net back through buffers, inverters and assigns (and clock gates).

        Returns (driver instance or port, pin, inversions, cells passed) or raises ValueError.
        """
        inversions = 0
        passed = []
        seen = set()
        while True:
            if net in seen:
                raise ValueError(f'loop at net {net}')
            seen.add(net)
            if net in self.conflicts:
                raise ValueError(f'net {net} has several drivers')
            if net not in self.drivers:
                raise ValueError(f'net {net} has no driver')
            name, pin = self.drivers[net]
            if name == 'port':
                return 'port', net, inversions, passed
            if name == 'assign':
                net = pin
                continue
            master, pins = self.netlist.instances[name]
            cell = self.cells[master]
            if cell['kind'] in ('buffer', 'inverter'):
                inversions += cell['kind'] == 'inverter'
                passed.append(name)
                (input_pin,) = [p for p, d in cell['pins'].items() if d == 'input']
                net = pins[input_pin][0] if pins.get(input_pin) else None
                if net is None:
                    raise ValueError(f'{plain(name)} has its input open')
                continue
            if through_gates and cell['kind'] == 'clock_gate':
                passed.append(name)
                net = pins[cell['clock']][0]
                continue
            return name, pin, inversions, passed

    def source(self, net, through_gates):
        key = (net, through_gates)
        if key not in self.sources:
            try:
                name, pin, inversions, _ = self.back(net, through_gates)
                self.sources[key] = (pin if name == 'port' else f'{plain(name)}/{pin}', inversions % 2, None)
            except ValueError as error:
                self.sources[key] = (None, None, str(error))
        return self.sources[key]

    def pin_net(self, name, pin):
        nets = self.netlist.instances[name][1].get(pin)
        return nets[0] if nets else None

    def trace(self, entry):
        """Walk a chain from its scan output back to its scan input."""
        errors = []
        netlist = self.netlist
        inputs = netlist.port_bits('input')
        outputs = netlist.port_bits('output')
        for port, bits in ((entry['scan_in'], inputs), (entry['scan_out'], outputs)):
            if port not in bits:
                errors.append(f'{port} is not a port of the netlist')
        if errors:
            return {'errors': errors, 'flops': [], 'inverters': 0}
        if entry['clock'] not in CLOCKS:
            errors.append(f'clock {entry["clock"]} is not a clock port')

        flops = []
        inverters = 0
        odd_segments = []
        net = entry['scan_out']
        while True:
            try:
                name, pin, inversions, passed = self.back(net)
            except ValueError as error:
                errors.append(f'broken {len(flops)} flops before {entry["scan_out"]}: {error}')
                break
            inverters += sum(self.cells[self.netlist.instances[cell][0]]['kind'] == 'inverter' for cell in passed)
            if inversions % 2:
                odd_segments.append(len(flops))
            if name == 'port':
                if pin != entry['scan_in']:
                    errors.append(f'reaches port {pin} instead of {entry["scan_in"]}')
                break
            master = netlist.instances[name][0]
            if self.cells[master]['kind'] != 'flop' or self.polarity.get(master) is None:
                errors.append(f'broken {len(flops)} flops before {entry["scan_out"]}: net {net} is driven by '
                              f'{plain(name)} ({master}), not a scan flop, buffer or inverter')
                break
            if name in flops:
                errors.append(f'loops back to {plain(name)}')
                break
            flops.append(name)
            net = self.pin_net(name, 'SI')
            if net is None:
                errors.append(f'{plain(name)} has its scan input open')
                break
        flops.reverse()

        listed = entry['flops']
        traced = [plain(name) for name in flops]
        if not errors and traced != listed:
            if len(traced) != len(listed):
                errors.append(f'netlist chain has {len(traced)} flops, the list {len(listed)}')
            for position, (found, expected) in enumerate(zip(traced, listed)):
                if found != expected:
                    errors.append(f'position {position} is {found} in the netlist, {expected} in the list')
                    break

        # Each flop inverts and nothing else may, or the flops hold other values than the chain
        # list implies even where the output comes out right.
        if odd_segments:
            segment = odd_segments[-1]
            position = len(flops) - segment
            where = (f'after position {position - 1}' if position > 0 else 'at the chain input') \
                if segment else 'at the chain output'
            errors.append(f'{len(odd_segments)} odd run{"s" if len(odd_segments) > 1 else ""} of inverters, the first {where}, '
                          'which the chain list does not account for')

        # clock and scan enable of every traced flop
        for name in flops:
            clock, clock_inversion, error = self.source(self.pin_net(name, self.cells[netlist.instances[name][0]]['clock']), True)
            if error or clock != entry['clock'] or clock_inversion:
                errors.append(f'{plain(name)} is clocked from {clock or error}'
                              f'{" inverted" if clock_inversion else ""}, not {entry["clock"]}')
                break
        for name in flops:
            enable, enable_inversion, error = self.source(self.pin_net(name, 'SE'), False)
            if error or enable != 'scan_en' or enable_inversion:
                errors.append(f'{plain(name)} has its scan enable from {enable or error}'
                              f'{" inverted" if enable_inversion else ""}, not scan_en')
                break
        return {'errors': errors, 'flops': flops, 'inverters': inverters}


def expected_parity(netlist, tracer, flops):
    """Inversion of a chain as the list implies it: one per flop where the flop's cell inverts."""
    parity = 0
    for flop in flops:
        name = flop if flop in netlist.instances else '\\' + flop
        if name not in netlist.instances:
            # flops missing from the netlist are counted as the kit's scan flop, which inverts
            parity ^= 1
            continue
        parity ^= bool(tracer.polarity.get(netlist.instances[name][0]))
    return parity


def command_trace(arguments):
    chains = read_chain_list(arguments.chains)
    netlist = Netlist(arguments.netlist)
    with open(arguments.cells) as handle:
        cells = json.load(handle)
    missing = sorted({master for master, _ in netlist.instances.values()} - set(cells))
    if missing:
        raise ValueError(f'no model for {", ".join(missing)}')
    tracer = Tracer(netlist, cells)

    lines = []
    structure = []
    chained = set()
    for number in sorted(chains):
        entry = chains[number]
        result = tracer.trace(entry)
        chained.update(result['flops'])
        length = len(entry['flops'])
        parity = expected_parity(netlist, tracer, entry['flops'])
        index = {'scan_in': None, 'scan_out': None}
        for key in index:
            match = re.fullmatch(r'scan_(?:in|out)\[(\d+)\]', entry[key])
            index[key] = int(match.group(1)) if match else -1
        clock = CLOCKS.index(entry['clock']) if entry['clock'] in CLOCKS else -1
        lines.append(f'{number} {clock} {index["scan_in"]} {index["scan_out"]} {length} {parity}')
        if result['errors']:
            structure.append(f'chain {number} fail ' + '; '.join(result['errors']))
        else:
            between = f'{result["inverters"]} inverters' if result['inverters'] else 'no inverter'
            structure.append(f'chain {number} ok traced from {entry["scan_in"]} to {entry["scan_out"]}, '
                             f'{between} between flops')

    # every scan flop belongs to a chain, and every scan port to a listed chain
    scan_flops = {name for name, (master, _) in netlist.instances.items()
                  if cells[master]['kind'] == 'flop' and tracer.polarity.get(master) is not None}
    unchained = sorted(scan_flops - chained)
    listed_outputs = {entry['scan_out'] for entry in chains.values()}
    unlisted = [bit for bit in netlist.port_bits('output') if bit.startswith('scan_out[') and bit not in listed_outputs]
    if unchained:
        structure.append(f'design fail {len(unchained)} scan flops are in no traced chain, '
                         f'first {plain(unchained[0])}')
    elif unlisted:
        structure.append(f'design fail ports {" ".join(unlisted)} are in no listed chain')
    else:
        structure.append(f'design ok {len(scan_flops)} scan flops, each in one chain')

    with open(arguments.expectations, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    with open(arguments.structure, 'w') as handle:
        handle.write('\n'.join(structure) + '\n')
    return 0


def command_verdict(arguments):
    chains = read_chain_list(arguments.chains)
    structure = {}
    design = None
    with open(arguments.structure) as handle:
        for line in handle:
            match = re.match(r'(?:chain (\d+)|design) (ok|fail) (.*)', line)
            if not match:
                raise ValueError(f'{arguments.structure}: cannot read "{line.strip()}"')
            if match.group(1) is None:
                design = (match.group(2), match.group(3))
            else:
                structure[int(match.group(1))] = (match.group(2), match.group(3))
    simulation = {}
    finished = False
    if os.path.exists(arguments.simulation):
        with open(arguments.simulation) as handle:
            for line in handle:
                match = re.match(r'chain (\d+) (ok|fail) (.*)', line)
                if match:
                    simulation[int(match.group(1))] = (match.group(2), match.group(3).strip())
                elif line.startswith('shift finished'):
                    finished = True

    failed = 0
    for number in sorted(chains):
        entry = chains[number]
        reasons = []
        details = []
        for status, text in (structure.get(number, ('fail', 'not traced')),
                             simulation.get(number, ('fail', 'no simulation result'))):
            (details if status == 'ok' else reasons).append(text)
        if not finished:
            reasons.append('the simulation did not finish')
        failed += bool(reasons)
        print(f'{"FAIL" if reasons else "PASS"} chain {number:2d} {entry["clock"]:10s} {len(entry["flops"]):4d} flops: '
              + '; '.join(reasons or details))
    design_ok = design is not None and design[0] == 'ok'
    print(f'{"PASS" if design_ok else "FAIL"} design: {design[1] if design else "no structure report"}')
    passed = len(chains) - failed
    print(f'scan_shift: {passed} of {len(chains)} chains pass' + ('' if design_ok else ', design check fails'))
    return 0 if passed == len(chains) and design_ok and chains else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    trace = commands.add_parser('trace')
    trace.add_argument('--netlist', required=True)
    trace.add_argument('--cells', required=True)
    trace.add_argument('--chains', required=True)
    trace.add_argument('--expectations', required=True)
    trace.add_argument('--structure', required=True)
    verdict = commands.add_parser('verdict')
    verdict.add_argument('--chains', required=True)
    verdict.add_argument('--structure', required=True)
    verdict.add_argument('--simulation', required=True)
    arguments = parser.parse_args()
    try:
        return command_trace(arguments) if arguments.command == 'trace' else command_verdict(arguments)
    except (OSError, ValueError) as error:
        print(f'scan_chains: {error}', file=sys.stderr)
        return 1


if __name__ == '__main__':
    sys.exit(main())
