#!/usr/bin/env python3
# ==============================================================================
# flat_timing.py    Setup and hold across both levels, every mode
# ==============================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

MODES          = ["func", "shift", "capture", "bist", "tap"]
CORNERS        = ["slow", "fast"]
CORNER_NAMES   = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}   # sign-off's names
SESSION        = Path(__file__).with_name("flat_parasitics.tcl")
TIMING         = Path(__file__).with_name("flat_sta.tcl")
FIGURES        = ("setup_wns", "setup_tns", "hold_wns", "hold_tns")
DRIVER_CLASSES = ("unconnected", "unloaded", "loaded", "partial")
NUMBER         = r"(-?[0-9.]+(?:e[-+]?[0-9]+)?)"

# sta's own report lines; any other line without a tag fails
RESULT_LINES = {
    "worst slack max": re.compile(r"worst slack max " + NUMBER + r"$"),
    "tns max":         re.compile(r"tns max " + NUMBER + r"$"),
    "worst slack min": re.compile(r"worst slack min " + NUMBER + r"$"),
    "tns min":         re.compile(r"tns min " + NUMBER + r"$"),
    "unannotated":     re.compile(r"Found (\d+) unannotated drivers\.$"),
    "partial":         re.compile(r"Found (\d+) partially unannotated drivers\.$"),
}

# The path search warns once that clk and tck share no period. Every path
# between them is bounded by set_max_delay -ignore_clock_latency and has no
# hold check, so no cycle relation is used; any other warning fails.
ACCEPTED_WARNINGS = ("Warning 1010: No common period was found between clocks clk and tck.",)


class SessionError(Exception):
    pass


# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

def add_arguments(parser):
    # sign-off's own netlists and extraction, with max RC at slow and min RC at fast
    parser.add_argument("--top-netlist", default="build/signoff/roi_top/layout/final.v")
    parser.add_argument("--lane-netlist", default="build/signoff/roi_lane/layout/final.v")
    parser.add_argument("--top-spef", default="build/signoff/roi_top/parasitics/{corner}.spef",
                        help="{corner} stands for sign-off's corner name, slow_1p08V_125C or fast_1p32V_m40C")
    parser.add_argument("--lane-spef", default="build/signoff/roi_lane/parasitics/{corner}.spef",
                        help="{corner} stands for sign-off's corner name, slow_1p08V_125C or fast_1p32V_m40C")
    parser.add_argument("--no-spef", action="store_true", help="wires without parasitics (estimate)")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--out", default="build/stascripts/flat")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--reuse", action="store_true",
                        help="read the logs of an earlier run on the same inputs")
    parser.add_argument("--require-met", action="store_true")


def session_inputs(args, corner):
    inputs = {"FLAT_TOP_NETLIST": args.top_netlist, "FLAT_LANE_NETLIST": args.lane_netlist}
    if not args.no_spef:
        inputs["FLAT_TOP_SPEF"] = args.top_spef.format(corner=CORNER_NAMES[corner])
        inputs["FLAT_LANE_SPEF"] = args.lane_spef.format(corner=CORNER_NAMES[corner])
    return inputs


def stamp(inputs):
    """One header line per input file, so that a stale log is never reused."""
    lines = []
    for name, path in sorted(inputs.items()):
        state = os.stat(path)
        lines.append(f"input: {name} {path} {state.st_size} {int(state.st_mtime)}")
    for path in (SESSION, TIMING, Path("constraints/roi_top.sdc"), Path("constraints/roi_modes.sdc")):
        lines.append(f"input: script {path} {path.stat().st_size} {int(path.stat().st_mtime)}")
    return lines


def run_session(args, mode, corner):
    inputs = session_inputs(args, corner)
    missing = [path for path in inputs.values() if not Path(path).is_file()]
    if missing:
        raise SessionError(f"{mode}/{corner}: missing {' '.join(missing)}")
    header = stamp(inputs)
    log = Path(args.out) / f"{mode}_{corner}.log"
    if args.reuse:
        if not log.is_file():
            raise SessionError(f"{mode}/{corner}: no log {log} to reuse")
        lines = log.read_text().splitlines()
        if lines[:len(header)] != header:
            raise SessionError(f"{mode}/{corner}: {log} was made from other inputs")
        return parse(lines[len(header):], mode, corner)
    environment = dict(os.environ, SIGNOFF_MODE=mode, FLAT_CORNER=corner, **inputs)
    result = subprocess.run(["sta", "-no_splash", "-exit", str(SESSION)], env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text("\n".join(header) + "\n" + result.stdout)
    if result.returncode != 0:
        raise SessionError(f"{mode}/{corner}: sta exited {result.returncode}, see {log}")
    return parse(result.stdout.splitlines(), mode, corner)


def check_annotation(args, mode, corner, session):
    """Every loaded net annotated; a driver without a net or a load needs none."""
    drivers = session["drivers"]
    if args.no_spef:
        if session["listing"] != "skipped":
            raise SessionError(f"{mode}/{corner}: drivers listed in a run without parasitics")
        return session
    if session["listing"] != "end":
        raise SessionError(f"{mode}/{corner}: unannotated drivers not listed")
    listed = len(drivers["unconnected"]) + len(drivers["unloaded"]) + len(drivers["loaded"])
    if listed != session["annotation"]["unannotated"] or len(drivers["partial"]) != session["annotation"]["partial"]:
        raise SessionError(f"{mode}/{corner}: {listed} and {len(drivers['partial'])} drivers listed, sta found "
                           f"{session['annotation']['unannotated']} and {session['annotation']['partial']}")
    missing = drivers["loaded"] + drivers["partial"]
    if missing:
        names = ", ".join(missing[:8]) + (f" and {len(missing) - 8} more" if len(missing) > 8 else "")
        raise SessionError(f"{mode}/{corner}: {len(drivers['loaded'])} loaded nets without parasitics and "
                           f"{len(drivers['partial'])} partly annotated, at {names}")
    return session


def run_sessions(args):
    Path(args.out).mkdir(parents=True, exist_ok=True)
    jobs = max(1, min(args.jobs, 3))
    pairs = [(mode, corner) for mode in args.modes for corner in args.corners]
    results = {}
    failures = []
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        futures = {pool.submit(run_session, args, mode, corner): (mode, corner) for mode, corner in pairs}
        for future in concurrent.futures.as_completed(futures):
            try:
                results[futures[future]] = check_annotation(args, *futures[future], future.result())
            except SessionError as error:
                failures.append(str(error))
    return results, failures


# ------------------------------------------------------------------------------
# Parsing
# ------------------------------------------------------------------------------

def parse(lines, mode, corner):
    try:
        return parse_lines(lines, mode, corner)
    except SessionError as error:
        raise SessionError(f"{mode}/{corner}: {error}")


def parse_lines(lines, mode, corner):
    session = {"sinks": [], "lane_clocks": {}, "figures": {}, "annotation": {}, "listing": None,
               "worst": {}, "internal": {},
               "drivers": {name: [] for name in DRIVER_CLASSES}}
    section = None
    for line in lines:
        line = line.strip()
        if not line:
            continue
        if line.startswith("flat: "):
            words = line.split()[1:]
            if words[0] in ("setup", "hold"):
                section = words[0]
            elif words[0] == "session":
                if words[1:] != ["mode", mode, "corner", corner]:
                    raise SessionError(f"log is of {' '.join(words[1:])}")
            elif words[0] == "cells":
                session["cells"] = int(words[1])
            elif words[0] == "registers":
                session["registers"] = dict(zip(["all"] + words[2::2], [int(w) for w in words[1::2]]))
            elif words[0] == "sink":
                session["sinks"].append((words[1], words[2], number(words[3], line), number(words[4], line)))
            elif words[0] == "lane_clock":
                session["lane_clocks"][words[1]] = (number(words[2], line), number(words[3], line))
            elif words[0] == "end":
                session["end"] = True
            elif words[0] in ("worst", "internal") and len(words) == 5 and words[1] in ("setup", "hold"):
                session[words[0]][words[1]] = (number(words[2], line), words[3], words[4])
            elif words[0] == "driver" and len(words) == 4 and words[1] in DRIVER_CLASSES:
                session["drivers"][words[1]].append(words[2])
            elif words[0] == "annotation" and words[1:] in (["end"], ["skipped"]):
                session["listing"] = words[1]
            else:
                raise SessionError(f"unparsed line: {line}")
            continue
        if line in ACCEPTED_WARNINGS:
            continue
        for key, pattern in RESULT_LINES.items():
            match = pattern.match(line)
            if match:
                value = float(match.group(1))
                if key in ("unannotated", "partial"):
                    session["annotation"][key] = int(value)
                elif section is None:
                    raise SessionError(f"slack before its section: {line}")
                else:
                    kind = "wns" if key.startswith("worst") else "tns"
                    session["figures"][f"{section}_{kind}"] = value
                break
        else:
            raise SessionError(f"unparsed line: {line}")
    missing = [figure for figure in FIGURES if figure not in session["figures"]]
    missing += [f"{kind} {check}" for kind in ("worst", "internal") for check in ("setup", "hold")
                if check not in session[kind]]
    if missing or "end" not in session or len(session["annotation"]) != 2:
        raise SessionError(f"report incomplete (missing {missing or 'end'})")
    return session


def number(text, line):
    try:
        value = float(text)
    except ValueError:
        raise SessionError(f"not a number in: {line}")
    if abs(value) > 1e6:
        raise SessionError(f"no arrival in: {line}")
    return value


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    add_arguments(parser)
    args = parser.parse_args()
    results, failures = run_sessions(args)

    print(f"{'mode':8} {'corner':6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>10} {'hold TNS':>11} "
          f"{'reg setup':>10} {'reg hold':>10} {'unannotated':>11} {'no load':>7}")
    misses = []
    for mode in args.modes:
        for corner in args.corners:
            if (mode, corner) not in results:
                print(f"{mode:8} {corner:6} {'missing':>10}")
                continue
            session = results[(mode, corner)]
            figures = session["figures"]
            drivers = session["drivers"]
            unannotated = len(drivers["loaded"]) + len(drivers["partial"])
            idle = len(drivers["unconnected"]) + len(drivers["unloaded"])
            internal = session["internal"]
            print(f"{mode:8} {corner:6} {figures['setup_wns']:10.3f} {figures['setup_tns']:11.3f} "
                  f"{figures['hold_wns']:10.3f} {figures['hold_tns']:11.3f} {internal['setup'][0]:10.3f} "
                  f"{internal['hold'][0]:10.3f} {unannotated:11d} {idle:7d}")
            for check in ("setup", "hold"):
                if figures[f"{check}_wns"] < 0:
                    start, end = session["worst"][check][1:]
                    misses.append(f"{mode}/{corner} {check}_wns {figures[f'{check}_wns']:.3f} ns, {start} to {end}")
    print("units: ns; netlists", args.top_netlist, args.lane_netlist,
          "without parasitics (estimate)" if args.no_spef else f"with {args.top_spef} and {args.lane_spef}")
    print("reg setup, reg hold: worst register-to-register slack, which leaves out the port budgets that the")
    print("SDC counts from the mean clock arrival over both levels' registers")
    print("unannotated: loaded nets without parasitics; no load: drivers without a net or a load")

    for failure in sorted(failures):
        print("FAIL ", failure)
    for miss in misses:
        print("MISS ", miss)
    if failures or (args.require_met and misses):
        sys.exit(1)


if __name__ == "__main__":
    main()
