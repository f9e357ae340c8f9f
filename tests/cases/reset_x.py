#!/usr/bin/env python3
# ==============================================================================
# reset_x.py    Four-state netlist run, control outputs after reset
# ==============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim

parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=["lane", "top"], required=True)
parser.add_argument("--netlist", required=True, help="netlist of the level")
parser.add_argument("--lane", help="lane netlist, for the top")
parser.add_argument("--out", default="build/netsim/reset_x")
arguments = parser.parse_args()


def body():
    folder = os.path.join(arguments.out, arguments.level)
    os.makedirs(folder, exist_ok=True)
    files = gate_sim.icarus_cells(folder)
    files.append(gate_sim.need_file(arguments.netlist))
    if arguments.level == "top":
        if not arguments.lane:
            gate_sim.fail("the top needs --lane")
        files.append(gate_sim.need_file(arguments.lane))
        files.append(gate_sim.need_file(gate_sim.BUFFER_MODEL))
    files.append(gate_sim.need_file(gate_sim.BANK_MODEL))
    bench = f"reset_x_{arguments.level}_tb"
    files.append(gate_sim.need_file(f"tests/cases/{bench}.sv"))

    print(f"reset_x: {arguments.level} netlist {arguments.netlist}")
    image = gate_sim.icarus_build(folder, bench, files)
    output = gate_sim.icarus_runs(folder, image, [("run", [])], 900)[0]
    for line in output.splitlines():
        if line.startswith("checked"):
            print("  " + line)
    gate_sim.judge(output, "reset_x")
    print("PASS")


gate_sim.main(body)
