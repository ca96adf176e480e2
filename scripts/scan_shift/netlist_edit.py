import re


class NetlistEdit:
    """Text edits on a flat OpenROAD netlist, for planting faults into a copy."""

    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.wires = []
        self.cells = []
        self.count = 0

    def statement(self, instance):
        match = re.search(rf'^\s*[A-Za-z_]\w*\s+{re.escape(instance)}\s*\(', self.text, re.M)
        if not match:
            raise ValueError(f'instance {instance} not found')
        return match.start(), self.text.index(';', match.start()) + 1

    def reconnect(self, instance, pin, net):
        start, end = self.statement(instance)
        body = self.text[start:end]
        changed, found = re.subn(rf'\.{pin}\([^)]*\)', f'.{pin}({net})', body)
        if found != 1:
            raise ValueError(f'pin {pin} of {instance} not found')
        self.text = self.text[:start] + changed + self.text[end:]

    def new_net(self, label):
        self.count += 1
        name = f'fault_{label}_{self.count}'
        self.wires.append(name)
        return name

    def add_cell(self, master, label, pins):
        self.count += 1
        connections = ', '.join(f'.{pin}({net})' for pin, net in pins.items())
        self.cells.append(f' {master} fault_{label}_{self.count} ({connections});')

    def rename_port(self, port, name):
        header_end = self.text.index(';')
        header = re.sub(rf'(?<=[\s(,]){re.escape(port)}(?=[\s,)])', name, self.text[:header_end], count=1)
        body = self.text[header_end:]
        body = re.sub(rf'(input|output)(\s+(?:\[\d+:\d+\]\s+)?){re.escape(port)};', rf'\1\2{name};', body, count=1)
        self.text = header + body

    def save(self, path):
        first_cell = re.search(r'\n\s*(?!wire\b|input\b|output\b|inout\b|module\b)[A-Za-z_]\w*\s+\S+\s*\(', self.text)
        position = first_cell.start() if first_cell else self.text.rindex('endmodule')
        declarations = ''.join(f'\n wire {name};' for name in self.wires)
        text = self.text[:position] + declarations + self.text[position:]
        end = text.rindex('endmodule')
        text = text[:end] + '\n'.join(self.cells) + '\n' + text[end:]
        with open(path, 'w') as handle:
            handle.write(text)


def master_of_kind(netlist, cells, kind, function=None):
    """A cell master that the netlist already uses, so that it has a model."""
    for master in sorted({master for master, _ in netlist.instances.values()}):
        cell = cells[master]
        if cell['kind'] == kind and (function is None or function in cell.get('functions', {}).values()):
            return master
    raise ValueError(f'the netlist has no {function or kind} cell to plant a fault with')
