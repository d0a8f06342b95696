import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
NOISE = re.compile(r'(\\\S+)|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)', re.S)
DECLARATIONS = {'input', 'output', 'inout', 'wire', 'tri', 'reg', 'supply0', 'supply1'}
BASES = {'b': 1, 'o': 3, 'h': 4}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []
        self.declared = set()

    def bits(self, name):
        if name not in self.ranges:
            return [(name, None)]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        text = NOISE.sub(lambda match: match.group(1) or ' ', text)
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f'expected {expected or "more text"}, found {token}')
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith('\\') else token

    def number(self):
        return int(self.take())

    def range(self):
        self.take('[')
        msb = self.number()
        self.take(':')
        lsb = self.number()
        self.take(']')
        return msb, lsb

    def constant(self, token):
        size, value = token.split("'")
        value = value.lstrip('sS')
        base, digits = value[0].lower(), value[1:].replace('_', '')
        if base == 'd':
            bits = bin(int(digits))[2:]
        else:
            width = BASES[base]
            bits = ''.join(digit * width if digit in 'xXzZ?' else format(int(digit, 16), f'0{width}b')
                           for digit in digits)
        size = int(size) if size else max(len(bits), 32)
        bits = bits.lower().replace('?', 'z')
        bits = (bits[0] if bits[0] in 'xz' else '0') * max(0, size - len(bits)) + bits
        return [('constant', bit) for bit in bits[-size:]]

    def expression(self, module):
        token = self.peek()
        if token == '{':
            self.take()
            if self.tokens[self.position].isdigit() and self.tokens[self.position + 1] == '{':
                count = self.number()
                inner = self.expression(module)
                self.take('}')
                return inner * count
            bits = self.expression(module)
            while self.peek() == ',':
                self.take()
                bits += self.expression(module)
            self.take('}')
            return bits
        if "'" in token:
            return self.constant(self.take())
        if token.isdigit():
            return self.constant("'d" + self.take())
        name = self.name()
        if self.peek() != '[':
            return module.bits(name)
        self.take('[')
        high = self.number()
        if self.peek() == ':':
            self.take()
            low = self.number()
            self.take(']')
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)]
        self.take(']')
        return [(name, high)]

    def declaration(self, module, keyword):
        while self.peek() in ('wire', 'reg', 'signed'):
            self.take()
        width = self.range() if self.peek() == '[' else None
        while True:
            name = self.name()
            module.declared.add(name)
            if width is not None:
                module.ranges[name] = width
            if keyword in ('input', 'output', 'inout'):
                module.directions[name] = keyword
                if name not in module.ports:
                    module.ports.append(name)
            if self.peek() == '=':
                self.take()
                module.assigns.append((module.bits(name), self.expression(module)))
            if self.take() == ';':
                return

    def instance(self, module, cell):
        if self.peek() == '#':
            self.take()
            depth = 0
            while True:
                token = self.take()
                depth += (token == '(') - (token == ')')
                if depth == 0:
                    break
        while True:
            name = self.name()
            self.take('(')
            pins = {}
            while self.peek() != ')':
                self.take('.')
                pin = self.name()
                self.take('(')
                pins[pin] = [] if self.peek() == ')' else self.expression(module)
                self.take(')')
                if self.peek() == ',':
                    self.take()
            self.take(')')
            module.instances.append((cell, name, pins))
            if self.take() == ';':
                return

    def modules(self):
        modules = {}
        while self.peek() is not None:
            self.take('module')
            module = Module(self.name())
            if module.name in modules:
                raise NetlistError(f'module {module.name} is defined twice')
            modules[module.name] = module
            if self.peek() == '(':
                self.take()
                while self.peek() != ')':
                    token = self.take()
                    if token in ('input', 'output', 'inout'):
                        self.position -= 1
                        while self.peek() not in (',', ')'):
                            self.take()
                    elif token != ',':
                        module.ports.append(token[1:] if token.startswith('\\') else token)
                self.take(')')
            self.take(';')
            while self.peek() != 'endmodule':
                keyword = self.take()
                if keyword in DECLARATIONS:
                    self.declaration(module, keyword)
                elif keyword == 'assign':
                    while True:
                        target = self.expression(module)
                        self.take('=')
                        module.assigns.append((target, self.expression(module)))
                        if self.take() == ';':
                            break
                else:
                    self.instance(module, keyword)
            self.take('endmodule')
        return modules


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as netlist:
            for name, module in Parser(netlist.read()).modules().items():
                if name in modules:
                    raise NetlistError(f'module {name} is defined in more than one netlist')
                modules[name] = module
    return modules


def evaluate(function, values):
    text = function.replace('!', ' not ').replace('*', ' and ').replace('+', ' or ')
    return bool(eval(text, {'__builtins__': {}}, dict(values)))


def cell_roles(cells):
    # pin directions of every cell, and how a shift passes buffers, inverters and scan flops
    roles = {}
    for name, cell in cells.items():
        pins = {pin: data.get('direction') for pin, data in cell['pins'].items()}
        outputs = [pin for pin, direction in pins.items() if direction == 'output']
        inputs = [pin for pin, direction in pins.items() if direction == 'input']
        role = {'directions': pins, 'kind': None}
        if cell['ff'] and {'SI', 'SE'} <= set(inputs) and len(outputs) == 1:
            state, complement = cell['ff']['state']

            def shifted(bit):
                values = {pin: False for pin in inputs}
                values.update(SE=True, SI=bool(bit))
                values[state] = evaluate(cell['ff']['next_state'], values)
                values[complement] = not values[state]
                return evaluate(cell['pins'][outputs[0]]['function'], values)

            if shifted(0) != shifted(1):
                role.update(kind='flop', input='SI', output=outputs[0], inverts=shifted(0))
        elif len(inputs) == 1 and len(outputs) == 1 and not cell['ff'] and not cell['latch']:
            function = cell['pins'][outputs[0]].get('function', '').replace('(', '').replace(')', '').strip()
            if function in (inputs[0], '!' + inputs[0]):
                role.update(kind='buffer', input=inputs[0], output=outputs[0], inverts=function.startswith('!'))
        roles[name] = role
    return roles


class Chains:
    def __init__(self, modules, roles, scan_in='scan_in', scan_out='scan_out'):
        self.modules = modules
        self.roles = roles
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.traced = {}
        self.drivers = {}

    def pin_bits(self, cell, pin, connected):
        if cell in self.modules:
            declared = self.modules[cell].bits(pin)
        else:
            declared = [(pin, index) for index in range(len(connected) - 1, -1, -1)] if len(connected) > 1 else [(pin, None)]
        if len(declared) != len(connected):
            raise NetlistError(f'{cell} pin {pin} has {len(declared)} bits, {len(connected)} connected')
        return zip(declared, connected)

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].directions.get(pin)
        if cell in self.roles:
            return self.roles[cell]['directions'].get(pin)
        raise NetlistError(f'cell {cell} has neither a model nor a Liberty view')

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}

        def drive(net, source):
            if net[0] == 'constant':
                return
            if net in drivers:
                raise NetlistError(f'{module.name}: net {format_net(net)} has two drivers')
            drivers[net] = source

        for port in module.ports:
            if module.directions.get(port) == 'input':
                for net in module.bits(port):
                    drive(net, ('input', net))
        for target, source in module.assigns:
            for net, bit in zip(target, source[-len(target):]):
                drive(net, ('assign', bit))
        for number, (cell, name, pins) in enumerate(module.instances):
            for pin, connected in pins.items():
                if self.direction(cell, pin) == 'output':
                    for pin_bit, net in self.pin_bits(cell, pin, connected):
                        drive(net, ('instance', number, pin_bit))
        self.drivers[module.name] = drivers
        return drivers

    def trace(self, module_name, chain):
        # walks back from scan_out[chain] to the scan_in bit it starts at
        key = (module_name, chain)
        if key in self.traced:
            return self.traced[key]
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        net = (self.scan_out, chain)
        flops = []
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise NetlistError(f'{module_name} chain {chain} loops at net {format_net(net)}')
            seen.add(net)
            source = drivers.get(net)
            if source is None:
                raise NetlistError(f'{module_name} chain {chain} is cut: net {format_net(net)} has no driver')
            if source[0] == 'input':
                if net[0] != self.scan_in:
                    raise NetlistError(f'{module_name} chain {chain} starts at input {format_net(net)}')
                break
            if source[0] == 'assign':
                if source[1][0] == 'constant':
                    raise NetlistError(f'{module_name} chain {chain} is cut: {format_net(net)} is tied to {source[1][1]}')
                net = source[1]
                continue
            cell, name, pins = module.instances[source[1]]
            pin, index = source[2]
            if cell in self.modules:
                if pin != self.scan_out:
                    raise NetlistError(f'{module_name} chain {chain} enters {name} at {pin}')
                start, inner, inner_inversions = self.trace(cell, index)
                flops = [f'{name}/{flop}' for flop in inner] + flops
                inversions += inner_inversions
                connected = dict(self.pin_bits(cell, self.scan_in, pins.get(self.scan_in, [])))
                net = connected[(self.scan_in, start)]
                continue
            role = self.roles.get(cell, {})
            if role.get('kind') is None or pin != role['output']:
                raise NetlistError(f'{module_name} chain {chain} passes through {cell} {name} pin {pin}')
            if role['kind'] == 'flop':
                flops.insert(0, name)
            inversions += role['inverts']
            connected = pins.get(role['input'], [])
            if len(connected) != 1:
                raise NetlistError(f'{module_name} chain {chain} is cut at {name} pin {role["input"]}')
            net = connected[0]
            if net[0] == 'constant':
                raise NetlistError(f'{module_name} chain {chain} is cut: {name} pin {role["input"]} is tied to {net[1]}')
        self.traced[key] = (net[1], flops, inversions)
        return self.traced[key]

    def unchained_flops(self, module_name, chains):
        # scan flops on no chain or on more than one, partitions included
        module = self.modules[module_name]
        on_chains = {}
        for chain in chains:
            for flop in self.trace(module_name, chain)[1]:
                on_chains[flop] = on_chains.get(flop, 0) + 1
        problems = []
        for cell, name, pins in module.instances:
            if self.roles.get(cell, {}).get('kind') == 'flop' and on_chains.get(name, 0) != 1:
                problems.append((name, on_chains.get(name, 0)))
        for cell, name, pins in module.instances:
            if cell in self.modules and self.scan_out in self.modules[cell].directions:
                inner = [index for _, index in self.modules[cell].bits(self.scan_out)]
                problems += [(f'{name}/{flop}', count) for flop, count in self.unchained_flops(cell, inner)]
        return problems


def format_net(net):
    return net[0] if net[1] is None else f'{net[0]}[{net[1]}]'
