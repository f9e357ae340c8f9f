#!/usr/bin/env python3
# ==============================================================================
# handoff_views.py    Read-back check of the hand-off timing views
# ==============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

DESIGN       = "roi_top"
SESSION      = Path(__file__).with_name("handoff_view_check.tcl")
CORNERS      = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
# sign-off's corner names
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
# largest difference from sign-off's slack (ns). sta derates no driving cell,
# which leaves 5% of 0.14 ns (sg13g2_buf_2 at tck) on each side of a path.
TOLERANCE    = 0.025
CHAINS       = 36
# probed ports beside the chains, with their clocks
INPUTS       = {"dl_valid": "clk", "tdi": "tck"}
OUTPUTS      = {"ul_valid": "clk", "tdo": "tck", **{f"ul_data[{bit}]": "clk" for bit in range(64)}}
# Sign-off reports the worst path of each endpoint. tdi's endpoints also
# take paths inside the TAP, so its own is not always listed.
NOT_COMPARED = {"tdi"}
# modes whose views time the scan inputs
SCAN_TIMED   = {"shift": True, "capture": False, "func": False}


class CheckError(Exception):
    pass


def view_file(directory, mode, corner, early=False):
    name = f"{DESIGN}_{corner}" if mode == "func" else f"{DESIGN}_{mode}_{corner}"
    return Path(directory) / f"{name}{'_early' if early else ''}.lib"


# ------------------------------------------------------------------------------
# Inputs of a session
# ------------------------------------------------------------------------------

def liberty_ports(text):
    """Ports of the view's cell as (name, direction, (msb, lsb) or None)."""
    types = {}
    for match in re.finditer(r'type \("(\w+)"\) \{(.*?)\}', text, re.S):
        bounds = re.search(r"bit_from : (\d+);\s*bit_to : (\d+);", match.group(2))
        if bounds:
            types[match.group(1)] = (int(bounds.group(1)), int(bounds.group(2)))
    ports = []
    lines = text.splitlines()
    for index, line in enumerate(lines):
        match = re.match(r'^    (pin|bus)\("(\w+)"\) \{$', line)
        if not match:
            continue
        kind, name = match.groups()
        direction = None
        bus_type = None
        for body in lines[index + 1:index + 6]:
            found = re.match(r"^\s+direction : (\w+);", body)
            if found:
                direction = found.group(1)
            found = re.match(r"^\s+bus_type : (\w+);", body)
            if found:
                bus_type = found.group(1)
        if direction not in ("input", "output") or (kind == "bus" and bus_type not in types):
            raise CheckError(f"port {name}: direction {direction}, bus type {bus_type}")
        ports.append((name, direction, types[bus_type] if kind == "bus" else None))
    if not ports:
        raise CheckError("no ports found")
    return ports


def write_wrapper(ports, path):
    names = ", ".join(name for name, _, _ in ports)
    lines = [f"module {DESIGN}_check ({names});"]
    for name, direction, width in ports:
        bits = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  {direction} {bits}{name};")
    connections = ", ".join(f".{name}({name})" for name, _, _ in ports)
    lines.append(f"  {DESIGN} u_block ({connections});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def mode_constraints(directory, mode):
    """Clock periods and output loads from the mode's hand-off constraints."""
    sdc = Path(directory) / f"{DESIGN}_{mode}.sdc"
    if not sdc.is_file():
        raise CheckError(f"no constraints {sdc}")
    text = sdc.read_text()
    periods = {name: float(period) for name, period in re.findall(r"create_clock -name (\w+) -period ([0-9.]+)", text)}
    loads = {port: float(load) for load, port in
             re.findall(r"set_load -pin_load ([0-9.]+) \[get_ports \{(\S+)\}\]", text)}
    if set(periods) != {"clk", "tck"}:
        raise CheckError(f"{sdc}: clocks {sorted(periods)}")
    return periods, loads


def library_corner(text):
    voltage = re.search(r"nom_voltage\s*:\s*(-?[0-9.]+);", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+);", text)
    if not voltage or not temperature:
        raise CheckError("no nom_voltage or nom_temperature")
    return float(voltage.group(1)), float(temperature.group(1))


# ------------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------------

def run_sta(environment, log):
    result = subprocess.run(["sta", "-no_init", "-exit", str(SESSION)], env=environment,
                            capture_output=True, text=True, timeout=600)
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"sta exited {result.returncode}, see {log}")
    for line in (result.stdout + result.stderr).splitlines():
        if re.search(r"warning|error", line, re.I) and not line.startswith("probe "):
            raise CheckError(f"sta: {line.strip()} (see {log})")
    return result


def probes(result):
    """Probe lines as (kind, port, side, figures in ns or None)."""
    found = []
    for line in result.stdout.splitlines():
        if line.startswith("probe ") and not line.startswith("probe insertion "):
            words = line.split()
            if words[4:] == ["none"]:
                figures = None
            elif len(words) == 7:
                figures = dict(zip(("slack", "margin", "arrival"), (float(word) * 1e9 for word in words[4:])))
            else:
                raise CheckError(f"unparsed line '{line}'")
            found.append((words[1], words[2], words[3], figures))
    return found


def run_session(directory, work, mode, corner):
    view = view_file(directory, mode, corner)
    early = view_file(directory, mode, corner, early=True)
    for path in (view, early):
        if not path.is_file():
            raise CheckError(f"no view {path}")
    text = view.read_text()
    ports = liberty_ports(text)
    wrapper = work / f"{mode}_{corner}_wrapper.v"
    write_wrapper(ports, wrapper)
    periods, loads = mode_constraints(directory, mode)

    inputs = dict(INPUTS, **{f"scan_in[{chain}]": "clk" for chain in range(CHAINS)})
    outputs = dict(OUTPUTS, **{f"scan_out[{chain}]": "clk" for chain in range(CHAINS)})
    for port in outputs:
        if port not in loads:
            raise CheckError(f"no load for {port} in the {mode} constraints")
    environment = dict(
        os.environ,
        CHECK_STEP="arcs",
        CHECK_VIEW=str(view),
        CHECK_EARLY_VIEW=str(early),
        CHECK_WRAPPER=str(wrapper),
        CHECK_TOP=f"{DESIGN}_check",
        CHECK_CLK_PERIOD=str(periods["clk"]),
        CHECK_TCK_PERIOD=str(periods["tck"]),
        CHECK_INPUTS=" ".join(f"{{{port}}} {clock}" for port, clock in inputs.items()),
        CHECK_OUTPUTS=" ".join(f"{{{port}}} {clock} {loads[port]}" for port, clock in outputs.items()),
    )
    log = work / f"{mode}_{corner}_arcs.log"
    result = run_sta(environment, log)

    arcs = {"corner": library_corner(text), "periods": periods, "insertion": {},
            "setup": {}, "hold": {}, "output_max": {}, "output_min": {}}
    for line in result.stdout.splitlines():
        if line.startswith("probe insertion "):
            _, _, clock, edge, low, high = line.split()
            arcs["insertion"][edge] = (float(low), float(high))
    for kind, port, side, figures in probes(result):
        if figures is None:
            continue
        if kind in ("setup", "hold"):
            arcs[kind][port] = figures["margin"]
        else:
            arcs[f"output_{side}"][port] = figures["arrival"]
    if set(arcs["insertion"]) != {"rise", "fall"}:
        raise CheckError(f"clk insertion not read (see {log})")
    return arcs


# ------------------------------------------------------------------------------
# Sign-off's reports
# ------------------------------------------------------------------------------

def read_signoff(signoff, mode, corner):
    """Constraints as read, reference latencies, clock sinks and slacks of one session."""
    facts = Path(signoff) / "timing" / mode / SIGNOFF_CORNERS[corner] / "sta.tsv"
    if not facts.is_file():
        raise CheckError(f"no sign-off report {facts}")
    found = {"delays": {}, "drivers": {}, "loads": {}, "uncertainty": {}, "derate": {},
             "references": {}, "sinks": [], "slack": {}}
    for line in facts.read_text().splitlines():
        words = line.split("\t")
        if words[0] == "sdc" and words[1] in ("set_input_delay", "set_output_delay"):
            port = words[-1].removeprefix("ports:")
            clock = words[words.index("-clock") + 1].removeprefix("clocks:")
            edge = "fall" if "-clock_fall" in words else "rise"
            sides = [side for side in ("min", "max") if f"-{side}" in words] or ["min", "max"]
            for side in sides:
                found["delays"][(port, side)] = (words[1].split("_")[1], clock, edge, float(words[2]),
                                                 "-reference_pin" in words)
        elif words[0] == "sdc" and words[1] == "set_driving_cell":
            port = words[-1].removeprefix("ports:")
            found["drivers"][port] = (words[words.index("-lib_cell") + 1], words[words.index("-pin") + 1])
        elif words[0] == "sdc" and words[1] == "set_load":
            found["loads"][words[-1].removeprefix("ports:")] = float(words[-2]) / 1000
        elif words[0] == "sdc" and words[1] == "set_clock_uncertainty":
            found["uncertainty"].setdefault(words[4], {})[words[2].lstrip("-")] = float(words[3])
        elif words[0] == "sdc" and words[1] == "set_timing_derate":
            found["derate"][words[2].lstrip("-")] = float(words[3])
        elif words[0] == "reference":
            found["references"][words[1]] = float(words[3])
        elif words[0] == "sink" and words[1] == "clk":
            found["sinks"].append(float(words[3]))
        elif words[0] == "slack" and words[2] in ("setup", "hold", "output setup", "output hold"):
            side, check, value, end, start = words[1], words[2], float(words[4]), words[5], words[6]
            port = end if check.startswith("output") else start
            key = (port, side)
            found["slack"][key] = min(value, found["slack"].get(key, value))
    for part in ("delays", "drivers", "uncertainty", "references", "sinks", "slack"):
        if not found[part]:
            raise CheckError(f"{facts}: no {part}")
    if set(found["derate"]) != {"early", "late"}:
        raise CheckError(f"{facts}: derates {found['derate']}")
    return found


def run_budgets(directory, work, mode, corner, cells, signoff):
    """Slack of the view at sign-off's port budgets, and each port's budget edge."""
    view = view_file(directory, mode, corner)
    early = view_file(directory, mode, corner, early=True)
    wrapper = work / f"{mode}_{corner}_wrapper.v"
    periods, _ = mode_constraints(directory, mode)
    ports = [port for port in list(INPUTS) + list(OUTPUTS) if port not in NOT_COMPARED]
    ports += [f"scan_{kind}[{chain}]" for kind in ("in", "out") for chain in range(CHAINS)]
    delays = []
    for port in ports:
        for side in ("max", "min"):
            if (port, side) not in signoff["delays"]:
                raise CheckError(f"no sign-off budget for {port} {side}")
            direction, clock, edge, value, referenced = signoff["delays"][(port, side)]
            if not referenced:
                raise CheckError(f"sign-off's budget for {port} {side} has no reference pin")
            # Sign-off counts from the reference register's arrival, late for
            # max and early for min. Its report gives the mean rising arrival.
            latency = signoff["references"][clock] * signoff["derate"]["late" if side == "max" else "early"]
            delay = value + latency if direction == "input" else value - latency
            delays.append((port, direction, clock, edge, side, delay))
    drivers = {port: signoff["drivers"][port] for port in ["clk", "tck"] + ports if port in signoff["drivers"]}
    environment = dict(
        os.environ,
        CHECK_STEP="budgets",
        CHECK_CELLS=str(cells),
        CHECK_VIEW=str(view),
        CHECK_EARLY_VIEW=str(early),
        CHECK_WRAPPER=str(wrapper),
        CHECK_TOP=f"{DESIGN}_check",
        CHECK_CLK_PERIOD=str(periods["clk"]),
        CHECK_TCK_PERIOD=str(periods["tck"]),
        CHECK_DERATES=f"{signoff['derate']['early']} {signoff['derate']['late']}",
        CHECK_UNCERTAINTY=" ".join(f"{clock} {values['setup']} {values['hold']}"
                                   for clock, values in signoff["uncertainty"].items()),
        CHECK_DRIVERS=" ".join(f"{{{port}}} {cell} {pin}" for port, (cell, pin) in drivers.items()),
        CHECK_LOADS=" ".join(f"{{{port}}} {load}" for port, load in signoff["loads"].items() if port in ports),
        CHECK_DELAYS=" ".join(f"{{{port}}} {direction} {clock} {edge} {side} {delay:.6f}"
                              for port, direction, clock, edge, side, delay in delays),
    )
    result = run_sta(environment, work / f"{mode}_{corner}_budgets.log")
    slack = {}
    for kind, port, side, figures in probes(result):
        if figures is not None:
            slack[(port, side)] = figures["slack"]
    edges = {port: edge for port, _, _, edge, _, _ in delays}
    return slack, edges


def judge_signoff(mode, corner, arcs, slack, edges, signoff, figure):
    """Differences from sign-off's slack, and the view's insertion against its clock sinks."""
    problems = []
    rows = []
    relative = {}
    gaps = {}
    for (port, side), value in sorted(slack.items()):
        if (port, side) not in signoff["slack"]:
            problems.append(f"{port} {side}: slack {value:.3f} ns in the view, none in sign-off")
            continue
        difference = value - signoff["slack"][(port, side)]
        rows.append((port, side, value, signoff["slack"][(port, side)], difference))
        if port in OUTPUTS or port.startswith("scan_out"):
            if edges[port] == "fall":
                relative.setdefault(side, []).append((difference, port))
            elif abs(difference) > TOLERANCE:
                problems.append(f"{port} {side}: slack {value:.3f} ns in the view, "
                                f"{signoff['slack'][(port, side)]:.3f} ns in sign-off")
        else:
            gaps.setdefault(port, {})[side] = difference

    # At an input the view lacks the derates of the block's own clock and data
    # paths, which take the same share from setup and from hold, so the view
    # has the more slack, by the same amount in both.
    for port, sides in sorted(gaps.items()):
        if set(sides) != {"max", "min"}:
            problems.append(f"{port}: slack of {sorted(sides)} only")
            continue
        if min(sides.values()) < -TOLERANCE or abs(sides["max"] - sides["min"]) > 2 * TOLERANCE:
            problems.append(f"{port}: the view has {sides['max']:.3f} ns more setup slack and "
                            f"{sides['min']:.3f} ns more hold slack than sign-off")
    for key in signoff["slack"]:
        if key[0] in edges and key not in slack:
            problems.append(f"{key[0]} {key[1]}: slack in sign-off, none in the view")

    # Sign-off counts a falling-edge budget from the reference register's
    # falling arrival, which its report does not give, so only the spread of
    # the differences over those ports is judged.
    for side, differences in sorted(relative.items()):
        spread = max(differences)[0] - min(differences)[0]
        rows.append((f"spread over {len(differences)}", side, None, None, spread))
        if spread > TOLERANCE:
            problems.append(f"falling-edge outputs {side}: differences spread {spread:.3f} ns, "
                            f"{min(differences)[1]} to {max(differences)[1]}")

    low = min(value[0] for value in arcs["insertion"].values())
    high = max(value[1] for value in arcs["insertion"].values())
    earliest, latest = min(signoff["sinks"]), max(signoff["sinks"])
    rows.append(("clk sinks", "range", earliest, latest, None))
    if earliest < low - TOLERANCE or latest > high + TOLERANCE or not low <= figure <= high:
        problems.append(f"clk: sign-off's sinks {earliest:.3f} to {latest:.3f} ns (mean {figure:.3f}) "
                        f"outside the view's clock tree paths {low:.3f} to {high:.3f} ns")
    return problems, rows


# ------------------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------------------

def judge_view(mode, corner, arcs):
    problems = []
    voltage, temperature = arcs["corner"]
    if (voltage, temperature) != CORNERS[corner]:
        problems.append(f"library at {voltage} V, {temperature} C, not the {corner} corner")
    for edge, (low, high) in arcs["insertion"].items():
        if low > high:
            problems.append(f"clk {edge} insertion min {low:.3f} over max {high:.3f}")
    chains_in = [f"scan_in[{chain}]" for chain in range(CHAINS)]
    chains_out = [f"scan_out[{chain}]" for chain in range(CHAINS)]
    for kind in ("setup", "hold"):
        found = [port for port in chains_in if port in arcs[kind]]
        if SCAN_TIMED[mode] and len(found) != CHAINS:
            problems.append(f"{kind} arcs on {len(found)} of {CHAINS} scan inputs")
        if not SCAN_TIMED[mode] and found:
            problems.append(f"{kind} arcs on {len(found)} scan inputs, none expected")
        for port, clock in INPUTS.items():
            if port not in arcs[kind]:
                problems.append(f"no {kind} arc at {port}")
    for side in ("output_max", "output_min"):
        missing = [port for port in chains_out + list(OUTPUTS) if port not in arcs[side]]
        if missing:
            problems.append(f"no {side} arc at {len(missing)} outputs ({missing[0]} first)")
    return problems


def judge_corners(views):
    """A slower corner has the longer arcs in every mode."""
    problems = []
    for mode in sorted({mode for mode, _ in views}):
        corners = [corner for corner in CORNERS if (mode, corner) in views]
        for slower, faster in zip(corners, corners[1:]):
            slow_arcs = views[(mode, slower)]
            fast_arcs = views[(mode, faster)]
            pairs = [("clk insertion max", slow_arcs["insertion"]["rise"][1], fast_arcs["insertion"]["rise"][1])]
            for port in fast_arcs["output_max"]:
                if port in slow_arcs["output_max"]:
                    pairs.append((f"{port} output", slow_arcs["output_max"][port], fast_arcs["output_max"][port]))
            reversed_pairs = [pair for pair in pairs if pair[1] <= pair[2]]
            if reversed_pairs:
                name, slow_value, fast_value = reversed_pairs[0]
                problems.append(f"{mode}: {len(reversed_pairs)} of {len(pairs)} arcs not longer at {slower} than at "
                                f"{faster}, first {name} {slow_value:.3f} and {fast_value:.3f} ns")
    return problems


def worst(values, pick):
    if not values:
        return None, None
    port = pick(values, key=values.get)
    return port, values[port]


def summary_line(mode, corner, arcs):
    _, setup = worst({port: value for port, value in arcs["setup"].items() if port.startswith("scan_in")}, max)
    _, hold = worst({port: value for port, value in arcs["hold"].items() if port.startswith("scan_in")}, max)
    _, out_max = worst({port: value for port, value in arcs["output_max"].items()
                               if port.startswith("scan_out")}, max)
    _, out_min = worst({port: value for port, value in arcs["output_min"].items() if port.startswith("scan_out")}, min)
    low = min(value[0] for value in arcs["insertion"].values())
    high = max(value[1] for value in arcs["insertion"].values())

    def text(value):
        return f"{value:8.3f}" if value is not None else f"{'--':>8}"
    return (f"{mode:8} {corner:5} {low:8.3f} {high:8.3f} {text(setup)} {text(hold)} "
            f"{text(out_max)} {text(out_min)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--work", required=True)
    parser.add_argument("--views", nargs="+", required=True, metavar="MODE:CORNER")
    parser.add_argument("--signoff", help="sign-off's folder of the same databases, to compare with")
    parser.add_argument("--cells", nargs="+", default=[], metavar="CORNER=LIBERTY",
                        help="standard cells for the driving cells, with --signoff")
    arguments = parser.parse_args()
    cells = dict(item.split("=", 1) for item in arguments.cells)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    views = {}
    failures = []
    for item in arguments.views:
        mode, corner = item.split(":")
        if mode not in SCAN_TIMED or corner not in CORNERS:
            sys.exit(f"handoff_views: unknown view {item}")
        try:
            views[(mode, corner)] = run_session(arguments.dir, work, mode, corner)
        except CheckError as error:
            failures.append(f"{mode}/{corner}: {error}")
            continue
        failures += [f"{mode}/{corner}: {problem}" for problem in judge_view(mode, corner, views[(mode, corner)])]
    failures += judge_corners(views)

    compared = {}
    if arguments.signoff:
        report = Path(arguments.signoff) / "report.json"
        if not report.is_file():
            sys.exit(f"handoff_views: FAIL no sign-off report {report}")
        figures = json.loads(report.read_text())["figures"]
        for mode, corner in views:
            name = f"clock_arrival_clk_{mode}_{SIGNOFF_CORNERS[corner]}_ns"
            try:
                if corner not in cells:
                    raise CheckError(f"no standard cells given for {corner}")
                if name not in figures:
                    raise CheckError(f"no figure {name} in {report}")
                signoff = read_signoff(arguments.signoff, mode, corner)
                slack, edges = run_budgets(arguments.dir, work, mode, corner, cells[corner], signoff)
                problems, rows = judge_signoff(mode, corner, views[(mode, corner)], slack, edges, signoff,
                                               figures[name])
            except CheckError as error:
                failures.append(f"{mode}/{corner} against sign-off: {error}")
                continue
            compared[(mode, corner)] = rows
            failures += [f"{mode}/{corner} against sign-off: {problem}" for problem in problems]

    print(f"{'mode':8} {'corner':5} {'clk min':>8} {'clk max':>8} {'setup':>8} {'hold':>8} "
          f"{'out max':>8} {'out min':>8}")
    for (mode, corner), arcs in views.items():
        print(summary_line(mode, corner, arcs))
    print("units: ns at the block's pins; clk min and max: clock tree paths as read back, without derates;")
    print("setup, hold: worst scan_in arc; out max, out min: latest and earliest scan_out clock-to-output")
    if compared:
        print()
        print(f"{'mode':8} {'corner':5} {'port':24} {'side':5} {'view':>8} {'sign-off':>8} {'diff':>7}")
    for (mode, corner), rows in compared.items():
        worst_rows = {}
        for row in rows:
            group = re.sub(r"\[\d+\]$", "", row[0])
            key = (group, row[1])
            if row[4] is None or key not in worst_rows or abs(row[4]) > abs(worst_rows[key][4] or 0):
                worst_rows[key] = row
        for port, side, view_value, signoff_value, difference in worst_rows.values():
            def text(value, width, digits=3):
                return f"{value:{width}.{digits}f}" if value is not None else f"{'--':>{width}}"
            print(f"{mode:8} {corner:5} {port:24} {side:5} {text(view_value, 8)} {text(signoff_value, 8)} "
                  f"{text(difference, 7)}")
    if compared:
        print("slack in ns at sign-off's budgets; each group shows its largest difference; for the falling-edge")
        print("outputs the spread of the differences; clk sinks: sign-off's earliest and latest register arrival")
    for failure in failures:
        print(f"handoff_views: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"handoff_views: {len(views)} views read back, {len(compared)} compared with sign-off")


if __name__ == "__main__":
    main()
