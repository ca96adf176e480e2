#!/usr/bin/env python3
import argparse
import json
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, plain  # noqa: E402
from netlist_edit import NetlistEdit, master_of_kind  # noqa: E402
from scan_chains import Tracer, read_chain_list  # noqa: E402


def escaped(netlist, name):
    return name if name in netlist.instances else '\\' + name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--cells', required=True)
    parser.add_argument('--chains', required=True)
    parser.add_argument('--out-netlist', required=True)
    parser.add_argument('--out-chains', required=True)
    parser.add_argument('--out-expected', required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    with open(arguments.cells) as handle:
        cells = json.load(handle)
    chains = read_chain_list(arguments.chains)
    tracer = Tracer(netlist, cells)
    edit = NetlistEdit(arguments.netlist)
    inverter = master_of_kind(netlist, cells, 'inverter')
    tie_low = master_of_kind(netlist, cells, 'combinational', '0')
    link_chains = sorted(number for number, entry in chains.items() if entry['clock'] == 'clk_link')
    if len(link_chains) < 9:
        raise ValueError('fewer than nine link chains to plant faults in')
    broken, inverted, shorted, enable, gated, short_list, wrong_clock, cancelled = link_chains[1:9]
    expected = []

    def flop(chain, fraction):
        members = chains[chain]['flops']
        position = int(len(members) * fraction)
        return position, escaped(netlist, members[position])

    def pin_net(instance, pin):
        return netlist.instances[instance][1][pin][0]

    # chain broken: a scan input tied low
    position, name = flop(broken, 0.15)
    net = edit.new_net('tie')
    edit.add_cell(tie_low, 'tie', {'L': net})
    edit.reconnect(name, 'SI', net)
    expected.append(f'{broken} broken [0-9]+ flops before')

    # an inverter between two flops that the chain list does not account for
    position, name = flop(inverted, 0.3)
    net = edit.new_net('inverted')
    edit.add_cell(inverter, 'inverter', {'A': pin_net(name, 'SI'), 'Y': net})
    edit.reconnect(name, 'SI', net)
    expected.append(f'{inverted} inverted against the expectation')

    # two inverters that cancel at the output but invert the flops between them
    for fraction in (0.2, 0.7):
        position, name = flop(cancelled, fraction)
        net = edit.new_net('inverted')
        edit.add_cell(inverter, 'inverter', {'A': pin_net(name, 'SI'), 'Y': net})
        edit.reconnect(name, 'SI', net)
    expected.append(f'{cancelled} 2 odd runs of inverters')

    # a flop's output short-circuited: the next flop takes its scan input
    position, name = flop(shorted, 0.45)
    _, following = flop(shorted, 0.45 + 1.0 / len(chains[shorted]['flops']))
    edit.reconnect(following, 'SI', pin_net(name, 'SI'))
    expected.append(f'{shorted} behaves as {len(chains[shorted]["flops"]) - 1} flops')

    # one flop's scan enable tied low
    position, name = flop(enable, 0.6)
    net = edit.new_net('enable')
    edit.add_cell(tie_low, 'enable', {'L': net})
    edit.reconnect(name, 'SE', net)
    expected.append(f'{enable} has its scan enable from')

    # The test enable of a clock gate tied low, which the trace does not see. The gate is the
    # smallest one whose flops all sit in the chosen chain and the chains without faults.
    spare = set(chains) - {broken, inverted, shorted, enable, short_list, wrong_clock, cancelled}
    chain_of = {escaped(netlist, member): number for number, entry in chains.items() for member in entry['flops']}
    gates = {}
    for instance, number in chain_of.items():
        if instance not in netlist.instances:
            continue
        master, pins = netlist.instances[instance]
        driver = tracer.drivers.get(pins[cells[master]['clock']][0])
        while driver and driver[0] not in ('port', 'assign') and cells[netlist.instances[driver[0]][0]]['kind'] == 'buffer':
            source = netlist.instances[driver[0]][1]['A'][0]
            driver = tracer.drivers.get(source)
        if driver and driver[0] not in ('port', 'assign') and cells[netlist.instances[driver[0]][0]]['kind'] == 'clock_gate':
            gates.setdefault(driver[0], set()).add(number)
    candidates = sorted((len(numbers), gate) for gate, numbers in gates.items()
                        if gated in numbers and numbers <= spare | {gated})
    if not candidates:
        candidates = sorted((len(numbers), gate) for gate, numbers in gates.items() if numbers <= spare)
    if not candidates:
        raise ValueError('no clock gate clocks only chains without other faults')
    gate = candidates[0][1]
    gated = sorted(gates[gate])[0]
    net = edit.new_net('gate')
    edit.add_cell(tie_low, 'gate', {'L': net})
    edit.reconnect(gate, cells[netlist.instances[gate][0]]['test'], net)
    expected.append(f'{gated} (output unknown|stuck at|compared bits wrong|behaves as)')

    edit.save(arguments.out_netlist)

    # chain list: one flop left out, one chain on the wrong clock, one chain without ports
    with open(arguments.chains) as handle:
        lines = handle.read().splitlines()
    out = []
    dropped = chains[short_list]['flops'][len(chains[short_list]['flops']) // 2]
    for line in lines:
        fields = line.split()
        if line.startswith('#') or len(fields) != 6:
            out.append(line)
            continue
        number = int(fields[0])
        if number == short_list:
            if fields[5] == dropped:
                continue
            if int(fields[4]) > chains[short_list]['flops'].index(dropped):
                fields[4] = str(int(fields[4]) - 1)
        if number == wrong_clock:
            fields[1] = 'clk_fabric'
        out.append(' '.join(fields))
    missing = max(chains) + 1
    for position in range(8):
        out.append(f'{missing} clk_link scan_in[{missing}] scan_out[{missing}] {position} '
                   f'{chains[link_chains[0]]["flops"][position]}')
    expected.append(f'{short_list} the list has {len(chains[short_list]["flops"]) - 1}')
    expected.append(f'{wrong_clock} not clk_fabric')
    expected.append(f'{missing} scan_in\\[{missing}\\] is not a port of the netlist')
    with open(arguments.out_chains, 'w') as handle:
        handle.write('\n'.join(out) + '\n')

    with open(arguments.out_expected, 'w') as handle:
        for line in expected:
            number, text = line.split(' ', 1)
            handle.write(f'^FAIL chain +{number} .*({text})\n')
    print(f'plant_faults: {len(expected)} faults, gate {plain(gate)} on chain {gated}')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f'plant_faults: {error}', file=sys.stderr)
        sys.exit(1)
