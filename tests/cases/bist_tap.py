#!/usr/bin/env python3
# ==============================================================================
# bist_tap.py    Memory BIST through the TAP, clean and with faults
# ==============================================================================

import argparse
import os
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

    runs = [("clean", []), ("faults", [f"+sram_stuck={FAULTS}", f"+expect_fail={FAULT_MAP}"])]
    if simulator == "icarus":
        image = gate_sim.icarus_build(folder, "bist_tap_tb", files)
        clean, faulty = gate_sim.icarus_runs(folder, image, runs, 1500)
    else:
        binary = gate_sim.verilator_build(folder, "bist_tap_tb", files)
        clean, faulty = gate_sim.verilator_runs(folder, binary, runs, 600)

    report(clean, "clean run")
    report(faulty, "fault run")
    gate_sim.judge(clean, "clean run")
    injected = sum(1 for line in faulty.splitlines() if "stuck at" in line)
    if injected != FAULTY_MACROS:
        gate_sim.fail(f"faults placed in {injected} macros, {FAULTY_MACROS} expected")
    gate_sim.judge(faulty, "fault run")
    print("PASS")


def report(output, name):
    for line in output.splitlines():
        if line.startswith(("IDCODE", "BIST", "NETSIM")):
            print(f"  {name}: {line}")


gate_sim.main(body)
