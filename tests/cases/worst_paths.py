#!/usr/bin/env python3
# ==============================================================================
# worst_paths.py    Worst setup and hold endpoints of both signed-off levels
# ==============================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
from pathlib import Path

SESSION = Path(__file__).with_name("worst_paths.tcl")
COUNT   = 5
DIGITS  = 4

LEVELS = {
    "lane": ("roi_lane", ["func", "shift", "capture", "bist"]),
    "top":  ("roi_top",  ["func", "shift", "capture", "bist", "tap"]),
}

# setup at the slow corner, hold at the fast corner, as the targets ask
CHECKS = {
    "setup": ("max", "slow_1p08V_125C"),
    "hold":  ("min", "fast_1p32V_m40C"),
}

# what sign-off's session of a mode and corner read, from its sta.tcl
INPUTS     = ("odb", "libs", "spef", "sdc", "vars", "root", "held_back")
SETTING    = re.compile(r"^set ::so::(\w+) (.*)$")
QUOTED     = re.compile(r'^"([^"\\$\[\]]*)"$')
QUOTED_ALL = re.compile(r'"([^"\\$\[\]]*)"')

END_FIELDS = ("check", "slack", "startpoint", "endpoint", "cell", "cell_type", "cell_delay",
              "net", "net_delay", "launch", "capture", "margin", "crpr")
NUMBERS    = ("slack", "cell_delay", "net_delay", "launch", "capture", "margin", "crpr")


# the tool's own lines that a session may print: the SRAM views' cells, which
# have no LEF master in a database that holds the macros as blocks, and the
# two asynchronous clocks
ACCEPTED = ("[WARNING ORD-2056] The following 1 liberty cell(s) do not have LEF masters and will be marked as dont-use:",
            "[WARNING STA-1010] No common period was found between clocks clk and tck.")


class Failure(Exception):
    pass


# ------------------------------------------------------------------------------
# Sign-off's inputs
# ------------------------------------------------------------------------------

def tcl_value(text, where):
    if text.startswith("[list ") and text.endswith("]"):
        inner = text[len("[list "):-1]
        if QUOTED_ALL.sub("", inner).strip():
            raise Failure(f"{where}: unparsed list {text}")
        return QUOTED_ALL.findall(inner)
    match = QUOTED.match(text)
    if not match:
        raise Failure(f"{where}: unparsed value {text}")
    return match.group(1)


def signoff_inputs(script):
    if not script.is_file():
        raise Failure(f"no sign-off session {script}")
    found = {}
    for line in script.read_text().splitlines():
        match = SETTING.match(line)
        if match and match.group(1) in INPUTS:
            found[match.group(1)] = tcl_value(match.group(2), script)
    missing = [name for name in INPUTS if name not in found]
    if missing:
        raise Failure(f"{script}: no {', '.join(missing)}")
    if found["held_back"]:
        raise Failure(f"{script}: sign-off held back {found['held_back']}, which this session does not")
    return found


# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

def run_session(args, level, mode, check):
    block = LEVELS[level][0]
    side, corner = CHECKS[check]
    where = f"{block} {mode} {check}"
    folder = Path(args.signoff) / block / "timing" / mode / corner
    inputs = signoff_inputs(folder / "sta.tcl")
    variables = dict(zip(inputs["vars"][0::2], inputs["vars"][1::2]))
    if variables.get("SIGNOFF_MODE") != mode or variables.get("SIGNOFF_CORNER") != corner:
        raise Failure(f"{where}: sign-off's session is of {variables}")

    spef = args.spef or inputs["spef"]
    files = [inputs["odb"], spef] + inputs["libs"] + [str(Path(inputs["root"]) / sdc) for sdc in inputs["sdc"]]
    missing = [path for path in files if not Path(path).is_file()]
    if missing:
        raise Failure(f"{where}: missing {' '.join(missing)}")

    environment = dict(os.environ,
                       WORST_LIBS=" ".join("{" + lib + "}" for lib in inputs["libs"]),
                       WORST_ODB=inputs["odb"], WORST_SPEF=spef,
                       WORST_SDC=" ".join("{" + sdc + "}" for sdc in inputs["sdc"]),
                       WORST_VARS=" ".join(inputs["vars"]), WORST_ROOT=inputs["root"],
                       WORST_SIDE=side, WORST_COUNT=str(COUNT), WORST_FROM=args.start or "",
                       WORST_REPORT=str(Path(args.out) / f"{block}_{mode}_{check}.rpt"))
    log = Path(args.out) / f"{block}_{mode}_{check}.log"
    started = time.monotonic()
    try:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(SESSION.resolve())],
                                cwd=args.out, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"{where}: openroad ran past {args.timeout} s")
    except FileNotFoundError:
        raise Failure(f"{where}: no openroad")
    seconds = time.monotonic() - started
    log.write_text(result.stdout)
    if result.returncode != 0:
        raise Failure(f"{where}: openroad exited {result.returncode}, see {log}")

    session = parse(result.stdout.splitlines(), mode, corner, side, f"{where} ({log})")
    session["seconds"] = seconds
    session["spef"] = spef
    return session


def parse(lines, mode, corner, side, where):
    session = {"ends": []}
    listing = False
    for line in lines:
        if not line.startswith("worst: "):
            if listing and re.fullmatch(r"  RM_IHPSG13_\w+", line):
                continue
            listing = False
            if line.startswith(ACCEPTED):
                listing = line.startswith(ACCEPTED[0])
                continue
            raise Failure(f"{where}: unparsed line: {line}")
        words = line[len("worst: "):].split("\t") if line.startswith("worst: end\t") else line.split()[1:]
        if words[0] == "session":
            if words[1:] != [mode, corner, side]:
                raise Failure(f"{where}: session of {' '.join(words[1:])}")
            session["session"] = True
        elif words[0] == "worst" and len(words) == 2:
            session["worst"] = number(words[1], line, where)
        elif words[0] == "end" and len(words) == len(END_FIELDS) + 1:
            end = dict(zip(END_FIELDS, words[1:]))
            for field in NUMBERS:
                end[field] = number(end[field], line, where)
            session["ends"].append(end)
        elif words[0] == "end_count" and len(words) == 2:
            session["end_count"] = int(words[1])
        elif words[0] == "done" and len(words) == 1:
            session["done"] = True
        else:
            raise Failure(f"{where}: unparsed line: {line}")
    missing = [key for key in ("session", "worst", "end_count", "done") if key not in session]
    if missing:
        raise Failure(f"{where}: no {', '.join(missing)} line")
    if session["end_count"] != len(session["ends"]) or len(session["ends"]) != COUNT:
        raise Failure(f"{where}: {len(session['ends'])} endpoints listed, {COUNT} wanted")
    return session


def number(text, line, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: not a number in: {line}")


def digits(value, places=DIGITS):
    text = f"{value:.{places}f}"
    return text.lstrip("-") if float(text) == 0 else text


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def end_line(mode, check, end):
    # the report's pessimism line carries its sign: later capture for setup, earlier for hold
    skew = end["capture"] - end["launch"] + end["crpr"]
    cell = f"{end['cell']} ({end['cell_type']}) {end['cell_delay']:.3f}" if end["cell"] != "-" else "- 0.000"
    return (f"{mode:7} {end['check']:12} {digits(end['slack']):>8}  {end['startpoint']} -> {end['endpoint']}  "
            f"cell {cell}  wire {end['net']} {end['net_delay']:.3f}  skew {skew:+.3f}  "
            f"margin {digits(end['margin'], 3)}")


def main():
    parser = argparse.ArgumentParser(description="Five worst setup (slow) and hold (fast) endpoints in every mode, "
                                     "on sign-off's own database, parasitics and constraints")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=list(LEVELS))
    parser.add_argument("--modes", nargs="+", help="a subset of each level's modes")
    parser.add_argument("--checks", nargs="+", default=list(CHECKS), choices=list(CHECKS))
    parser.add_argument("--signoff", default="build/signoff", help="sign-off's output, one folder a level")
    parser.add_argument("--spef", help="a SPEF in place of sign-off's, in every session (one level only)")
    parser.add_argument("--from", dest="start", help="only paths from this port")
    parser.add_argument("--out", default="build/worst_paths")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    if args.spef and len(args.levels) != 1:
        parser.error("--spef needs a single level")
    Path(args.out).mkdir(parents=True, exist_ok=True)
    args.out = str(Path(args.out).resolve())
    if args.spef:
        args.spef = str(Path(args.spef).resolve())

    sessions = []
    for level in args.levels:
        modes = LEVELS[level][1]
        unknown = [mode for mode in args.modes or [] if mode not in modes]
        if unknown:
            parser.error(f"{level} has no mode {' '.join(unknown)}")
        for mode in (args.modes or modes):
            for check in args.checks:
                sessions.append((level, mode, check))

    started = time.monotonic()
    results = {}
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max(1, min(args.jobs, 4))) as pool:
        futures = {pool.submit(run_session, args, *session): session for session in sessions}
        for future in concurrent.futures.as_completed(futures):
            try:
                results[futures[future]] = future.result()
            except Failure as error:
                failures.append(str(error))

    print("units: ns; skew: capture minus launch clock latency as the check counts it, derated, common-path pessimism given back")
    print("cell: largest cell arc on the path, the launching clock-to-output included; wire: largest net arc")
    print("margin: the endpoint's setup or hold time, or the port's external delay")
    for level in args.levels:
        block = LEVELS[level][0]
        for mode in (args.modes or LEVELS[level][1]):
            for check in args.checks:
                if (level, mode, check) not in results:
                    print(f"\n{block} {mode} {check}: not timed")
                    continue
                session = results[(level, mode, check)]
                corner = CHECKS[check][1]
                start = f" from {args.start}" if args.start else ""
                print(f"\n{block} {mode} {check}{start} at {corner}, {session['spef']}, {session['seconds']:.0f} s")
                for end in session["ends"]:
                    print("  " + end_line(mode, check, end))
    print()
    print(f"{len(results)} of {len(sessions)} sessions in {time.monotonic() - started:.0f} s")
    for failure in sorted(failures):
        print("FAIL ", failure)
    if failures:
        sys.exit(1)
    print(f"PASS  five worst endpoints{' from ' + args.start if args.start else ''} of every mode listed")


if __name__ == "__main__":
    main()
