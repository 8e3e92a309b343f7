import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
CONSTANT = re.compile(r"(\d+)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}
        self.loads = {}
        self.drivers = {}
        self.outputs = {}
        self.by_name = {}

    def bits(self, name):
        """bit names of a declared signal, most significant first"""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]

    def port_bits(self, direction=None):
        bits = []
        for name in self.port_order:
            if direction is None or self.directions[name] == direction:
                bits.extend(self.bits(name))
        return bits

    def net(self, bit):
        while bit in self.aliases:
            bit = self.aliases[bit]
        return bit


def base_name(token):
    return token[1:] if token.startswith('\\') else token


def constant_bits(token):
    match = CONSTANT.fullmatch(token)
    width = int(match.group(1))
    radix = {'b': 2, 'o': 8, 'd': 10, 'h': 16}[match.group(2).lower()]
    digits = match.group(3).replace('_', '')
    if re.search(r'[xXzZ?]', digits):
        return ["1'bx"] * width
    value = int(digits, radix)
    return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, text, source):
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        text = re.sub(r'//[^\n]*', ' ', text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            context = ' '.join(self.tokens[max(0, self.position - 8):self.position + 4])
            raise NetlistError(f'{self.source}: expected {expected or "more text"}, found {token} near: {context}')
        self.position += 1
        return token

    def modules(self):
        modules = {}
        while self.peek() is not None:
            if self.peek() == '`':
                while self.peek() not in (None, 'module'):
                    self.take()
                continue
            module = self.module()
            if module.name in modules:
                raise NetlistError(f'{self.source}: module {module.name} is defined twice')
            modules[module.name] = module
        return modules

    def module(self):
        self.take('module')
        module = Module(base_name(self.take()))
        if self.peek() == '(':
            self.take('(')
            while self.peek() != ')':
                token = self.take()
                if token != ',':
                    module.port_order.append(base_name(token))
            self.take(')')
        self.take(';')
        while self.peek() != 'endmodule':
            keyword = self.peek()
            if keyword in ('input', 'output', 'inout', 'wire'):
                self.declaration(module)
            elif keyword == 'assign':
                self.assignment(module)
            else:
                self.instance(module)
        self.take('endmodule')
        for name in module.port_order:
            if name not in module.directions:
                raise NetlistError(f'{self.source}: port {name} of {module.name} has no direction')
        return module

    def declaration(self, module):
        keyword = self.take()
        span = None
        if self.peek() == '[':
            self.take('[')
            msb = int(self.take())
            self.take(':')
            lsb = int(self.take())
            self.take(']')
            span = (msb, lsb)
        while True:
            name = base_name(self.take())
            if span is not None:
                module.ranges[name] = span
            if keyword != 'wire':
                module.directions[name] = keyword
            if self.take() == ';':
                return

    def expression(self, module):
        """bit names of an expression, most significant first"""
        token = self.peek()
        if token == '{':
            self.take('{')
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == '}':
                    return bits
        if token == ')':
            return []
        token = self.take()
        if CONSTANT.fullmatch(token):
            return constant_bits(token)
        name = base_name(token)
        if self.peek() == '[':
            self.take('[')
            high = int(self.take())
            low = high
            if self.peek() == ':':
                self.take(':')
                low = int(self.take())
            self.take(']')
            step = -1 if high >= low else 1
            return [f'{name}[{index}]' for index in range(high, low + step, step)]
        return module.bits(name)

    def assignment(self, module):
        self.take('assign')
        left = self.expression(module)
        self.take('=')
        right = self.expression(module)
        self.take(';')
        if len(left) != len(right):
            raise NetlistError(f'{self.source}: assignment of {len(right)} bits to {len(left)}')
        for target, source in zip(left, right):
            module.aliases[target] = source

    def instance(self, module):
        kind = base_name(self.take())
        if self.peek() == '#':
            raise NetlistError(f'{self.source}: parameters on instance of {kind} are not read')
        instance = Instance(kind, base_name(self.take()))
        self.take('(')
        while self.peek() != ')':
            self.take('.')
            pin = base_name(self.take())
            self.take('(')
            instance.pins[pin] = self.expression(module)
            self.take(')')
            if self.peek() == ',':
                self.take(',')
        self.take(')')
        self.take(';')
        module.instances.append(instance)


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            found = Parser(handle.read(), path).modules()
        for name, module in found.items():
            if name in modules:
                raise NetlistError(f'module {name} is defined in more than one netlist')
            modules[name] = module
    return modules


class Design:
    """a hierarchy of netlist modules over leaf cells; pin_directions(kind) gives {pin bit: direction}
    of a leaf cell"""

    def __init__(self, modules, top, pin_directions):
        if top not in modules:
            raise NetlistError(f'no module {top} in the netlist')
        self.modules = modules
        self.top = top
        self.pin_directions = pin_directions
        for module in modules.values():
            self.connect(module)

    def instance_pins(self, instance):
        """{pin bit: direction} of an instance, for a netlist module or a leaf cell"""
        if instance.kind in self.modules:
            child = self.modules[instance.kind]
            return {bit: child.directions[name] for name in child.port_order for bit in child.bits(name)}
        return self.pin_directions(instance.kind)

    def pin_bits(self, instance):
        """[(pin bit, net bit)] of an instance"""
        if instance.kind in self.modules:
            child = self.modules[instance.kind]
            pairs = []
            for pin, nets in instance.pins.items():
                if not nets:
                    continue
                bits = child.bits(pin)
                if len(bits) != len(nets):
                    raise NetlistError(f'{instance.name}: {len(nets)} bits on pin {pin} of {len(bits)}')
                pairs.extend(zip(bits, nets))
            return pairs
        directions = self.pin_directions(instance.kind)
        pairs = []
        for pin, nets in instance.pins.items():
            if not nets:
                continue
            if len(nets) == 1 and pin in directions:
                pairs.append((pin, nets[0]))
            else:
                bits = [bit for bit in directions if bit.startswith(pin + '[')]
                bits.sort(key=lambda bit: -int(bit[len(pin) + 1:-1]))
                if len(bits) != len(nets):
                    raise NetlistError(f'{instance.name}: {len(nets)} bits on pin {pin} of {instance.kind}')
                pairs.extend(zip(bits, nets))
        return pairs

    def connect(self, module):
        module.by_name = {instance.name: instance for instance in module.instances}
        for instance in module.instances:
            directions = self.instance_pins(instance)
            for pin, bit in self.pin_bits(instance):
                if pin not in directions:
                    raise NetlistError(f'{module.name}: {instance.kind} has no pin {pin} ({instance.name})')
                net = module.net(bit)
                if directions[pin] == 'input':
                    module.loads.setdefault(net, []).append((instance, pin))
                else:
                    module.drivers.setdefault(net, []).append((instance, pin))
        for bit in module.port_bits('input'):
            module.drivers.setdefault(module.net(bit), []).append((None, bit))
        for bit in module.port_bits('output'):
            module.outputs.setdefault(module.net(bit), []).append(bit)

    def module_at(self, path):
        module = self.modules[self.top]
        for name in path:
            module = self.modules[module.by_name[name].kind]
        return module

    def parent_net(self, path, port_bit):
        """the net in the parent that a port bit of the module at path is connected to"""
        parent = self.module_at(path[:-1])
        instance = parent.by_name[path[-1]]
        for pin, bit in self.pin_bits(instance):
            if pin == port_bit:
                return parent.net(bit)
        return None

    def leaf_instances(self, path=()):
        module = self.module_at(path)
        for instance in module.instances:
            if instance.kind in self.modules:
                yield from self.leaf_instances(path + (instance.name,))
            else:
                yield path, instance


def full_name(path, name):
    return '/'.join(path + (name,))
