#!/usr/bin/env python3
import argparse
import json
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'scan_shift'))
from netlist import Netlist, plain  # noqa: E402
from netlist_edit import NetlistEdit, master_of_kind  # noqa: E402
from scan_chains import Tracer  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--cells', required=True)
    parser.add_argument('--hold', nargs='+', required=True)
    parser.add_argument('--missing', required=True)
    parser.add_argument('--out-hold', required=True)
    parser.add_argument('--out-missing', required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    with open(arguments.cells) as handle:
        cells = json.load(handle)
    tracer = Tracer(netlist, cells)
    inverter = master_of_kind(netlist, cells, 'inverter')

    # The register behind each named output loses its reset term: its data input becomes its
    # own output inverted once more, so it holds whatever it starts with.
    edit = NetlistEdit(arguments.netlist)
    for port in arguments.hold:
        name, pin, _, _ = tracer.back(port)
        if name == 'port' or cells[netlist.instances[name][0]]['kind'] != 'flop':
            raise ValueError(f'{port} is not driven by a register')
        master, pins = netlist.instances[name]
        net = edit.new_net('hold')
        edit.add_cell(inverter, 'hold', {'A': pins[pin][0], 'Y': net})
        edit.reconnect(name, 'D', net)
        print(f'plant_faults: {port} register {plain(name)} holds its value')
    edit.save(arguments.out_hold)

    if netlist.ports.get(arguments.missing) != 'output':
        raise ValueError(f'{arguments.missing} is not an output of the netlist')
    edit = NetlistEdit(arguments.netlist)
    edit.rename_port(arguments.missing, f'{arguments.missing}_absent')
    edit.save(arguments.out_missing)
    print(f'plant_faults: port {arguments.missing} renamed')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f'plant_faults: {error}', file=sys.stderr)
        sys.exit(1)
