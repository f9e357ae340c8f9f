# ==============================================================================
# scan_trace.py    Scan chains traced through a gate-level netlist
# ==============================================================================

import os
import re

SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")
LOCKUP = re.compile(r"sg13g2_dllrq_")
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_")
INVERTER = re.compile(r"sg13g2_inv_")
LANE_CELL = "roi_lane"
SEPARATOR = "/"
LANES = 4
LANE_CHAINS = 8
TOP_CHAINS = 4
ALL_CHAINS = LANES * LANE_CHAINS + TOP_CHAINS


class TraceError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise TraceError(f"missing file {path}")
    return path


# ------------------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []


def read_netlist(path):
    text = open(need_file(path)).read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
    modules = {}
    module = None
    statement = []
    for token in tokens:
        if token == "endmodule":
            module = None
            statement = []
        elif token == ";":
            if statement and statement[0] == "module":
                module = Module(statement[1])
                modules[module.name] = module
            elif statement and module is not None:
                read_statement(module, statement, path)
            statement = []
        else:
            statement.append(token)
    return modules


def bits_of(module, tokens, position):
    """One expression from tokens[position:], as a list of bit names, MSB first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = bits_of(module, tokens, position)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    constant = re.fullmatch(r"(\d+)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", token)
    if constant:
        width = int(constant.group(1))
        value = int(constant.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[constant.group(2).lower()])
        return [f"const{(value >> i) & 1}" for i in reversed(range(width))], position + 1
    if position + 1 < len(tokens) and tokens[position + 1] == "[":
        if tokens[position + 3] == ":":
            high, low = int(tokens[position + 2]), int(tokens[position + 4])
            step = -1 if high >= low else 1
            return [f"{token}[{i}]" for i in range(high, low + step, step)], position + 6
        return [f"{token}[{tokens[position + 2]}]"], position + 4
    if token in module.ranges:
        high, low = module.ranges[token]
        step = -1 if high >= low else 1
        return [f"{token}[{i}]" for i in range(high, low + step, step)], position + 1
    return [token], position + 1


def read_statement(module, statement, path):
    kind = statement[0]
    if kind in ("input", "output", "inout", "wire"):
        names = statement[1:]
        if names and names[0] == "[":
            high, low = int(names[1]), int(names[3])
            names = names[5:]
            for name in names:
                if name != ",":
                    module.ranges[name] = (high, low)
        if kind != "wire":
            for name in names:
                if name != ",":
                    module.directions[name] = kind
    elif kind == "assign":
        equal = statement.index("=")
        left, _ = bits_of(module, statement, 1)
        right, _ = bits_of(module, statement, equal + 1)
        module.assigns += list(zip(left, right))
    elif kind in ("supply0", "supply1", "tri"):
        return
    elif len(statement) > 3 and statement[2] == "(":
        pins = {}
        position = 3
        while position < len(statement) and statement[position] == ".":
            pin = statement[position + 1]
            if statement[position + 3] == ")":
                pins[pin] = []
                position += 4
            else:
                pins[pin], position = bits_of(module, statement, position + 3)
                position += 1
            if position < len(statement) and statement[position] == ",":
                position += 1
        module.instances.append((statement[0], statement[1], pins))
    else:
        raise TraceError(f"{path}: unread statement '{' '.join(statement[:8])}'")


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------
class Connectivity:
    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = {}
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    self.loads.setdefault(self.root(bit), []).append((cell, name, pin_bit))
        self.instances = {name: (cell, pins) for cell, name, pins in module.instances}

    def root(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.parent[first] = second

    def output_net(self, name, pin):
        bits = self.instances[name][1].get(pin)
        if not bits:
            raise TraceError(f"{self.module.name}: {name} has no net on {pin}")
        return self.root(bits[0])

    def bus_net(self, name, pin, index):
        bits = self.instances[name][1].get(pin)
        if not bits:
            raise TraceError(f"{self.module.name}: {name} has no net on {pin}")
        return self.root(bits[len(bits) - 1 - index])

    def next_stages(self, net, ports):
        """Chain elements fed by net, through buffers and inverters."""
        found = []
        pending = [(self.root(net), 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in ports:
                if self.root(port) == net:
                    found.append(("port", port, None, inverted))
            for cell, name, pin in self.loads.get(net, []):
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append(("flop", name, cell, inverted))
                elif LOCKUP.match(cell) and pin == "D":
                    found.append(("latch", name, cell, inverted))
                elif cell == LANE_CELL and pin.startswith("scan_in"):
                    found.append(("lane", name, pin, inverted))
                elif BUFFER.match(cell) and pin == "A":
                    pending.append((self.output_net(name, "X"), inverted))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((self.output_net(name, "Y"), inverted ^ 1))
        return found


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# The inversion of an element is that of the data at its input against the
# chain's scan input. Lane cells seen from the top carry the lane instance
# as a prefix.
class Element:
    def __init__(self, kind, name, cell, inverted):
        self.kind = kind
        self.name = name
        self.cell = cell
        self.inverted = inverted


class Chain:
    def __init__(self, bit):
        self.bit = bit
        self.elements = []
        self.inverted = 0
        self.lanes = []

    @property
    def flops(self):
        return [element for element in self.elements if element.kind == "flop"]

    @property
    def latches(self):
        return [element for element in self.elements if element.kind == "latch"]

    @property
    def length(self):
        return len(self.flops)


class Level:
    def __init__(self, module, chains, scan_flops):
        self.name = module.name
        self.chains = chains
        self.scan_flops = scan_flops


def trace_chain(connect, bit, lane_chains):
    """Flops, latches, inversion and lanes passed from scan_in[bit] to scan_out."""
    outputs = [f"scan_out[{index}]" for index in range(64)]
    net = f"scan_in[{bit}]"
    chain = Chain(bit)
    seen = set()
    while True:
        stages = connect.next_stages(net, outputs)
        where = f"chain {bit} after {chain.length} flops at net {net}"
        if not stages:
            raise TraceError(f"{connect.module.name}: {where} reaches no scan element or scan output")
        if len(stages) > 1:
            raise TraceError(f"{connect.module.name}: {where} forks to {[stage[1] for stage in stages[:4]]}")
        kind, name, detail, polarity = stages[0]
        chain.inverted ^= polarity
        if kind == "port":
            if name != f"scan_out[{bit}]":
                raise TraceError(f"{connect.module.name}: chain {bit} ends at {name}")
            return chain
        key = name
        if kind == "lane":
            index = int(re.search(r"\[(\d+)\]", detail).group(1))
            key = f"{name} chain {index}"
        if key in seen:
            raise TraceError(f"{connect.module.name}: {where} loops back to {key}")
        seen.add(key)
        if kind != "lane":
            chain.elements.append(Element(kind, name, detail, chain.inverted))
            net = connect.output_net(name, "Q")
            continue

        # lane chain taken whole
        if lane_chains is None or index not in lane_chains:
            raise TraceError(f"{connect.module.name}: {where} enters {key} with no traced lane chain")
        inner = lane_chains[index]
        for element in inner.elements:
            chain.elements.append(Element(element.kind, f"{name}{SEPARATOR}{element.name}", element.cell,
                                          chain.inverted ^ element.inverted))
        chain.inverted ^= inner.inverted
        chain.lanes.append(key)
        net = connect.bus_net(name, "scan_out", index)


def trace_level(path, chains, lane_chains=None):
    modules = read_netlist(path)
    flat = [module for module in modules.values() if any(SCAN_FLOP.match(i[0]) for i in module.instances)]
    if len(flat) != 1:
        raise TraceError(f"{path}: expected one module with scan flops, found {len(flat)}")
    module = flat[0]
    connect = Connectivity(module)
    result = {}
    chained = set()
    for bit in chains:
        result[bit] = trace_chain(connect, bit, lane_chains)
        chained.update(element.name for element in result[bit].flops)
    scan_flops = [name for cell, name, pins in module.instances if SCAN_FLOP.match(cell)]
    unchained = [name for name in scan_flops if name not in chained]
    if unchained:
        raise TraceError(f"{path}: {len(unchained)} of {len(scan_flops)} scan flops on no chain, "
                         f"such as {unchained[:3]}")
    return Level(module, result, len(scan_flops))


def check_partitions(top):
    """Chain 8L+i runs through chain i of lane L alone, and the top's own chains through no lane."""
    for bit, chain in top.chains.items():
        expected = [f"u_lane{bit // LANE_CHAINS} chain {bit % LANE_CHAINS}"] if bit < LANES * LANE_CHAINS else []
        if chain.lanes != expected:
            raise TraceError(f"{top.name} chain {bit} passes {chain.lanes or 'no lane'}, "
                             f"expected {expected or 'no lane'}")
