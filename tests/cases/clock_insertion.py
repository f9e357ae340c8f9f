#!/usr/bin/env python3
# ==============================================================================
# clock_insertion.py    Insertion delay and skew of clk over both levels
# ==============================================================================

import argparse
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).parent))
import flat_timing

INSERTION_LIMIT = 5.1
SKEW_LIMIT      = 0.6
LANES           = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
LANE_SRAM       = "RM_IHPSG13_1P_512x64_c2_bm_bist"
TOP_SRAM        = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SRAM_PINS       = {LANE_SRAM: 2 * 4 * len(LANES), TOP_SRAM: 4 * 2}
FLOPS           = ("sg13g2_dfrbp_", "sg13g2_dfrbpq_", "sg13g2_sdfrbp_", "sg13g2_sdfrbpq_", "sg13g2_sdfbbp_")
LATCHES         = ("sg13g2_dllr_", "sg13g2_dllrq_", "sg13g2_dlhq_", "sg13g2_dlhr_", "sg13g2_dlhrq_")
CLOCK_GATES     = ("sg13g2_slgcp", "sg13g2_lgcp")


def level_of(pin):
    lane = pin.split("/")[0]
    return lane if lane in LANES else "top"


def spread(values):
    return max(values) - min(values)


def measure(mode, corner, session):
    """Insertion from the late arrival, skew from the mean of early and late."""
    sinks = []
    for pin, cell, late, early in session["sinks"]:
        if cell.startswith(CLOCK_GATES):
            continue
        if not cell.startswith(FLOPS + LATCHES) and cell not in SRAM_PINS:
            raise flat_timing.SessionError(f"{mode}/{corner}: sink {pin} of unknown cell {cell}")
        sinks.append((level_of(pin), cell, late, (late + early) / 2))

    problems = []
    for cell, expected in SRAM_PINS.items():
        found = sum(1 for sink in sinks if sink[1] == cell)
        if found != expected:
            problems.append(f"{found} clock pins of {cell}, expected {expected}")
    counts = {level: sum(1 for sink in sinks if sink[0] == level) for level in ["top"] + LANES}
    if len(set(counts[lane] for lane in LANES)) != 1 or not counts["top"]:
        problems.append(f"sinks by level {counts}, lanes unequal or top empty")
    if set(session["lane_clocks"]) != set(LANES):
        problems.append(f"lane clock pins {sorted(session['lane_clocks'])}")
    if problems:
        raise flat_timing.SessionError(f"{mode}/{corner}: " + "; ".join(problems))

    lane_sinks = [sink for sink in sinks if sink[0] != "top"]
    inside = [sink[2] - session["lane_clocks"][sink[0]][0] for sink in lane_sinks]
    return {
        "sinks": len(sinks),
        "insertion": max(sink[2] for sink in sinks),
        "skew": spread([sink[3] for sink in sinks]),
        "top_skew": spread([sink[3] for sink in sinks if sink[0] == "top"]),
        "lanes_skew": spread([sink[3] for sink in lane_sinks]),
        "lane_skew": max(spread([sink[3] for sink in sinks if sink[0] == lane]) for lane in LANES),
        "lane_pins": spread([session["lane_clocks"][lane][0] for lane in LANES]),
        "lane_inside": max(inside),
    }


def main():
    parser = argparse.ArgumentParser()
    flat_timing.add_arguments(parser)
    args = parser.parse_args()
    results, failures = flat_timing.run_sessions(args)

    print(f"{'mode':8} {'corner':6} {'sinks':>6} {'insertion':>9} {'skew':>6} {'top':>6} {'lanes':>6} "
          f"{'1 lane':>6} {'lane pins':>9} {'in lane':>7}")
    misses = []
    for mode in args.modes:
        for corner in args.corners:
            if (mode, corner) not in results:
                print(f"{mode:8} {corner:6} {'missing':>6}")
                continue
            try:
                figures = measure(mode, corner, results[(mode, corner)])
            except flat_timing.SessionError as error:
                failures.append(str(error))
                print(f"{mode:8} {corner:6} {'failed':>6}")
                continue
            print(f"{mode:8} {corner:6} {figures['sinks']:6d} {figures['insertion']:9.3f} {figures['skew']:6.3f} "
                  f"{figures['top_skew']:6.3f} {figures['lanes_skew']:6.3f} {figures['lane_skew']:6.3f} "
                  f"{figures['lane_pins']:9.3f} {figures['lane_inside']:7.3f}")
            if figures["insertion"] > INSERTION_LIMIT:
                misses.append(f"{mode}/{corner} insertion {figures['insertion']:.3f} ns over {INSERTION_LIMIT}")
            if figures["skew"] > SKEW_LIMIT:
                misses.append(f"{mode}/{corner} skew {figures['skew']:.3f} ns over {SKEW_LIMIT}")
    print("units: ns from the clk port; insertion is the late arrival, skews use the mean of early and late;")
    print("top, lanes: spread within the level; 1 lane: worst single copy; lane pins: spread of the lanes'")
    print("clock pins; in lane: longest late delay from a lane's clock pin to its sinks")

    for failure in sorted(failures):
        print("FAIL ", failure)
    for miss in misses:
        print("MISS ", miss)
    if failures or (args.require_met and misses):
        sys.exit(1)


if __name__ == "__main__":
    main()
