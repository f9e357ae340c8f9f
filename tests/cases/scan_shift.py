#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py    Scan chains traced, shifted and captured on a netlist
# ==============================================================================

import argparse
import collections
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "common"))
import gate_sim
import scan_trace

parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=["lane", "top"], required=True)
parser.add_argument("--netlist", required=True, help="scan-stitched netlist of the level")
parser.add_argument("--lane", help="scan-stitched lane netlist, for the top")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--out", default="build/netsim/scan_shift")
arguments = parser.parse_args()

LANE_CHAINS = scan_trace.LANE_CHAINS
TOP_CHAINS = scan_trace.TOP_CHAINS
EXTRA_BITS = 160

# bench instance of each netlist's top module, as the SRAM models name it
BENCH_PATH = {"lane": "scan_shift_lane_tb.dut.u_lane.", "top": "scan_shift_top_tb.dut.u_top."}
MONITORED_PORTS = {"lane": 4, "top": 20}

BIST_EN_MESSAGE = re.compile(r"(\S+): ([AB])_BIST_EN changed with an access in the cycle before or after")


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
def trace_level(path, chains, lane_chains=None):
    try:
        level = scan_trace.trace_level(path, chains, lane_chains)
    except scan_trace.TraceError as error:
        gate_sim.fail(str(error))
    print(f"  {level.name}: {level.scan_flops} scan flops, all on chains {chains[0]} to {chains[-1]}")
    return level


# ------------------------------------------------------------------------------
# SRAM BIST_EN drivers
# ------------------------------------------------------------------------------
# The flop whose Q reaches a macro's BIST_EN pin through buffers and
# inverters, or None where the pin has another driver.
def bist_enable_drivers(path):
    modules = scan_trace.read_netlist(path)
    module = next((m for m in modules.values() if any(scan_trace.SCAN_FLOP.match(i[0]) for i in m.instances)), None)
    if module is None:
        gate_sim.fail(f"{path}: no module with scan flops")
    connect = scan_trace.Connectivity(module)
    drivers = {}
    for cell, name, pins in module.instances:
        if not cell.startswith("RM_IHPSG13_"):
            continue
        for port in "AB":
            if f"{port}_BIST_EN" in pins:
                drivers[(name, port)] = pin_driver(connect, pins[f"{port}_BIST_EN"])
    if not drivers:
        gate_sim.fail(f"{path}: no SRAM macro with a BIST_EN pin")
    return drivers


def pin_driver(connect, bits):
    if len(bits) != 1:
        return None
    net = connect.root(bits[0])
    seen = set()
    while net not in seen:
        seen.add(net)
        found = None
        for cell, name, pin in connect.loads.get(net, []):
            if scan_trace.BUFFER.match(cell) and pin == "X" or scan_trace.INVERTER.match(cell) and pin == "Y":
                found = connect.root(connect.instances[name][1]["A"][0])
            elif scan_trace.SCAN_FLOP.match(cell) and pin == "Q":
                return name
        if found is None:
            return None
        net = found
    return None


# ------------------------------------------------------------------------------
# Flop values from the chain data
# ------------------------------------------------------------------------------
# Flop p of a chain holds, after edge e, the bit shifted in at edge e - p, or
# after the capture edge what it captured, which leaves at scan_out after
# length - 1 - p more shift edges. The inversions are those of the flops'
# inputs against scan_in.
class ChainValues:
    def __init__(self, chain, stream, observed, capture):
        self.stream = stream
        self.observed = observed
        self.capture = capture
        self.length = chain.length
        self.inverted = chain.inverted
        self.inversions = [element.inverted for element in chain.flops]

    def captured(self, position):
        seen = self.observed[self.capture + self.length - 1 - position]
        if seen not in "01":
            return None
        return int(seen) ^ self.inversions[position] ^ self.inverted

    def after(self, position, edge):
        if edge < 0 or edge - position < 0:
            return None
        if edge >= self.capture and edge - position <= self.capture:
            origin = position - (edge - self.capture)
            value = self.captured(origin)
            if value is None:
                return None
            return value ^ self.inversions[position] ^ self.inversions[origin]
        return int(self.stream[edge - position]) ^ self.inversions[position]


# ------------------------------------------------------------------------------
# SRAM model messages
# ------------------------------------------------------------------------------
# A BIST_EN message at edge k is expected where the macro's BIST_EN is driven
# by a scan flop whose value changed at edge k - 1, by shift or by capture.
# Every other message of a model or the cells fails the run.
def judge_messages(output, drivers, locate, values, capture):
    counts = collections.Counter()
    by_macro = collections.Counter()
    unexpected = []
    edge = 0
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "S":
            edge = int(fields[1]) + 1
            continue
        if not gate_sim.MESSAGE.match(line):
            continue
        message = BIST_EN_MESSAGE.search(line)
        if not message:
            unexpected.append(f"edge {edge}: {line.strip()}")
            continue
        macro = locate(message.group(1))
        flop = drivers.get((macro, message.group(2))) if macro else None
        if flop is None:
            unexpected.append(f"edge {edge}: {message.group(1)} has no BIST_EN scan flop: {line.strip()}")
            continue
        before = values(flop, edge - 2)
        after = values(flop, edge - 1)
        if before is None or after is None or before == after:
            unexpected.append(f"edge {edge}: {message.group(1)} {message.group(2)}_BIST_EN, but {flop} "
                              f"went {before} to {after} at edge {edge - 1}")
            continue
        counts["capture" if edge - 1 == capture else "at capture" if edge == capture else "shift"] += 1
        by_macro[(macro, message.group(2))] += 1
    return counts, by_macro, unexpected


def driver_changes(values, flop, edges, capture):
    changes = collections.Counter()
    for edge in range(1, edges):
        before, after = values(flop, edge - 1), values(flop, edge)
        if before is not None and after is not None and before != after:
            changes["capture" if edge == capture else "shift"] += 1
    return changes


# ------------------------------------------------------------------------------
# SRAM activity
# ------------------------------------------------------------------------------
def report_activity(output, expected):
    shift = {"load": {}, "unload": {}}
    capture = {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 9 and fields[0] == "SRAM" and fields[2] in shift:
            shift[fields[2]][fields[1]] = [int(field) for field in fields[3:]]
        elif len(fields) == 13 and fields[0] == "SRAM" and fields[2] == "capture":
            capture[fields[1]] = fields[3:]
        elif fields and fields[0] == "SRAM":
            gate_sim.fail(f"unparsed SRAM line '{line}'")
    ports = set(shift["load"])
    if len(ports) != expected or set(shift["unload"]) != ports or set(capture) != ports:
        gate_sim.fail(f"SRAM activity of {len(ports)} ports, {expected} expected")
    print("  SRAM port edges at which the port was accessed, written, read or unknown, and BIST_EN changes:")
    print("    port          load edges  access  write  read  unknown | unload edges  access  write  read  unknown"
          " | BIST_EN changes | capture enable write read BIST_EN  DOUT unknown")
    for name in sorted(ports):
        load = shift["load"][name]
        unload = shift["unload"][name]
        enable, write, read, bist_en, dout = capture[name][5:]
        print(f"    {name:13} {load[0]:10} {load[1]:7} {load[2]:6} {load[3]:5} {load[4]:8} | {unload[0]:12} "
              f"{unload[1]:7} {unload[2]:6} {unload[3]:5} {unload[4]:8} | {load[5] + unload[5]:15} | "
              f"{enable:>14} {write:>5} {read:>4} {bist_en:>7}  {dout:>12}")


# ------------------------------------------------------------------------------
# Shift and capture
# ------------------------------------------------------------------------------
def compare(observed, sent, first, last, delay):
    """scan_out after edges first..last against the bits shifted in delay - 1 edges before"""
    arrived = observed[first:last + 1]
    expected = sent[first - delay + 1:last - delay + 2]
    if arrived == expected:
        return None
    unknown = sum(1 for c in arrived if c not in "01")
    wrong = next(k for k in range(len(expected)) if arrived[k] != expected[k])
    return f"first wrong bit at edge {first + wrong}, {unknown} unknown bits"


def body():
    folder = os.path.join(arguments.out, arguments.level)
    os.makedirs(folder, exist_ok=True)
    print(f"scan_shift: {arguments.level} netlist {arguments.netlist}")

    files = gate_sim.icarus_cells(folder)
    if arguments.level == "top":
        if not arguments.lane:
            gate_sim.fail("the top needs --lane")
        lane_chains = trace_level(arguments.lane, list(range(LANE_CHAINS))).chains
        chains = list(range(scan_trace.ALL_CHAINS))
        traced = trace_level(arguments.netlist, chains, lane_chains)
        try:
            scan_trace.check_partitions(traced)
        except scan_trace.TraceError as error:
            gate_sim.fail(str(error))
        files += [gate_sim.need_file(arguments.netlist), gate_sim.need_file(arguments.lane),
                  gate_sim.need_file(gate_sim.BUFFER_MODEL)]
    else:
        chains = list(range(LANE_CHAINS))
        traced = trace_level(arguments.netlist, chains)
        files.append(gate_sim.need_file(arguments.netlist))
    name = traced.name
    result = {bit: (chain.length, len(chain.latches), chain.inverted, chain.lanes)
              for bit, chain in traced.chains.items()}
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

    # BIST_EN drivers, with lane flops named as the top's chains name them
    positions = {}
    for bit, chain in traced.chains.items():
        for position, element in enumerate(chain.flops):
            positions[element.name] = (bit, position)
    drivers = {}
    if arguments.level == "top":
        for (macro, port), flop in bist_enable_drivers(arguments.lane).items():
            for lane in range(scan_trace.LANES):
                lane_flop = f"u_lane{lane}{scan_trace.SEPARATOR}{flop}" if flop else None
                drivers[(f"u_lane{lane}.{macro}", port)] = lane_flop
    drivers.update(bist_enable_drivers(arguments.netlist))
    for key, flop in drivers.items():
        if flop is not None and flop not in positions:
            drivers[key] = None

    def locate(path):
        prefix = BENCH_PATH[arguments.level]
        if not path.startswith(prefix):
            return None
        inner = path[len(prefix):]
        return inner if any(macro == inner for macro, _ in drivers) else None

    # random pattern, one independent stream a chain: load, one capture edge, unload
    load = max(lengths) + EXTRA_BITS
    capture = load
    cycles = load + 1 + max(lengths) + EXTRA_BITS
    generator = random.Random(arguments.seed)
    streams = {bit: "".join(generator.choice("01") for _ in range(cycles)) for bit in chains}
    pattern = os.path.join(folder, "pattern.mem")
    with open(pattern, "w") as handle:
        for k in range(cycles):
            handle.write("".join(streams[bit][k] for bit in reversed(chains)) + "\n")

    image = gate_sim.icarus_build(folder, bench, files)
    shift = [f"+pattern={os.path.abspath(pattern)}", f"+cycles={cycles}", f"+capture={capture}"]
    output = gate_sim.icarus_runs(folder, image, [("shift", shift)], 2400)[0]
    for line in output.splitlines():
        if "NETSIM FAIL" in line:
            gate_sim.fail(line)
    samples = {}
    captures = []
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "S":
            if len(fields[2]) != len(chains):
                gate_sim.fail(f"unparsed sample line '{line}'")
            samples[int(fields[1])] = fields[2]
        elif len(fields) == 2 and fields[0] == "CAPTURE":
            captures.append(int(fields[1]))
    if len(samples) != cycles or "NETSIM DONE" not in output:
        gate_sim.fail(f"{len(samples)} of {cycles} shift and capture edges seen")
    if captures != [capture]:
        gate_sim.fail(f"capture edges {captures}, {capture} expected")

    # scan_out after edge k holds the bit shifted in at edge k - length + 1
    failures = 0
    observed = {}
    for bit in chains:
        count, latches, inverted, lanes = result[bit]
        position = len(chains) - 1 - bit
        observed[bit] = "".join(samples[k][position] for k in range(cycles))
        sent = streams[bit]
        if inverted:
            sent = sent.translate(str.maketrans("01", "10"))
        before = compare(observed[bit], sent, count - 1, capture - 1, count)
        after = compare(observed[bit], sent, capture + count, cycles - 1, count)
        if before is None and after is None:
            print(f"  chain {bit:2}: {capture - count + 1} bits arrived intact after {count} cycles, "
                  f"{cycles - capture - count} after the capture")
            continue
        failures += 1
        latency = [d for d in range(1, capture - 64) if observed[bit][d - 1:capture] == sent[:capture - d + 1]]
        print(f"  chain {bit:2}: FAIL {before or 'load intact'}, data seen after {latency[:1] or 'no'} cycles, "
              f"{count} traced; after the capture, {after or 'intact'}")
    if failures:
        gate_sim.fail(f"{failures} of {len(chains)} chains did not shift intact")

    # flops that captured an unknown value
    values = {bit: ChainValues(traced.chains[bit], streams[bit], observed[bit], capture) for bit in chains}
    unknown = collections.Counter()
    for bit in chains:
        for position, element in enumerate(traced.chains[bit].flops):
            if values[bit].captured(position) is None:
                unknown[re.sub(r"\[\d+\]|\$.*", "", element.name)] += 1
    print(f"  capture at edge {capture}: {sum(unknown.values())} of {sum(lengths)} scan flops "
          f"captured an unknown value")
    for register, number in sorted(unknown.items()):
        print(f"    {number:5} in {register}")

    def flop_value(flop, edge):
        bit, position = positions[flop]
        return values[bit].after(position, edge)

    report_activity(output, MONITORED_PORTS[arguments.level])

    # SRAM model messages against their reason
    for (macro, port), flop in sorted(drivers.items()):
        if flop is None:
            print(f"  {macro} {port}_BIST_EN: no scan flop drives it")
    seen = set()
    for (macro, port), flop in sorted(drivers.items()):
        if flop is None or flop in seen:
            continue
        seen.add(flop)
        changes = driver_changes(flop_value, flop, cycles, capture)
        bit, position = positions[flop]
        print(f"  BIST_EN scan flop {flop} (chain {bit}, flop {position}): changed at {changes['shift']} shift edges "
              f"and {changes['capture']} capture edges")
    counts, by_macro, unexpected = judge_messages(output, drivers, locate, flop_value, capture)
    total = sum(counts.values()) + len(unexpected)
    print(f"  SRAM model messages: {total}, {counts['shift'] + counts['at capture']} after a shift edge that changed "
          f"the macro's BIST_EN scan flop ({counts['at capture']} of them at the capture edge), {counts['capture']} "
          f"after the capture edge that changed it, {len(unexpected)} for no such reason")
    for (macro, port), number in sorted(by_macro.items()):
        print(f"    {number:5} {macro} {port}_BIST_EN")
    if unexpected:
        more = f"\n  ... {len(unexpected) - 5} more" if len(unexpected) > 5 else ""
        gate_sim.fail(f"{len(unexpected)} SRAM model or cell messages without their reason:\n  "
                      + "\n  ".join(unexpected[:5]) + more)
    print("PASS")


gate_sim.main(body)
