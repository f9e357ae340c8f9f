#!/usr/bin/env python3
# ==============================================================================
# level_checks.py    Chains, hold buffers and utilization of one level
# ==============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

SESSION        = Path(__file__).with_name("level_cells.tcl")
CHAIN_BALANCE  = 0.02
HOLD_SHARE     = 0.10
NOT_COUNTED    = ("sg13g2_fill_", "sg13g2_decap_")
HOLD_NAME      = re.compile(r"(^|/)(hold\d+|eco_hold_\d+)$")
HOLD_MASTERS   = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_dlyb")
HOLD_LOG       = re.compile(r"Inserted (\d+) hold buffers\.|No hold violations found\.")
LANES          = 4
LANE_CHAINS    = 8
TOP_CHAINS     = 4

LEVELS = {
    "lane": {"block": "roi_lane", "odb": "build/roi_lane/eco_pins/results/6_final.odb",
             "plan": "build/roi_lane/results/lane_plan.json"},
    "top":  {"block": "roi_top", "odb": "build/roi_top/eco/results/6_final.odb",
             "plan": "build/roi_top/reports/floorplan.json"},
}


class Failure(Exception):
    pass


# ------------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------------

def read_session(odb, log):
    if not Path(odb).is_file():
        raise Failure(f"no database {odb}")
    result = subprocess.run(["openroad", "-no_splash", "-exit", str(SESSION)],
                            env=dict(os.environ, LEVEL_ODB=odb),
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    Path(log).parent.mkdir(parents=True, exist_ok=True)
    Path(log).write_text(result.stdout)
    if result.returncode != 0:
        raise Failure(f"openroad exited {result.returncode}, see {log}")

    design = {"cells": [], "macros": [], "blockages": [], "masters": {}, "chains": [], "crossings": []}
    for line in result.stdout.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] != "level:":
            raise Failure(f"unparsed line: {line}")
        kind, values = words[1], words[2:]
        if kind == "block":
            design["block"] = values[0]
        elif kind == "core":
            design["core"] = [float(v) for v in values]
        elif kind == "macro":
            design["macros"].append([float(v) for v in values[2:6]])
        elif kind == "blockage":
            if values[0] == "hard":
                design["blockages"].append([float(v) for v in values[1:5]])
        elif kind == "cell":
            design["cells"].append((values[0], values[1], float(values[3]), float(values[4])))
        elif kind == "master":
            design["masters"][values[0]] = float(values[1]) * float(values[2])
        elif kind == "fillers":
            design["fillers"] = int(values[0])
        elif kind == "scan_flops":
            design["scan_flops"] = int(values[0])
        elif kind == "chain":
            passes = values[8].split(",") if len(values) > 8 else []
            design["chains"].append({"index": int(values[0]), "flops": int(values[2]),
                                     "latches": int(values[4]), "end": values[6], "passes": passes})
        elif kind == "crossing":
            design["crossings"].append(" ".join(values))
        elif kind == "end":
            design["end"] = True
        else:
            raise Failure(f"unparsed line: {line}")
    for key in ("block", "core", "fillers", "scan_flops", "end"):
        if key not in design:
            raise Failure(f"no {key} in the report of {odb}")
    return design


# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

def union_area(boxes, clip):
    """Area of the union of boxes within clip, over a grid of their edges."""
    boxes = [[max(b[0], clip[0]), max(b[1], clip[1]), min(b[2], clip[2]), min(b[3], clip[3])] for b in boxes]
    boxes = [b for b in boxes if b[2] > b[0] and b[3] > b[1]]
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    ys = sorted({b[1] for b in boxes} | {b[3] for b in boxes})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def box_area(boxes):
    return sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)


def regions_of(level, plan, design):
    """Region name to boxes: the lane's bands, the top's placement regions."""
    core = design["core"]
    if level == "lane":
        return {band: [[core[0], low, core[2], high]] for band, (low, high) in plan["bands_um"].items()}
    regions = {name: boxes for name, boxes in plan["regions"].items()}
    regions["strip"] = [plan["strip"]]
    regions["slots"] = plan["slots"]
    return regions


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def hold_buffers(design, logs):
    cells = [(name, master) for name, master, _, _ in design["cells"] if HOLD_NAME.search(name)]
    strange = [f"{name} ({master})" for name, master in cells if not master.startswith(HOLD_MASTERS)]
    if strange:
        raise Failure(f"cells named as hold buffers that are no buffers: {strange[:3]}")
    inserted = None
    for log in sorted(Path(logs).glob("*.log")) if Path(logs).is_dir() else []:
        for match in HOLD_LOG.finditer(log.read_text(errors="replace")):
            inserted = (inserted or 0) + int(match.group(1) or 0)
    if inserted is None and not cells:
        raise Failure(f"no cell named hold* and no hold repair report in {logs}: can't tell")
    if inserted and not cells:
        raise Failure(f"the flow's logs report {inserted} hold buffers, none named hold* in the database")
    return cells, inserted


def chains(level, design):
    found = design["chains"]
    stitched = [chain for chain in found if chain["end"].startswith("scan_out")]
    problems = [f"chain {c['index']} ends at {c['end']}" for c in found if c["end"] != f"scan_out[{c['index']}]"]
    if level == "lane":
        own = found
        if len(found) != LANE_CHAINS:
            problems.append(f"{len(found)} chains, expected {LANE_CHAINS}")
    else:
        own = [c for c in found if c["index"] >= LANES * LANE_CHAINS]
        if len(found) != LANES * LANE_CHAINS + TOP_CHAINS:
            problems.append(f"{len(found)} chains, expected {LANES * LANE_CHAINS + TOP_CHAINS}")
        for c in found[:LANES * LANE_CHAINS]:
            expected = [f"u_lane{c['index'] // LANE_CHAINS}/scan_in[{c['index'] % LANE_CHAINS}]"]
            if [name.replace("\\", "") for name in c["passes"]] != expected or c["flops"]:
                problems.append(f"chain {c['index']} passes {c['passes']} with {c['flops']} flops, expected {expected}")
    if not stitched:
        raise Failure("no chain reaches its scan output: not stitched yet?")
    if sum(c["flops"] for c in own) != design["scan_flops"]:
        problems.append(f"chains hold {sum(c['flops'] for c in own)} of {design['scan_flops']} scan flops")
    for crossing in design["crossings"]:
        chain, launching, launch_branch, capturing, capture_branch = crossing.split()
        problems.append(f"chain {chain} passes from {launching} ({launch_branch}) to {capturing} "
                        f"({capture_branch}) without a lockup latch")
    if problems:
        more = f"; and {len(problems) - 4} more" if len(problems) > 4 else ""
        raise Failure("; ".join(problems[:4]) + more)
    return own


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--odb", help="default: the level's 6_final.odb")
    parser.add_argument("--plan", help="default: the level's floorplan summary")
    parser.add_argument("--logs", help="the flow's logs, default: beside the database's results folder")
    parser.add_argument("--out", default="build/stascripts/levels")
    parser.add_argument("--require-met", action="store_true")
    args = parser.parse_args()
    settings = LEVELS[args.level]
    odb = args.odb or settings["odb"]
    logs = args.logs or str(Path(odb).parent.parent / "logs")

    failures = []
    misses = []
    try:
        plan_path = args.plan or settings["plan"]
        if not Path(plan_path).is_file():
            raise Failure(f"no floorplan summary {plan_path}")
        plan = json.load(open(plan_path))
        design = read_session(odb, Path(args.out) / f"{args.level}_{Path(odb).stem}.log")
        if design["block"] != settings["block"]:
            raise Failure(f"{odb} holds {design['block']}, not {settings['block']}")
        unknown = sorted({master for _, master, _, _ in design["cells"] if master not in design["masters"]})
        if unknown:
            raise Failure(f"cells of unknown masters {unknown[:3]}")
    except Failure as failure:
        print("FAIL ", failure)
        sys.exit(1)

    # standard cells with taps, without fill and decap
    counted = [(name, master, x, y) for name, master, x, y in design["cells"] if not master.startswith(NOT_COUNTED)]
    cell_area = sum(design["masters"][master] for _, master, _, _ in counted)
    core = design["core"]
    obstacles = design["macros"] + design["blockages"]
    placeable = box_area([core]) - union_area(obstacles, core)
    print(f"level {args.level}: {odb}")
    print(f"  {'standard cells':24} {len(counted):10d} cells {cell_area:12.0f} um2 ({design['fillers']} fill cells left out)")
    print(f"  {'placeable area':24} {placeable:27.0f} um2 (core less macros, halos and hard blockages)")
    print(f"  {'utilization':24} {100 * cell_area / placeable:26.1f} %")

    try:
        holds, inserted = hold_buffers(design, logs)
        hold_area = sum(design["masters"][master] for _, master in holds)
        share = hold_area / cell_area
        print(f"  {'hold buffers':24} {len(holds):10d} cells {hold_area:12.0f} um2 {100 * share:6.2f} % of cell area"
              f" (limit {100 * HOLD_SHARE:.0f} %; the flow's logs report {inserted if inserted is not None else 'none'})")
        if share >= HOLD_SHARE:
            misses.append(f"hold buffers {100 * share:.2f} % of cell area")
    except Failure as failure:
        failures.append(str(failure))

    try:
        own = chains(args.level, design)
        lengths = [c["flops"] for c in own]
        imbalance = (max(lengths) - min(lengths)) / max(lengths)
        print(f"  {'chains':24} {len(own):10d} of {', '.join(map(str, lengths))} flops, "
              f"{sum(c['latches'] for c in own)} lockup latches, spread {100 * imbalance:.2f} % "
              f"(limit {100 * CHAIN_BALANCE:.0f} %)")
        if imbalance > CHAIN_BALANCE:
            misses.append(f"chain spread {100 * imbalance:.2f} %")
    except Failure as failure:
        failures.append(str(failure))

    # regions; cells go by their centres
    regions = regions_of(args.level, plan, design)
    area_in = {name: 0.0 for name in list(regions) + ["other"]}
    for _, master, x, y in counted:
        name = next((name for name, boxes in regions.items()
                     if any(b[0] <= x < b[2] and b[1] <= y < b[3] for b in boxes)), "other")
        area_in[name] += design["masters"][master]
    sizes = {name: sum(box_area([b]) - union_area(obstacles, b) for b in boxes) for name, boxes in regions.items()}
    print(f"  {'region':24} {'placeable um2':>13} {'cells um2':>12} {'util %':>7}")
    sizes["other placeable"] = placeable - sum(sizes.values())
    area_in["other placeable"] = area_in.pop("other")
    for name, size in sizes.items():
        share = f"{100 * area_in[name] / size:7.1f}" if size > 1.0 else f"{'no area':>7}"
        print(f"  {name:24} {size:13.0f} {area_in[name]:12.0f} {share}")

    for failure in failures:
        print("FAIL ", failure)
    for miss in misses:
        print("MISS ", miss)
    if failures or (args.require_met and misses):
        sys.exit(1)


if __name__ == "__main__":
    main()
