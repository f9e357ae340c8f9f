#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py    Scan chains traced and shifted on a netlist
# ==============================================================================

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim

parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=["lane", "top"], required=True)
parser.add_argument("--netlist", required=True, help="scan-stitched netlist of the level")
parser.add_argument("--lane", help="scan-stitched lane netlist, for the top")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--out", default="build/netsim/scan_shift")
arguments = parser.parse_args()

SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")
LOCKUP = re.compile(r"sg13g2_dllrq_")
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_")
INVERTER = re.compile(r"sg13g2_inv_")
LANE_CHAINS = 8
TOP_CHAINS = 4
EXTRA_BITS = 160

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
    text = open(gate_sim.need_file(path)).read()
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
        gate_sim.fail(f"{path}: unread statement '{' '.join(statement[:8])}'")


# ------------------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------------------
class Connectivity:
    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = {}
        self.drivers = {}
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
            gate_sim.fail(f"{self.module.name}: {name} has no net on {pin}")
        return self.root(bits[0])

    def bus_net(self, name, pin, index):
        bits = self.instances[name][1].get(pin)
        if not bits:
            gate_sim.fail(f"{self.module.name}: {name} has no net on {pin}")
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
                elif cell == "roi_lane" and pin.startswith("scan_in"):
                    found.append(("lane", name, pin, inverted))
                elif BUFFER.match(cell) and pin == "A":
                    pending.append((self.output_net(name, "X"), inverted))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((self.output_net(name, "Y"), inverted ^ 1))
        return found


def trace_chain(connect, bit, lane_chains):
    """Flops, latches, inversion and lanes passed from scan_in[bit] to scan_out."""
    outputs = [f"scan_out[{index}]" for index in range(64)]
    net = f"scan_in[{bit}]"
    flops = []
    seen = set()
    lane_flops = 0
    latches = 0
    inverted = 0
    lanes = []
    while True:
        stages = connect.next_stages(net, outputs)
        where = f"chain {bit} after {len(flops) + lane_flops} flops at net {net}"
        if not stages:
            gate_sim.fail(f"{connect.module.name}: {where} reaches no scan element or scan output")
        if len(stages) > 1:
            gate_sim.fail(f"{connect.module.name}: {where} forks to {[stage[1] for stage in stages[:4]]}")
        kind, name, detail, polarity = stages[0]
        inverted ^= polarity
        if kind == "port":
            if name != f"scan_out[{bit}]":
                gate_sim.fail(f"{connect.module.name}: chain {bit} ends at {name}")
            return flops, lane_flops, latches, inverted, lanes
        if name in seen:
            gate_sim.fail(f"{connect.module.name}: {where} loops back to {name}")
        seen.add(name)
        if kind == "flop":
            flops.append(name)
            net = connect.output_net(name, "Q")
        elif kind == "latch":
            latches += 1
            net = connect.output_net(name, "Q")
        else:
            index = int(re.search(r"\[(\d+)\]", detail).group(1))
            count, lane_latches, lane_inverted = lane_chains[index]
            lane_flops += count
            latches += lane_latches
            inverted ^= lane_inverted
            lanes.append(f"{name} chain {index}")
            net = connect.bus_net(name, "scan_out", index)


def trace_level(path, chains, lane_chains=None):
    modules = read_netlist(path)
    flat = [module for module in modules.values() if any(SCAN_FLOP.match(i[0]) for i in module.instances)]
    if len(flat) != 1:
        gate_sim.fail(f"{path}: expected one module with scan flops, found {len(flat)}")
    module = flat[0]
    connect = Connectivity(module)
    result = {}
    chained = set()
    for bit in chains:
        flops, lane_flops, latches, inverted, lanes = trace_chain(connect, bit, lane_chains)
        result[bit] = (len(flops) + lane_flops, latches, inverted, lanes)
        chained.update(flops)
    scan_flops = [name for cell, name, pins in module.instances if SCAN_FLOP.match(cell)]
    unchained = [name for name in scan_flops if name not in chained]
    if unchained:
        gate_sim.fail(f"{path}: {len(unchained)} of {len(scan_flops)} scan flops on no chain, such as {unchained[:3]}")
    print(f"  {module.name}: {len(scan_flops)} scan flops, all on chains {chains[0]} to {chains[-1]}")
    return module.name, result


# ------------------------------------------------------------------------------
# Shift
# ------------------------------------------------------------------------------
def body():
    folder = os.path.join(arguments.out, arguments.level)
    os.makedirs(folder, exist_ok=True)
    print(f"scan_shift: {arguments.level} netlist {arguments.netlist}")

    files = gate_sim.icarus_cells(folder)
    lane_chains = None
    if arguments.level == "top":
        if not arguments.lane:
            gate_sim.fail("the top needs --lane")
        _, lane_result = trace_level(arguments.lane, list(range(LANE_CHAINS)))
        lane_chains = {bit: entry[:3] for bit, entry in lane_result.items()}
        chains = list(range(4 * LANE_CHAINS + TOP_CHAINS))
        name, result = trace_level(arguments.netlist, chains, lane_chains)
        for lane in range(4):
            for index in range(LANE_CHAINS):
                if result[8 * lane + index][3] != [f"u_lane{lane} chain {index}"]:
                    gate_sim.fail(f"chain {8 * lane + index} passes {result[8 * lane + index][3]}")
        files += [gate_sim.need_file(arguments.netlist), gate_sim.need_file(arguments.lane),
                  gate_sim.need_file(gate_sim.BUFFER_MODEL)]
    else:
        chains = list(range(LANE_CHAINS))
        name, result = trace_level(arguments.netlist, chains)
        files.append(gate_sim.need_file(arguments.netlist))
    if name != f"roi_{arguments.level}":
        gate_sim.fail(f"{arguments.netlist} holds {name}, not roi_{arguments.level}")
    files.append(gate_sim.need_file(gate_sim.BANK_MODEL))
    bench = f"scan_shift_{arguments.level}_tb"
    files.append(gate_sim.need_file(f"tests/cases/{bench}.sv"))

    for bit in chains:
        count, latches, inverted, lanes = result[bit]
        through = f", through {lanes[0]}" if lanes else ""
        print(f"  chain {bit:2}: {count:5} flops, {latches:3} lockup latches{', inverting' if inverted else ''}{through}")
    groups = [("lane", chains[:4 * LANE_CHAINS]), ("top", chains[4 * LANE_CHAINS:])] if arguments.level == "top" else [
        ("lane", chains)]
    for level, group in groups:
        lengths = [result[bit][0] for bit in group]
        spread = (max(lengths) - min(lengths)) / max(lengths)
        print(f"  {level} chains {group[0]} to {group[-1]}: {min(lengths)} to {max(lengths)} flops, spread {spread:.2%}")
    lengths = [result[bit][0] for bit in chains]

    # random pattern, one independent stream a chain
    cycles = max(lengths) + EXTRA_BITS
    generator = random.Random(arguments.seed)
    streams = {bit: "".join(generator.choice("01") for _ in range(cycles)) for bit in chains}
    pattern = os.path.join(folder, "pattern.mem")
    with open(pattern, "w") as handle:
        for k in range(cycles):
            handle.write("".join(streams[bit][k] for bit in reversed(chains)) + "\n")

    image = gate_sim.icarus_build(folder, bench, files)
    shift = [f"+pattern={os.path.abspath(pattern)}", f"+cycles={cycles}"]
    output = gate_sim.icarus_runs(folder, image, [("shift", shift)], 1500)[0]
    for line in output.splitlines():
        if "NETSIM FAIL" in line:
            gate_sim.fail(line)
    samples = {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "S":
            if len(fields[2]) != len(chains):
                gate_sim.fail(f"unparsed sample line '{line}'")
            samples[int(fields[1])] = fields[2]
    if len(samples) != cycles or "NETSIM DONE" not in output:
        gate_sim.fail(f"{len(samples)} of {cycles} shift cycles seen")

    # scan_out after cycle k holds the bit shifted in at cycle k - length + 1
    failures = 0
    for bit in chains:
        count, latches, inverted, lanes = result[bit]
        position = len(chains) - 1 - bit
        observed = "".join(samples[k][position] for k in range(cycles))
        sent = streams[bit]
        if inverted:
            sent = sent.translate(str.maketrans("01", "10"))
        expected = sent[:cycles - count + 1]
        arrived = observed[count - 1:]
        if arrived == expected:
            print(f"  chain {bit:2}: {len(expected)} bits arrived intact after {count} cycles")
            continue
        failures += 1
        unknown = sum(1 for c in arrived if c not in "01")
        first = next(k for k in range(len(expected)) if arrived[k] != expected[k])
        latency = [d for d in range(1, cycles - 64) if observed[d - 1:] == sent[:cycles - d + 1]]
        print(f"  chain {bit:2}: FAIL first wrong bit at cycle {first + count - 1}, {unknown} unknown bits, "
              f"data seen after {latency[:1] or 'no'} cycles, {count} traced")
    if failures:
        gate_sim.fail(f"{failures} of {len(chains)} chains did not shift intact")
    print("PASS")


gate_sim.main(body)
