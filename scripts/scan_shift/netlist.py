import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


class Netlist:
    """Flat structural Verilog as written by OpenROAD: one module, cells connected by name."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r'//[^\n]*|/\*.*?\*/', ' ', text, flags=re.S)
        self.items = TOKEN.findall(text)
        self.position = 0
        self.name = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        self.parse()

    def take(self, expected=None):
        item = self.items[self.position]
        self.position += 1
        if expected is not None and item != expected:
            raise ValueError(f'netlist: expected {expected!r}, found {item!r} at token {self.position}')
        return item

    def peek(self):
        return self.items[self.position]

    def net(self):
        """One net reference: name, name[bit], escaped name or constant; a list for {..}."""
        item = simple(self.take())
        if item == '{':
            nets = []
            while True:
                nets.extend(self.net())
                if self.take() == '}':
                    return nets
        if re.match(r"\d+'", item):
            return [item]
        if self.peek() == '[':
            self.take()
            bit = self.take()
            if self.peek() == ':':
                raise ValueError(f'netlist: part select of {item} is not supported')
            self.take(']')
            return [f'{item}[{bit}]']
        if item in self.widths and self.widths[item]:
            high, low = self.widths[item]
            step = -1 if high >= low else 1
            return [f'{item}[{bit}]' for bit in range(high, low + step, step)]
        return [item]

    def parse(self):
        while self.peek() != 'module':
            self.take()
        self.take('module')
        self.name = self.take()
        while self.take() != ';':
            pass
        while True:
            item = self.take()
            if item == 'endmodule':
                return
            if item in ('input', 'output', 'inout', 'wire'):
                width = None
                if self.peek() == '[':
                    self.take()
                    high = int(self.take())
                    self.take(':')
                    low = int(self.take())
                    self.take(']')
                    width = (high, low)
                while True:
                    name = self.take()
                    self.widths[name] = width
                    if item != 'wire':
                        self.ports[name] = item
                    if self.take() == ';':
                        break
            elif item == 'assign':
                left = self.net()
                self.take('=')
                right = self.net()
                self.take(';')
                self.assigns.append((left, right))
            else:
                master = item
                name = simple(self.take())
                self.take('(')
                pins = {}
                while self.peek() != ')':
                    self.take('.')
                    pin = self.take()
                    self.take('(')
                    pins[pin] = self.net() if self.peek() != ')' else []
                    self.take(')')
                    if self.peek() == ',':
                        self.take()
                self.take(')')
                self.take(';')
                self.instances[name] = (master, pins)

    def port_bits(self, direction):
        bits = []
        for name, kind in self.ports.items():
            if kind != direction:
                continue
            if self.widths[name]:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                bits += [f'{name}[{bit}]' for bit in range(high, low + step, step)]
            else:
                bits.append(name)
        return bits


def simple(name):
    """An escaped identifier that is also a simple one names the same object."""
    if name.startswith('\\') and re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name[1:]):
        return name[1:]
    return name


def plain(name):
    """Instance name as the chain list spells it."""
    return name[1:] if name.startswith('\\') else name
