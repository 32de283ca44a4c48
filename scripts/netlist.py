"""Reader for the flat gate-level Verilog that the layout stages write."""
import re
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|[{}(),.]")


def bare(name):
    """Net name without the escape and the blanks of a bus index."""
    return re.sub(r"\s+", "", name.lstrip("\\"))


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name: (direction, msb, lsb)
        self.order = []
        self.widths = {}         # declared buses
        self.instances = {}      # name: (master, {pin: [bit nets]})
        self.aliases = []

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction=None):
        return [bit for name in self.order
                if direction is None or self.ports[name][0] == direction
                for bit in self.bits(name)]


def expression(tokens, module):
    """Bits of a connection, most significant first."""
    bits = []
    for token in tokens:
        if token in "{},":
            continue
        if re.match(r"\d+'", token):
            base, digits = token.split("'")[1][0].lower(), token.split("'")[1][1:].replace("_", "")
            width = int(token.split("'")[0])
            value = format(int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base]), f"0{width}b")
            bits.extend(f"1'b{bit}" for bit in value[-width:])
        else:
            bits.extend(module.bits(bare(token)))
    return bits


def read(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.DOTALL)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.DOTALL):
        module = Module(match.group(1))
        module.order = [bare(p) for p in match.group(2).split(",") if p.strip()]
        for statement in re.split(r";", match.group(3)):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout", "wire"):
                bus = re.match(r"\w+\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", statement, re.DOTALL)
                names = bus.group(3) if bus else statement.split(None, 1)[1]
                for name in (bare(n) for n in names.split(",")):
                    if bus:
                        module.widths[name] = (int(bus.group(1)), int(bus.group(2)))
                    if head != "wire":
                        module.ports[name] = (head, *module.widths.get(name, (0, 0)))
            elif head == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                module.aliases.append((bare(left), bare(right)))
            else:
                instance = re.match(r"(\S+)\s+(\S+)\s*\((.*)\)$", statement, re.DOTALL)
                if not instance:
                    continue
                pins = {}
                for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", instance.group(3)):
                    pins[pin.group(1)] = expression(TOKEN.findall(pin.group(2)), module)
                module.instances[bare(instance.group(2))] = (instance.group(1), pins)
        modules[module.name] = module
    return modules


class Connectivity:
    """Loads and drivers of every net of one module, assigns merged."""

    def __init__(self, module):
        self.module = module
        self.root = {}
        for left, right in module.aliases:
            self.root[self.find(left)] = self.find(right)
        self.loads = defaultdict(list)
        self.pins = {}
        for name, (master, pins) in module.instances.items():
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    net = self.find(bit)
                    self.loads[net].append((name, pin_bit))
                    self.pins[(name, pin_bit)] = net
        self.port_of = defaultdict(list)
        for bit in module.port_bits():
            self.port_of[self.find(bit)].append(bit)

    def find(self, net):
        while net in self.root:
            net = self.root[net]
        return net
