import re

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif name is not None:
            yield ("id", name)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                 # (name, direction, msb, lsb)
        self.ranges = {}                # bus name -> (msb, lsb)
        self.instances = {}             # name -> (master, {pin bit: net})
        self.aliases = []               # (net, net) from assign statements

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Reader:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.stream[self.position] if self.position < len(self.stream) else (None, None)

    def take(self, value=None):
        token = self.peek()
        if token[0] is None:
            raise NetlistError("unexpected end of file")
        if value is not None and token[1] != value:
            raise NetlistError(f"expected '{value}', found '{token[1]}' at token {self.position}")
        self.position += 1
        return token

    def number(self):
        kind, value = self.take()
        if kind != "num":
            raise NetlistError(f"expected a number, found '{value}'")
        return int(value)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    # An expression is flattened to a list of net bits, most significant first.
    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            items = self.expression(module)
            while self.peek()[1] == ",":
                self.take()
                items += self.expression(module)
            self.take("}")
            return items
        if kind == "num":
            self.take()
            if "'" not in value:
                raise NetlistError(f"bare number {value} in a connection")
            width, literal = value.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[literal[0].lower()]
            number = int(literal[1:].replace("_", ""), base)
            return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))]
        name = self.take()[1]
        if self.peek()[1] == "[":
            self.take()
            high = self.number()
            if self.peek()[1] == ":":
                self.take()
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)


def read_modules(path):
    with open(path) as handle:
        reader = Reader(handle.read())
    modules = {}
    while reader.peek()[0] is not None:
        reader.take("module")
        module = Module(reader.take()[1])
        reader.take("(")
        while reader.take()[1] != ")":
            pass
        reader.take(";")
        while True:
            keyword = reader.take()[1]
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                bus = reader.range() if reader.peek()[1] == "[" else None
                names = [reader.take()[1]]
                while reader.peek()[1] == ",":
                    reader.take()
                    names.append(reader.take()[1])
                reader.take(";")
                for name in names:
                    if bus:
                        module.ranges[name] = bus
                    if keyword != "wire":
                        module.ports.append((name, keyword, *(bus or (None, None))))
            elif keyword == "assign":
                left = reader.expression(module)
                reader.take("=")
                right = reader.expression(module)
                reader.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of unequal widths")
                module.aliases += list(zip(left, right))
            else:
                name = reader.take()[1]
                if reader.peek()[1] == "#":
                    raise NetlistError(f"{module.name}: parameters on instance {name}")
                reader.take("(")
                pins = {}
                while reader.peek()[1] != ")":
                    reader.take(".")
                    pin = reader.take()[1]
                    reader.take("(")
                    nets = reader.expression(module) if reader.peek()[1] != ")" else []
                    reader.take(")")
                    pins[pin] = nets
                    if reader.peek()[1] == ",":
                        reader.take()
                reader.take(")")
                reader.take(";")
                module.instances[name] = (keyword, pins)
        modules[module.name] = module
    return modules


def read_directions(path):
    """Pin directions and widths of the modules in a model file, one declaration a line."""
    masters = {}
    pins = None
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0]
            opening = re.match(r"\s*module\s+(\w+)", line)
            if opening:
                pins = masters.setdefault(opening.group(1), {})
                continue
            declaration = re.match(r"\s*(input|output|inout)\b(.*)", line)
            if not declaration or pins is None:
                continue
            direction, rest = declaration.groups()
            width = 1
            bus = re.search(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", rest)
            if bus:
                width = abs(int(bus.group(1)) - int(bus.group(2))) + 1
                rest = rest[bus.end():]
            for name in re.split(r"[\s,;)]+", rest):
                if name and name not in ("wire", "logic", "reg"):
                    pins[name] = (direction, width)
    return masters


class Design:
    """One module of a netlist with the pin directions of every master it instantiates."""

    def __init__(self, module, masters):
        self.module = module
        self.masters = masters
        self.parent = {}
        for left, right in module.aliases:
            self.parent[self.find(left)] = self.find(right)
        self.drivers = {}
        self.pin_net = {}
        self.missing = set()
        for name, direction, msb, lsb in module.ports:
            if direction == "input":
                for bit in module.bits(name):
                    self.drivers[self.find(bit)] = ("port", bit)
        for instance, (master, pins) in module.instances.items():
            if master not in masters:
                self.missing.add(master)
                continue
            for pin, nets in pins.items():
                if pin not in masters[master]:
                    raise NetlistError(f"{module.name}: {instance} connects {pin}, which {master} does not have")
                direction, width = masters[master][pin]
                if len(nets) != width:
                    raise NetlistError(f"{module.name}: {instance}.{pin} has {len(nets)} bits for {width}")
                for index, net in enumerate(nets):
                    bit = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                    net = self.find(net)
                    self.pin_net[(instance, bit)] = net
                    if direction == "output":
                        if net in self.drivers:
                            raise NetlistError(f"{module.name}: net {net} has two drivers")
                        self.drivers[net] = ("pin", instance, bit)

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def master(self, instance):
        return self.module.instances[instance][0]

    def net(self, instance, pin):
        return self.pin_net.get((instance, pin))

    def describe(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            return f"net {net} has no driver"
        if driver[0] == "port":
            return f"net {net} comes from port {driver[1]}"
        return f"net {net} is driven by {self.master(driver[1])} {driver[1]}.{driver[2]}"

    def clock_source(self, instance, pin="CLK"):
        """The port that clocks a pin, through buffers, inverters and clock gates."""
        net = self.net(instance, pin)
        for _ in range(64):
            if net is None:
                return None, f"{instance}.{pin} is open"
            driver = self.drivers.get(net)
            if driver is None:
                return None, f"clock net {net} has no driver"
            if driver[0] == "port":
                return driver[1], None
            _, source, output = driver
            master = self.master(source)
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.net(source, "A")
            elif CLOCK_GATE.match(master) and output == "GCLK":
                net = self.net(source, "CLK")
            else:
                return None, f"clock of {instance} is driven by {master} {source}.{output}"
        return None, f"clock of {instance} passes more than 64 cells"


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inverted = 0
        self.clocks = set()
        self.flops = []                 # from scan_in to scan_out
        self.error = None

    def stop(self, message):
        if self.error is None:
            self.error = message


def trace(design, index, blocks=None, block_chain=None):
    """Chain `index` walked back from its scan output to its scan input.

    `blocks` maps a hardened block's master to its own traced chains, and `block_chain(instance, index)` names the
    chain of that block instance that this chain must pass through.
    """
    chain = Chain(index)
    net = design.find(f"scan_out[{index}]")
    seen = set()
    reversed_flops = []
    while True:
        if net in seen:
            chain.stop(f"loop at net {net}")
            break
        seen.add(net)
        driver = design.drivers.get(net)
        if driver is None:
            chain.stop(design.describe(net))
            break
        if driver[0] == "port":
            if driver[1] != f"scan_in[{index}]":
                chain.stop(f"starts at port {driver[1]}")
            break
        _, instance, pin = driver
        master = design.master(instance)
        if BUFFER.match(master) and pin == "Y":
            net = design.net(instance, "A")
        elif INVERTER.match(master) and pin == "Y":
            chain.inverted ^= 1
            net = design.net(instance, "A")
        elif SCAN_FLOP.match(master) and pin == "QN":
            chain.length += 1
            chain.inverted ^= 1
            reversed_flops.append(instance)
            clock, problem = design.clock_source(instance)
            if problem:
                chain.stop(problem)
                break
            chain.clocks.add(clock)
            net = design.net(instance, "SI")
        elif blocks and master in blocks and pin.startswith("scan_out["):
            inner = int(pin[len("scan_out["):-1])
            expected = block_chain(instance, index) if block_chain else None
            if expected != inner:
                chain.stop(f"passes {instance} chain {inner}, expected {expected}")
                break
            part = blocks[master][inner]
            if part.error:
                chain.stop(f"{instance} chain {inner}: {part.error}")
                break
            chain.length += part.length
            chain.inverted ^= part.inverted
            for port in part.clocks:
                clock, problem = design.clock_source(instance, port)
                if problem:
                    chain.stop(problem)
                chain.clocks.add(clock)
            if chain.error:
                break
            reversed_flops += [f"{instance}/{flop}" for flop in reversed(part.flops)]
            net = design.net(instance, f"scan_in[{inner}]")
        else:
            chain.stop(f"{chain.length} flops back from scan_out[{index}], {design.describe(net)}")
            break
        if net is None:
            chain.stop(f"{instance} has an open input on the chain")
            break
    chain.flops = list(reversed(reversed_flops))
    return chain
