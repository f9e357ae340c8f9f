#!/usr/bin/env python3
# ==============================================================================
# unit_sizes.py    Cells and area by unit, synthesized and placed
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile

LIST_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "placed_cells.tcl")
LANE_CELL = "roi_lane"
LANES = 4

# first estimate of the plan, cells per level
PLAN_CELLS = {"roi_lane": 18000, "roi_top": 12000}

BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+")
TIE = re.compile(r"sg13g2_tie(hi|lo)")
FLOP = re.compile(r"sg13g2_s?dfrbpq?_\d+")
FILL = re.compile(r"sg13g2_fill_\d+")
DECAP = re.compile(r"sg13g2_decap_\d+")
INVERTER = re.compile(r"sg13g2_inv_\d+")
CLONE = re.compile(r"(.+)_\d+")
GATE_CLONE = re.compile(r"clone_\d+_\S+")
PLACED = {"PLACED", "FIRM", "LOCKED", "COVER"}


class SizeError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise SizeError(f"missing file {path}")
    return path


# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

# A unit is a pattern on the instance path. An empty pattern holds the cells
# of the level's own module.
LANE_UNITS = [
    ("Ingest",               r"u_ingest"),
    ("Binner",               r"u_binner"),
    ("SECDED",               r"u_binner/u_encoder|u_readout/g_decode\[\d+\]\.u_secded"),
    ("Banks",                r"u_banks"),
    ("Readout",              r"u_readout"),
    ("ROI match and tables", r"u_readout/u_match"),
    ("Sorter",               r"u_sorter"),
    ("Output",               r"u_out"),
    ("BIST",                 r"u_bist"),
    ("Pin registers",        r""),
]

TOP_UNITS = [
    ("Reset",                r"u_reset"),
    ("Time base",            r"u_timebase"),
    ("Downlink",             r"u_downlink"),
    ("ROI broadcast",        r"u_roi_bcast"),
    ("Frame build",          r"u_frame_build"),
    ("Frame buffer",         r"u_frame_buf"),
    ("Uplink",               r"u_uplink"),
    ("TAP",                  r"u_tap"),
    ("BIST",                 r"u_bist"),
    ("Top level",            r""),
]

OUTSIDE = "Inserted outside units"


def unit_of(units, path):
    # the longest match wins, so a unit inside another takes its own cells
    hierarchy = "/".join(path)
    if not hierarchy:
        return next(name for name, pattern in units if pattern == "")
    best = None
    for name, pattern in units:
        found = re.match(f"(?:{pattern})(?=/|$)", hierarchy) if pattern else None
        if found and (best is None or found.end() > best[0]):
            best = (found.end(), name)
    if best is None:
        raise SizeError(f"instance path {hierarchy} is in no unit")
    return best[1]


# ------------------------------------------------------------------------------
# Liberty areas
# ------------------------------------------------------------------------------
LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
LIBERTY_AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)\s*;")


def read_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(need_file(path)) as liberty:
            for line in liberty:
                found = LIBERTY_CELL.match(line)
                if found:
                    cell = found.group(1)
                    continue
                found = LIBERTY_AREA.match(line)
                if found and cell is not None and cell not in areas:
                    areas[cell] = float(found.group(1))
        if cell is None:
            raise SizeError(f"{path} holds no cell")
    return areas


# ------------------------------------------------------------------------------
# Synthesized netlist
# ------------------------------------------------------------------------------
NAME = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
MODULE_START = re.compile(rf"^module {NAME}\s*\(")
INSTANCE_START = re.compile(rf"^  {NAME}\s+{NAME}\s*\($")
DECLARATION = re.compile(r"^  (input|output|inout|wire)\s.*;$")
CONNECTION = re.compile(r"^    \.[A-Za-z_][A-Za-z0-9_]*\(.*\),?$")
ATTRIBUTE = re.compile(r"^\s*\(\*.*\*\)$")
COMMENT = re.compile(r"^/\*.*\*/$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    modules = {}
    module = None
    in_header = False
    in_instance = False
    with open(need_file(path)) as netlist:
        for number, line in enumerate(netlist, 1):
            line = line.rstrip("\n")
            if in_header:
                in_header = not line.endswith(");")
                continue
            if not line.strip() or ATTRIBUTE.match(line):
                continue
            if module is None:
                found = MODULE_START.match(line)
                if found:
                    module = []
                    modules[plain(found.group(1))] = module
                    in_header = not line.endswith(");")
                elif not COMMENT.match(line):
                    raise SizeError(f"{path}:{number}: unparsed line: {line[:80]}")
                continue
            if in_instance:
                if line == "  );":
                    in_instance = False
                elif not CONNECTION.match(line):
                    raise SizeError(f"{path}:{number}: unparsed line: {line[:80]}")
                continue
            found = INSTANCE_START.match(line)
            if found:
                module.append((plain(found.group(1)), plain(found.group(2))))
                in_instance = True
            elif line == "endmodule":
                module = None
            elif not DECLARATION.match(line):
                raise SizeError(f"{path}:{number}: unparsed line: {line[:80]}")
    if module is not None or in_instance or in_header:
        raise SizeError(f"{path}: ends inside a module")
    if not modules:
        raise SizeError(f"{path}: no module")
    return modules


def flatten(modules, top, areas, path=()):
    # leaf cells as (path, name, master), lanes as masters named LANE_CELL
    leaves = []
    for master, name in modules[top]:
        if master in modules:
            leaves += flatten(modules, master, areas, path + (name,))
        elif master in areas or master == LANE_CELL:
            leaves.append((path, name, master))
        else:
            raise SizeError(f"cell {'/'.join(path + (name,))} of {top} is {master}, found in no Liberty file")
    return leaves


def synthesized_level(path, design, areas):
    modules = read_netlist(path)
    if design not in modules:
        raise SizeError(f"{path} holds no module {design}")
    return flatten(modules, design, areas)


# ------------------------------------------------------------------------------
# Placed database
# ------------------------------------------------------------------------------

# Cells that the flow inserts, by the name that its step gives them
INSERTED = [
    ("Scan latches and port buffers", re.compile(r"scan_lockup_(branch_)?\d+|scan_port_buffer_\S+")),
    ("Hold buffers",                  re.compile(r"hold\d+|eco_hold_\d+")),
    ("Clock tree",                    re.compile(r"clkbuf_\S+|clkload\d+|clk_\S+|eco_clock_delay_\d+|clone_\d+_\S+")),
    ("ECO buffers",                   re.compile(r"channel_(driver|repeater)_\d+|pin_buffer\d*|eco_(addr_|sram_)?buffer_\d+")),
    ("Repair buffers",                re.compile(r"(place|input|output|fanout|wire|rebuffer|load_slew|max_cap|split)\d+")),
]

KINDS = ["Synthesized logic", "Repair buffers", "ECO buffers", "Clock tree", "Hold buffers",
         "Scan latches and port buffers", "Tie cells", "Antenna diodes", "Taps", "Decap", "Fill"]
ACTIVE = KINDS[:6]
MACROS = "SRAM macros"
LANE_MACROS = "Lane partitions"


def split_path(name):
    # "/" separates levels, and a "\" escapes the character after it
    parts = [""]
    escaped = False
    for character in name:
        if escaped:
            parts[-1] += character
            escaped = False
        elif character == "\\":
            escaped = True
        elif character == "/":
            parts.append("")
        else:
            parts[-1] += character
    return tuple(parts)


def read_placed(database, design, work, openroad):
    need_file(database)
    listing = os.path.join(work, f"{design}_cells.txt")
    if os.path.exists(listing):
        os.remove(listing)
    environment = dict(os.environ, CELLS_DB=database, CELLS_LIST=listing)
    command = [openroad, "-no_init", "-no_splash", "-exit", "-threads", "1", LIST_SCRIPT]
    try:
        run = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise SizeError(f"{openroad} on {database}: {error}")
    if run.returncode != 0 or not os.path.isfile(listing):
        tail = (run.stdout + run.stderr).strip().splitlines()[-5:]
        raise SizeError(f"{openroad} on {database} failed ({run.returncode}): {' | '.join(tail)}")

    instances = []
    ended = False
    with open(listing) as cells:
        for number, line in enumerate(cells, 1):
            fields = line.split()
            if ended:
                raise SizeError(f"{listing}:{number}: line after the end line")
            if len(fields) == 3 and fields[0] == "end":
                if fields[1] != design:
                    raise SizeError(f"{database} holds {fields[1]}, not {design}")
                if int(fields[2]) != len(instances):
                    raise SizeError(f"{listing}: {len(instances)} instances read, {fields[2]} listed")
                ended = True
            elif len(fields) == 5:
                instances.append(fields)
            else:
                raise SizeError(f"{listing}:{number}: unparsed line: {line.strip()[:80]}")
    if not ended:
        raise SizeError(f"{listing}: no end line")
    return instances


def kind_of(path, master, master_type, synthesized, macros):
    if FILL.fullmatch(master):
        return "Fill"
    if DECAP.fullmatch(master):
        return "Decap"
    if master_type == "BLOCK":
        if master == LANE_CELL:
            return LANE_MACROS
        if master in macros:
            return MACROS
    elif master_type == "CORE_WELLTAP":
        return "Taps"
    elif master_type == "CORE_ANTENNACELL":
        return "Antenna diodes"
    elif master_type.startswith("CORE"):
        if TIE.fullmatch(master):
            return "Tie cells"
        if path in synthesized:
            return "Synthesized logic"

        # The tree step replaces an inverter on a clock by one copy per load,
        # each named after it.
        clone = CLONE.fullmatch(path[-1])
        if clone and path[:-1] + (clone.group(1),) in synthesized and INVERTER.fullmatch(master):
            return "Clock tree"
        for kind, pattern in INSERTED:
            if pattern.fullmatch(path[-1]):
                return kind
        raise SizeError(f"inserted cell {'/'.join(path)} ({master}) has no known name")
    raise SizeError(f"cell {'/'.join(path)} is {master} of type {master_type}")


# ------------------------------------------------------------------------------
# Sizes of one level
# ------------------------------------------------------------------------------
class Row:
    def __init__(self):
        self.cells = 0
        self.logic = 0
        self.flops = 0
        self.area = 0.0
        self.macros = 0
        self.macro_area = 0.0
        self.placed = 0


class Level:
    def __init__(self, design, units):
        self.design = design
        self.units = units
        self.rows = {name: Row() for name, _ in units}
        self.rows[OUTSIDE] = Row()
        self.kinds = {kind: Row() for kind in KINDS + [MACROS, LANE_MACROS]}
        self.lanes = 0
        self.removed = {}

    def total(self):
        total = Row()
        for row in self.rows.values():
            for field in vars(total):
                setattr(total, field, getattr(total, field) + getattr(row, field))
        return total


def measure(design, units, netlist, database, areas, macros, work, openroad):
    level = Level(design, units)

    # synthesized netlist, standard cells by path
    synthesized = {}
    for path, name, master in synthesized_level(netlist, design, areas):
        if master == LANE_CELL:
            level.lanes += 1
            continue
        row = level.rows[unit_of(units, path)]
        if master in macros:
            row.macros += 1
            row.macro_area += areas[master]
            continue
        row.cells += 1
        row.area += areas[master]
        if not BUFFER.fullmatch(master) and not TIE.fullmatch(master):
            row.logic += 1
        if FLOP.fullmatch(master):
            row.flops += 1
        synthesized[path + (name,)] = master

    # placed database
    found = set()
    for name, master, master_type, _source, status in read_placed(database, design, work, openroad):
        if status not in PLACED:
            raise SizeError(f"{name} in {database} is {status}")
        path = split_path(name)

        # a clock-gate clone is named after the whole path of its gate
        if GATE_CLONE.fullmatch(path[0]):
            path = ("/".join(path),)
        kind = kind_of(path, master, master_type, synthesized, macros)
        if kind == LANE_MACROS:
            level.kinds[kind].cells += 1
            continue
        if master not in areas:
            raise SizeError(f"{master} of {name} is in no Liberty file")
        level.kinds[kind].cells += 1
        level.kinds[kind].area += areas[master]
        if kind == "Synthesized logic":
            found.add(path)
        if kind in ACTIVE:
            if kind != "Synthesized logic" and len(path) == 1:
                row = level.rows[OUTSIDE]
            else:
                row = level.rows[unit_of(units, path[:-1])]
            row.placed += 1

    # synthesized cells that placement no longer holds, by kind
    for path in synthesized.keys() - found:
        master = synthesized[path]
        kind = "buffers" if BUFFER.fullmatch(master) else "tie cells" if TIE.fullmatch(master) else "other cells"
        level.removed[kind] = level.removed.get(kind, 0) + 1
    return level


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
def number(value):
    return f"{value:,.0f}"


def table(title, header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    print(" ".join(f"{text:<{width}}" if column == 0 else f"{text:>{width}}"
                   for column, (text, width) in enumerate(zip(header, widths))).rstrip())
    print(rule)
    for line in rows:
        print(" ".join(f"{str(text):<{width}}" if column == 0 else f"{str(text):>{width}}"
                       for column, (text, width) in enumerate(zip(line, widths))).rstrip())
    print(rule)
    print()


def unit_rows(level, lane=None):
    total = level.total()
    area = total.area + (LANES * lane.total().area if lane else 0.0)
    rows = []

    def add(name, row):
        share = f"{100.0 * row.area / area:.1f}%"
        macros = f"{row.macros} ({number(row.macro_area)})" if row.macros else ""
        placed = number(row.placed) if row.placed else ""
        rows.append([name, number(row.cells), number(row.logic), number(row.flops), number(row.area), share,
                     macros, placed])

    for name, _ in level.units:
        add(name, level.rows[name])
    add(OUTSIDE, level.rows[OUTSIDE])
    if lane:
        lanes = Row()
        for field in vars(lanes):
            setattr(lanes, field, LANES * getattr(lane.total(), field))
        add(f"Four lanes ({LANES} x {LANE_CELL})", lanes)
        for field in vars(total):
            setattr(total, field, getattr(total, field) + getattr(lanes, field))
    add("Total", total)
    return rows


UNIT_HEADER = ["Unit", "Cells", "Logic", "Flops", "Area (um2)", "Share", "SRAMs (um2)", "Placed"]


def print_tables(lane, top, sources):
    for line in sources:
        print(line)
    print()

    table(f"{lane.design}: synthesized cells by unit, and placed cells of each unit",
          UNIT_HEADER, unit_rows(lane))
    table(f"{top.design}: synthesized cells by unit, the lanes counted from {lane.design}",
          UNIT_HEADER, unit_rows(top, lane))

    # cells and area of the lane, the top, and four lanes with the top
    sums = {}
    for kind in KINDS + [MACROS]:
        lane_row = lane.kinds[kind]
        top_row = top.kinds[kind]
        sums[kind] = (lane_row.cells, lane_row.area, top_row.cells, top_row.area,
                      LANES * lane_row.cells + top_row.cells, LANES * lane_row.area + top_row.area)

    def summed(kinds):
        return [sum(sums[kind][column] for kind in kinds) for column in range(6)]

    rows = [[kind] + [number(value) for value in sums[kind]] for kind in KINDS + [MACROS]]
    rows.append(["Total"] + [number(value) for value in summed(KINDS + [MACROS])])
    table("Placed instances by kind, final databases (area from the typical Liberty)",
          ["Kind", "Lane", "Lane (um2)", "Top", "Top (um2)", "4 lanes + top", "4 lanes + top (um2)"], rows)

    def cells(kinds):
        lane_cells, _, top_cells, _, _, _ = summed(kinds)
        return lane_cells, top_cells

    plan = [PLAN_CELLS[lane.design], PLAN_CELLS[top.design]]
    counts = [
        ("Plan, first estimate", plan),
        ("Synthesized, no SRAMs", [lane.total().cells, top.total().cells]),
        ("Placed logic, buffers and clock tree", cells(ACTIVE)),
        ("Placed standard cells, no fill", cells(KINDS[:-2])),
        ("All placed instances", cells(KINDS + [MACROS])),
    ]
    planned = LANES * plan[0] + plan[1]
    rows = []
    for name, (lane_cells, top_cells) in counts:
        design_cells = LANES * lane_cells + top_cells
        rows.append([name, number(lane_cells), number(top_cells), number(design_cells),
                     f"{design_cells / planned:.2f}"])
    table("Cell counts against the plan", ["Count", "Lane", "Top", "4 lanes + top", "Of plan"], rows)

    for level in (lane, top):
        removed = ", ".join(f"{count} {kind}" for kind, count in sorted(level.removed.items())) or "none"
        print(f"{level.design}: synthesized cells not in the placed database: {removed}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-netlist", required=True, help="synthesized netlist of roi_lane")
    parser.add_argument("--top-netlist", required=True, help="synthesized netlist of roi_top")
    parser.add_argument("--lane-db", required=True, help="final database of roi_lane")
    parser.add_argument("--top-db", required=True, help="final database of roi_top")
    parser.add_argument("--liberty", required=True, nargs="+", help="standard-cell Liberty")
    parser.add_argument("--macro-liberty", required=True, nargs="+", help="SRAM Liberty files")
    parser.add_argument("--openroad", default="openroad")
    arguments = parser.parse_args()

    areas = read_areas(arguments.liberty)
    macro_areas = read_areas(arguments.macro_liberty)
    areas.update(macro_areas)
    with tempfile.TemporaryDirectory() as work:
        lane = measure(LANE_CELL, LANE_UNITS, arguments.lane_netlist, arguments.lane_db, areas, macro_areas,
                       work, arguments.openroad)
        top = measure("roi_top", TOP_UNITS, arguments.top_netlist, arguments.top_db, areas, macro_areas,
                      work, arguments.openroad)
    if top.lanes != LANES or top.kinds[LANE_MACROS].cells != LANES:
        raise SizeError(f"roi_top holds {top.lanes} lanes synthesized and "
                        f"{top.kinds[LANE_MACROS].cells} placed, not {LANES}")
    sources = [f"{LANE_CELL}: {arguments.lane_netlist}, {arguments.lane_db}",
               f"roi_top: {arguments.top_netlist}, {arguments.top_db}",
               f"areas: {' '.join(arguments.liberty + arguments.macro_liberty)}"]
    print_tables(lane, top, sources)


if __name__ == "__main__":
    try:
        main()
    except (SizeError, OSError, ValueError) as error:
        print(f"unit_sizes: FAIL {error}")
        sys.exit(1)
