#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py    Scan chains traced and shifted on a netlist
# ==============================================================================

import argparse
import os
import random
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
# Shift
# ------------------------------------------------------------------------------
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
