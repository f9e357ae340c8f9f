#!/usr/bin/env python3
# ==============================================================================
# bist_tap.py    TAP hand-off patterns with memory BIST, clean and with faults
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", help="top netlist; the RTL of design.json without it")
parser.add_argument("--lane", help="lane netlist, with --netlist")
parser.add_argument("--sim", choices=["verilator", "icarus"], help="default: verilator on RTL, icarus on netlists")
parser.add_argument("--out", default="build/netsim/bist_tap")
arguments = parser.parse_args()

# bit 3 of address 5 stuck at 1 in bank 1 of every lane, and bit 30 of address
# 77 stuck at 0 in the frame buffer's high half: map bits 1, 5, 9, 13 and 17
FAULTS = "g_bank[1]:5:511:3:1,g_half[1]:77:511:30:0"
FAULT_MAP = "22222"
FAULTY_MACROS = 5
IDCODE = 0x152A1001
STATUS_BITS = 20
GENERATOR = "flow/common/tap_sequences.py"

VECTOR = re.compile(r'V \{ "tck"=P; "tap_in"=([01]{3}); "tdo"=([LHX]); \}')


# ------------------------------------------------------------------------------
# Patterns from the hand-off generator
# ------------------------------------------------------------------------------
def write_vectors(folder, name, expect_fail):
    """The STIL patterns that the hand-off carries, as one vector line a tck period."""
    stil = os.path.join(folder, f"{name}.stil")
    command = [sys.executable, gate_sim.need_file(GENERATOR), "--out", stil, "--expect-fail", expect_fail]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        gate_sim.fail(f"{GENERATOR}: {result.stdout.strip()} {result.stderr.strip()}")
    names = []
    lines = []
    stopped = []
    inside = False
    for number, line in enumerate(open(stil), 1):
        text = line.strip()
        start = re.fullmatch(r'Pattern "(\w+)" \{', text)
        if start:
            names.append(start.group(1))
            inside = True
            continue
        if not inside:
            continue
        if text == "}":
            inside = False
            continue
        if text == 'W "tap";':
            continue
        if text == "Ann {* clk stopped low *}":
            stopped.append(len(names) - 1)
            continue
        loop = re.fullmatch(r"Loop (\d+) \{ (.*) \}", text)
        count, body = (int(loop.group(1)), loop.group(2)) if loop else (1, text)
        vector = VECTOR.fullmatch(body)
        if not vector:
            gate_sim.fail(f"{stil}:{number}: unparsed line '{text}'")
        lines += [f"{len(names) - 1} {vector.group(1)}{vector.group(2)}\n"] * count
    if inside or not lines:
        gate_sim.fail(f"{stil}: {len(lines)} vectors, pattern {'open' if inside else 'missing'} at the end")
    path = os.path.join(folder, f"{name}.vectors")
    with open(path, "w") as handle:
        handle.writelines(lines)
    if len(stopped) > 1:
        gate_sim.fail(f"{stil}: clk stopped in {len(stopped)} patterns, the bench stops it in one")
    return names, os.path.abspath(path), stopped[0] if stopped else -1


def strobed(output, names):
    """Bits strobed on tdo in each pattern, in the order strobed."""
    bits = {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) in (2, 3) and fields[0] == "TDO":
            bits[names[int(fields[1])]] = fields[2] if len(fields) == 3 else ""
    return bits


def body():
    simulator = arguments.sim or ("icarus" if arguments.netlist else "verilator")
    folder = os.path.join(arguments.out, "netlist" if arguments.netlist else "rtl")
    os.makedirs(folder, exist_ok=True)
    models = [gate_sim.need_file(gate_sim.BANK_MODEL), gate_sim.need_file(gate_sim.BUFFER_MODEL)]
    bench = gate_sim.need_file("tests/cases/bist_tap_tb.sv")

    if arguments.netlist:
        if not arguments.lane:
            gate_sim.fail("a top netlist needs --lane")
        design = [gate_sim.need_file(arguments.netlist), gate_sim.need_file(arguments.lane)]
        cells = gate_sim.icarus_cells(folder) if simulator == "icarus" else gate_sim.verilator_cells(folder)
        print(f"bist_tap: netlists {arguments.netlist} and {arguments.lane}, {simulator}")
    else:
        if simulator == "icarus":
            gate_sim.fail("Icarus can't read the RTL; use verilator")
        design = gate_sim.rtl_files()
        cells = gate_sim.clock_gate_cell(folder)
        print(f"bist_tap: RTL of design.json, {simulator}")
    files = cells + design + models + [bench]

    names, clean_vectors, stop = write_vectors(folder, "clean", "00000")
    _, fault_vectors, _ = write_vectors(folder, "faults", FAULT_MAP)
    if stop >= 0:
        print(f"  clk stopped low in pattern {names[stop]}")
    runs = [("clean", [f"+vectors={clean_vectors}", f"+clk_stop={stop}"]),
            ("faults", [f"+sram_stuck={FAULTS}", f"+vectors={fault_vectors}", f"+clk_stop={stop}"])]
    if simulator == "icarus":
        image = gate_sim.icarus_build(folder, "bist_tap_tb", files)
        clean, faulty = gate_sim.icarus_runs(folder, image, runs, 1500)
    else:
        binary = gate_sim.verilator_build(folder, "bist_tap_tb", files)
        clean, faulty = gate_sim.verilator_runs(folder, binary, runs, 600)

    report(clean, "clean run", names)
    report(faulty, "fault run", names)
    gate_sim.judge(clean, "clean run")
    injected = sum(1 for line in faulty.splitlines() if "stuck at" in line)
    if injected != FAULTY_MACROS:
        gate_sim.fail(f"faults placed in {injected} macros, {FAULTY_MACROS} expected")
    gate_sim.judge(faulty, "fault run")
    print("PASS")


def report(output, name, names):
    bits = strobed(output, names)
    for pattern in ("idcode", "bist"):
        if pattern not in bits:
            print(f"  {name}: no tdo strobed in pattern {pattern}")
    if "idcode" in bits and len(bits["idcode"]) == 32:
        value = bits["idcode"][::-1]
        print(f"  {name}: IDCODE {value if 'x' in value else f'{int(value, 2):08x}'} (expected {IDCODE:08x})")
    if "bist" in bits and len(bits["bist"]) >= STATUS_BITS:
        status = bits["bist"][-STATUS_BITS:][::-1]
        print(f"  {name}: BIST status done={status[0]} pass={status[1]} fail={status[2:]}")
    for line in output.splitlines():
        if line.startswith(("VECTORS", "NETSIM")):
            print(f"  {name}: {line}")


gate_sim.main(body)
