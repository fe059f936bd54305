# Structural Verilog reader and scan chain tracer

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},;.=:#])
""", re.X | re.S)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []

    def bits(self, name):
        """Bit names of a port or wire, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


def tokens(text, path):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: can't read '{text[position:position + 24]}'")
        position = match.end()
        if match.lastgroup != "space":
            yield match.lastgroup, match.group(match.lastgroup)
    yield "end", ""


class Reader:
    def __init__(self, text, path):
        self.stream = tokens(text, path)
        self.path = path
        self.kind, self.value = next(self.stream)

    def advance(self):
        value = self.value
        self.kind, self.value = next(self.stream)
        return value

    def expect(self, value):
        if self.value != value:
            raise NetlistError(f"{self.path}: expected '{value}', found '{self.value}'")
        return self.advance()

    def identifier(self):
        if self.kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}: expected a name, found '{self.value}'")
        return self.advance()

    def number(self):
        if self.kind != "number":
            raise NetlistError(f"{self.path}: expected a number, found '{self.value}'")
        return int(self.advance())

    def modules(self):
        found = {}
        while self.kind != "end":
            if self.value != "module":
                raise NetlistError(f"{self.path}: expected 'module', found '{self.value}'")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.expect("module")
        module = Module(self.identifier())
        if self.value == "(":
            self.advance()
            while self.value != ")":
                module.ports.append(self.identifier())
                if self.value == ",":
                    self.advance()
            self.advance()
        self.expect(";")

        while self.value != "endmodule":
            if self.kind == "end":
                raise NetlistError(f"{self.path}: module {module.name} has no endmodule")
            keyword = self.value
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif keyword == "assign":
                self.advance()
                left = self.expression(module)
                self.expect("=")
                right = self.expression(module)
                self.expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                module.aliases.extend(zip(left, right))
            else:
                self.instance(module)
        self.advance()
        return module

    def declaration(self, module):
        keyword = self.advance()
        bounds = None
        if self.value == "[":
            self.advance()
            high = self.number()
            self.expect(":")
            low = self.number()
            self.expect("]")
            bounds = (high, low)
        while True:
            name = self.identifier()
            if bounds:
                module.ranges[name] = bounds
            if keyword != "wire":
                module.directions[name] = keyword
            if self.value != ",":
                break
            self.advance()
        self.expect(";")

    def expression(self, module):
        """Return a list of net bit names, most significant first."""
        if self.value == "{":
            self.advance()
            bits = []
            while self.value != "}":
                bits.extend(self.expression(module))
                if self.value == ",":
                    self.advance()
            self.advance()
            return bits
        if self.kind == "constant":
            text = self.advance()
            constant = re.fullmatch(r"(\d+)'[sS]?[bB]([01xXzZ_]+)", text)
            if not constant:
                raise NetlistError(f"{self.path}: constant {text} is not a sized binary constant")
            width = int(constant.group(1))
            digits = constant.group(2).replace("_", "").lower().zfill(width)[-width:]
            return [f"1'b{digit}" for digit in digits]
        name = self.identifier()
        if self.value == "[":
            self.advance()
            index = self.number()
            if self.value == ":":
                raise NetlistError(f"{self.path}: part select of {name} is not supported")
            self.expect("]")
            return [f"{name}[{index}]"]
        return module.bits(name)

    def instance(self, module):
        master = self.identifier()
        if self.value == "#":
            raise NetlistError(f"{self.path}: parameters on an instance of {master}")
        instance = Instance(self.identifier(), master)
        self.expect("(")
        while self.value != ")":
            self.expect(".")
            pin = self.identifier()
            self.expect("(")
            nets = [] if self.value == ")" else self.expression(module)
            self.expect(")")
            instance.pins[pin] = nets
            if self.value == ",":
                self.advance()
        self.advance()
        self.expect(";")
        if instance.name in module.instances:
            raise NetlistError(f"{self.path}: instance {instance.name} appears twice")
        module.instances[instance.name] = instance


def read(path):
    with open(path) as handle:
        text = handle.read()
    return Reader(text, path).modules()


class Connectivity:
    """Nets of one module after its assigns, with the pins on each."""

    def __init__(self, module, port_widths):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.pins = {}
        self.nets = {}
        for instance in module.instances.values():
            for pin, nets in instance.pins.items():
                names = self.pin_bits(instance.master, pin, len(nets), port_widths)
                for bit, net in zip(names, nets):
                    root = self.find(net)
                    self.pins[(instance.name, bit)] = root
                    self.nets.setdefault(root, []).append((instance.name, bit))
        self.ports = {}
        for port in module.ports:
            for bit in module.bits(port):
                self.ports.setdefault(self.find(bit), []).append((bit, module.directions.get(port)))

    @staticmethod
    def pin_bits(master, pin, count, port_widths):
        if count == 1 and (master, pin) not in port_widths:
            return [pin]
        high, low = port_widths.get((master, pin), (count - 1, 0))
        if abs(high - low) + 1 != count:
            raise NetlistError(f"{master} pin {pin} takes {abs(high - low) + 1} bits, given {count}")
        step = -1 if high >= low else 1
        return [f"{pin}[{index}]" for index in range(high, low + step, step)]

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Keep a constant as the root so that a tied net stays recognisable
        if second.startswith("1'b"):
            first, second = second, first
        self.parent[second] = first


class Link:
    """One step of a chain, with the inversion and the cells from the previous step to its output."""

    def __init__(self, kind, name, length, inverting, buffers, inverters):
        self.kind = kind
        self.name = name
        self.length = length
        self.inverting = inverting
        self.buffers = buffers
        self.inverters = inverters


class Chain:
    def __init__(self, index, scan_in, scan_out):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.links = []
        self.error = None
        self.problems = []

    @property
    def length(self):
        return sum(link.length for link in self.links)

    @property
    def inverting(self):
        return sum(link.inverting for link in self.links) % 2 == 1

    @property
    def buffers(self):
        return sum(link.buffers for link in self.links)

    @property
    def inverters(self):
        return sum(link.inverters for link in self.links)


class Tracer:
    """Follow scan_in[i] through buffers, inverters, scan flip-flops and blocks to scan_out."""

    def __init__(self, module, connectivity, scan_cells, buffer_cells, gate_cells, blocks):
        self.module = module
        self.connectivity = connectivity
        self.scan_cells = scan_cells
        self.buffer_cells = buffer_cells
        self.gate_cells = gate_cells
        self.blocks = blocks
        self.sources = {}

    def endpoints(self, net):
        """Scan elements reached from a net through buffers and inverters."""
        found = []
        pending = [(net, False, 0, 0)]
        seen = set()
        while pending:
            net, inverted, buffers, inverters = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit, direction in self.connectivity.ports.get(net, []):
                if direction == "output" and bit.startswith("scan_out["):
                    found.append(("port", bit, None, inverted, buffers, inverters))
            for name, pin in self.connectivity.nets.get(net, []):
                master = self.module.instances[name].master
                if master in self.scan_cells and pin == self.scan_cells[master][0]:
                    found.append(("flop", name, pin, inverted, buffers, inverters))
                elif master in self.buffer_cells and pin == self.buffer_cells[master][0]:
                    output, inverting = self.buffer_cells[master][1:]
                    after = self.connectivity.pins.get((name, output))
                    if after is not None:
                        pending.append((after, inverted ^ inverting, buffers + (not inverting),
                                        inverters + inverting))
                elif master in self.blocks and pin in self.blocks[master]:
                    found.append(("block", name, pin, inverted, buffers, inverters))
        return found

    def trace(self, index, scan_in, scan_out):
        chain = Chain(index, scan_in, scan_out)
        net = self.connectivity.find(scan_in)
        visited = set()
        while True:
            found = self.endpoints(net)
            where = chain.links[-1].name if chain.links else scan_in
            if not found:
                chain.error = f"breaks after {where} (stage {chain.length}): nothing scan-like on its output"
                return chain
            if len(found) > 1:
                names = ", ".join(sorted(entry[1] for entry in found)[:4])
                chain.error = f"branches after {where} (stage {chain.length}) to {names}"
                return chain
            kind, name, pin, inverted, buffers, inverters = found[0]

            if kind == "port":
                if name != scan_out:
                    chain.error = f"ends at {name}, not {scan_out}"
                    return chain
                chain.links.append(Link("port", name, 0, inverted, buffers, inverters))
                return chain

            key = name if kind == "flop" else (name, pin)
            if key in visited:
                chain.error = f"loops back to {name} after stage {chain.length}"
                return chain
            visited.add(key)
            master = self.module.instances[name].master
            if kind == "flop":
                output, inverting = self.scan_cells[master][1:]
                chain.links.append(Link("flop", name, 1, inverted ^ inverting, buffers, inverters))
            else:
                output, length, inverting, inside_buffers, inside_inverters = self.blocks[master][pin]
                if length is None:
                    chain.error = f"runs into {name}, whose chain from {pin} is broken"
                    return chain
                chain.links.append(Link("block", f"{name}/{pin}", length, inverted ^ inverting,
                                        buffers + inside_buffers, inverters + inside_inverters))
            net = self.connectivity.pins.get((name, output))
            if net is None or net.startswith("1'b"):
                chain.error = f"{name} has no net on {output}"
                return chain

    def clock_source(self, name, pin):
        """Input port behind a clock pin, through buffers, inverters and clock gates."""
        net = self.connectivity.pins.get((name, pin))
        path = []
        while net is not None and net not in self.sources:
            path.append(net)
            source = None
            for bit, direction in self.connectivity.ports.get(net, []):
                if direction == "input":
                    source = bit
            if source:
                self.sources[net] = source
                break
            net = self.upstream(net)
            if net in path:
                net = None
        source = self.sources.get(net) if net is not None else None
        for visited in path:
            self.sources[visited] = source
        return source

    def upstream(self, net):
        for name, pin in self.connectivity.nets.get(net, []):
            master = self.module.instances[name].master
            if master in self.buffer_cells and pin == self.buffer_cells[master][1]:
                return self.connectivity.pins.get((name, self.buffer_cells[master][0]))
            if master in self.gate_cells and pin == self.gate_cells[master][1]:
                return self.connectivity.pins.get((name, self.gate_cells[master][0]))
        return None

    def scan_flops(self):
        return {name for name, instance in self.module.instances.items()
                if instance.master in self.scan_cells}
