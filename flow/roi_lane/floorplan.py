#!/usr/bin/env python3
# ==============================================================================
# floorplan.py    Lane outline, bands, banks and pin plan
# ==============================================================================
# The four banks stand in one column near the east core edge, as two
# back-to-back pairs whose pin edges face the logic bands: ingest band, bank 0
# (pins up), bank 1 (pins down), readout band, bank 2 (pins up), bank 3 (pins
# down), output band. The strip west of each pair is a routing channel that
# joins the bands, with no cells in it.
#
# Derivation, all in um:
#   bank                  784.48 x 191.34, signal pins on Metal2 at one edge
#   pair stack            2 x 191.34 + 7.56 gap + 2 x 11.34 pin-edge keep-out
#   placeable area        core less both pairs, blocked from band to band over
#                         the full core width, since nothing routes upright
#                         over a bank and every net between two bands passes
#                         a pair in the channel beside it
#   cell area             synthesized netlist without ABC buffers, every flop
#                         counted as its scan twin
#   band heights          placeable area at 52% utilization, less the logic
#                         column, shared by the cell area of each band's units
#   lane width            solved so that four lanes, three 40 um channels, the
#                         top's 20 um link strip and its 300 um band make 5:2
#   margins               4.8 east and west, 7.56 north and south
#   east channel          48 um between the banks and the east core edge
#   output escape         75.6 um routing strip between the output band and
#                         bank 3, for the nets between the band and the channel
#
# Outputs: a make fragment with DIE_AREA and CORE_AREA, a Tcl plan that the
# floorplan hooks apply to the objects they find by query, and a JSON summary
# that the floorplan check reads.

import argparse
import json
import math
import re
import sys
from pathlib import Path

# ------------------------------------------------------------------------------
# Kit grid (um)
# ------------------------------------------------------------------------------

SITE_WIDTH            = 0.48
ROW_HEIGHT            = 3.78
TRACK_X               = 0.48
MANUFACTURING_GRID    = 0.005

# ------------------------------------------------------------------------------
# Floorplan targets
# ------------------------------------------------------------------------------

UTILIZATION           = 0.52
DIE_ASPECT            = 2.5
LANES                 = 4
CHANNEL               = 40.0                        # plain channel between lanes, at most 40 um
LINK_STRIP            = 20.0                        # top's link port buffers above the lanes
TOP_BAND              = 100 * ROW_HEIGHT            # frame buffer band along the south of the die

# ------------------------------------------------------------------------------
# Lane margins (um)
# ------------------------------------------------------------------------------

MARGIN_X              = 10 * SITE_WIDTH             # die edge to core, east and west
MARGIN_Y              = 2 * ROW_HEIGHT              # die edge to core, north and south, pin access
HALO_PIN              = 3 * ROW_HEIGHT              # keep-out on a bank's pin edge, for pin escape
HALO_SIDE             = 10 * SITE_WIDTH             # keep-out between a bank and the logic column
CHANNEL_MINIMUM       = 100.0                       # upright routing channel beside each pair
CHANNEL_EAST          = 100 * SITE_WIDTH            # short upright path past the pairs' east ends
OUTPUT_ESCAPE         = 20 * ROW_HEIGHT             # routing strip between the output band and bank 3
PAIR_GAP              = 2 * ROW_HEIGHT              # between the banks of a back-to-back pair
BAND_MINIMUM          = 12 * ROW_HEIGHT             # smallest logic band
CLOCK_CLEARANCE       = 20.0                        # free edge on each side of the clock pin

# units by band; lane_banks holds the read data registers of all four banks
BAND_UNITS = {
    "ingest": ["lane_ingest", "lane_binner"],
    "readout": ["lane_readout", "lane_sorter", "lane_roi_match"],
    "output": ["lane_out", "lane_bist", "march_cminus"],
}
BANK_INTERFACES       = {"ingest": 1, "readout": 2, "output": 1}

SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}

# ------------------------------------------------------------------------------
# Pin order on the south edge, west to east, by interface
# ------------------------------------------------------------------------------

SOUTH_PINS = [
    "scan_in", "scan_out", "scan_en", "test_mode",
    "bist_run", "bist_done", "bist_fail",
    "rst", "lane_id", "cfg_link_enable", "cfg_roi_bypass",
    "tb_set", "tb_offset", "tb_slice", "tb_tick",
    "tbl_write", "tbl_lane", "tbl_window", "tbl_commit", "tbl_commit_slice",
    "tbl_data", "tbl_applied",
    "out_ready", "out_valid", "out_hit", "out_end", "out_end_info", "out_data",
]


def snap(value, grid, mode="nearest"):
    steps = value / grid
    if mode == "up":
        steps = math.ceil(steps - 1e-9)
    elif mode == "down":
        steps = math.floor(steps + 1e-9)
    else:
        steps = round(steps)
    return round(steps * grid, 4)


def read_lef_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_netlist(path):
    """Instances of each module, as (cell or module, instance) pairs."""
    modules = {}
    current = None
    keywords = {"input", "output", "inout", "wire", "reg", "assign", "endmodule",
                "module", "supply0", "supply1", "tri", "parameter", "localparam"}
    instance = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("module "):
            current = stripped.split()[1].split("(")[0]
            modules[current] = []
            continue
        if current is None:
            continue
        match = instance.match(line)
        if match and match.group(1) not in keywords:
            modules[current].append((match.group(1), match.group(2)))
    return modules


def module_area(module, modules, sizes, cache, scan=True):
    if module in cache:
        return cache[module]
    total = 0.0
    for cell, _ in modules.get(module, []):
        if cell in modules:
            total += module_area(cell, modules, sizes, cache, scan)
            continue
        if cell.startswith("sg13g2_buf_"):
            continue
        if scan:
            cell = SCAN_TWINS.get(cell, cell)
        if cell in sizes and sizes[cell][1] < 4.0:
            width, height = sizes[cell]
            total += width * height
    cache[module] = total
    return total


def base_name(module):
    name = module.lstrip("\\").lstrip("$")
    name = re.sub(r"^paramod\W*", "", name)
    return re.split(r"[$\\]", name)[0]


def band_areas(top, modules, sizes):
    """Scan-inserted standard-cell area of the lane and of each band's units."""
    cache = {}
    total = module_area(top, modules, sizes, cache)
    shares = {band: 0.0 for band in BAND_UNITS}
    assigned = 0.0
    for cell, _ in modules.get(top, []):
        if cell not in modules:
            continue
        area = module_area(cell, modules, sizes, cache)
        name = base_name(cell)
        if name == "lane_banks":
            for band, count in BANK_INTERFACES.items():
                shares[band] += area * count / 4
            assigned += area
            continue
        for band, units in BAND_UNITS.items():
            if name in units:
                shares[band] += area
                assigned += area
    # the lane's own glue goes with each band in proportion
    if assigned > 0:
        scale = total / assigned
        shares = {band: area * scale for band, area in shares.items()}
    else:
        shares = {band: total / 3 for band in BAND_UNITS}
    return total, shares


def lane_geometry(core_width, cell_area, shares, macro):
    """Bands sized so that the placeable area holds the cells at the target."""
    needed = cell_area / UTILIZATION
    stack = 4 * macro[1] + 2 * PAIR_GAP + 3 * HALO_PIN + OUTPUT_ESCAPE
    band_total = max((needed - (core_width - macro[0]) * stack) / core_width, 3 * BAND_MINIMUM)
    for _ in range(8):
        geometry = stack_bands(core_width, band_total, shares, macro)
        shortfall = needed - placeable_area(geometry)
        if abs(shortfall) < core_width * 0.1:
            break
        band_total = max(band_total + shortfall / core_width, 3 * BAND_MINIMUM)
    return geometry


def stack_bands(core_width, band_total, shares, macro):
    macro_width, macro_height = macro
    macro_x = snap(core_width - macro_width - CHANNEL_EAST, SITE_WIDTH, "down")
    column = macro_x - HALO_SIDE
    stack = 4 * macro_height + 2 * PAIR_GAP + 3 * HALO_PIN + OUTPUT_ESCAPE
    total_share = sum(shares.values())
    heights = {}
    for band in ("ingest", "readout", "output"):
        height = max(band_total * shares[band] / total_share, BAND_MINIMUM)
        heights[band] = snap(height, ROW_HEIGHT, "nearest")

    # south to north
    y = 0.0
    bands = {}
    banks = {}
    bands["output"] = (0.0, heights["output"])
    y = heights["output"] + OUTPUT_ESCAPE
    banks[3] = (y, "R0")
    y += macro_height + PAIR_GAP
    banks[2] = (y, "MX")
    y += macro_height + HALO_PIN
    y = snap(y, ROW_HEIGHT, "up")
    bands["readout"] = (y, y + heights["readout"])
    y += heights["readout"] + HALO_PIN
    banks[1] = (y, "R0")
    y += macro_height + PAIR_GAP
    banks[0] = (y, "MX")
    y += macro_height + HALO_PIN
    y = snap(y, ROW_HEIGHT, "up")
    bands["ingest"] = (y, y + heights["ingest"])
    core_height = y + heights["ingest"]
    return {
        "core_width": core_width,
        "core_height": core_height,
        "macro_x": macro_x,
        "column_width": column,
        "bands": bands,
        "banks": banks,
        "stack": stack,
    }


def placeable_area(geometry):
    """Core less the two bank pairs, each blocked from band to band."""
    bands = geometry["bands"]
    blocked_width = geometry["core_width"]
    blocked_height = (bands["readout"][0] - bands["output"][1]) + (bands["ingest"][0] - bands["readout"][1])
    return geometry["core_width"] * geometry["core_height"] - blocked_width * blocked_height


def die_aspect(lane_width, lane_height):
    die_width = LANES * lane_width + (LANES - 1) * CHANNEL
    die_height = lane_height + LINK_STRIP + TOP_BAND
    return die_width / die_height


def solve_width(cell_area, shares, macro, fixed_width=None):
    def lane_at(width):
        core_width = snap(width - 2 * MARGIN_X, SITE_WIDTH, "down")
        geometry = lane_geometry(core_width, cell_area, shares, macro)
        return geometry, geometry["core_height"] + 2 * MARGIN_Y

    if fixed_width:
        return lane_at(fixed_width)
    low = macro[0] + HALO_SIDE + CHANNEL_MINIMUM + CHANNEL_EAST + 2 * MARGIN_X
    high = 4000.0
    for _ in range(60):
        middle = (low + high) / 2
        _, height = lane_at(middle)
        if die_aspect(middle, height) < DIE_ASPECT:
            low = middle
        else:
            high = middle
    return lane_at(high)


def write_outputs(geometry, lane_width, lane_height, cell_area, shares, macro, out_mk, out_tcl, out_json):
    die = (0.0, 0.0, round(lane_width, 3), round(lane_height, 3))
    core = (MARGIN_X, MARGIN_Y, round(MARGIN_X + geometry["core_width"], 3),
            round(MARGIN_Y + geometry["core_height"], 3))
    die = (0.0, 0.0, snap(core[2] + MARGIN_X, MANUFACTURING_GRID),
           snap(core[3] + MARGIN_Y, MANUFACTURING_GRID))
    placeable = placeable_area(geometry)
    utilization = cell_area / placeable

    clock_x = snap(die[2] / 2, TRACK_X)
    south = (snap(core[0] + 2 * TRACK_X, TRACK_X), snap(clock_x - CLOCK_CLEARANCE, TRACK_X))
    north = (snap(core[0] + 2 * TRACK_X, TRACK_X), snap(core[2] - 2 * TRACK_X, TRACK_X))

    Path(out_mk).write_text(
        "# written by flow/roi_lane/floorplan.py\n"
        f"export DIE_AREA  = {' '.join(f'{v:g}' for v in die)}\n"
        f"export CORE_AREA = {' '.join(f'{v:g}' for v in core)}\n")

    lines = ["# written by flow/roi_lane/floorplan.py", ""]
    lines.append(f"set lane_plan(die)          {{{' '.join(f'{v:g}' for v in die)}}}")
    lines.append(f"set lane_plan(core)         {{{' '.join(f'{v:g}' for v in core)}}}")
    lines.append(f"set lane_plan(macro_x)      {core[0] + geometry['macro_x']:g}")
    for bank, (y, orient) in sorted(geometry["banks"].items()):
        lines.append(f"set lane_plan(bank{bank})        {{{core[1] + y:g} {orient}}}")
    for band, (low, high) in geometry["bands"].items():
        lines.append(f"set lane_plan({band})       {{{core[1] + low:g} {core[1] + high:g}}}")
    lines.append(f"set lane_plan(halo_pin)     {HALO_PIN:g}")
    lines.append(f"set lane_plan(halo_side)    {HALO_SIDE:g}")
    lines.append(f"set lane_plan(pair_gap)     {PAIR_GAP:g}")
    lines.append(f"set lane_plan(clock_x)      {clock_x:g}")
    lines.append(f"set lane_plan(north_pins)   {{{north[0]:g} {north[1]:g}}}")
    lines.append(f"set lane_plan(south_pins)   {{{south[0]:g} {south[1]:g}}}")
    lines.append(f"set lane_plan(south_order)  {{{' '.join(SOUTH_PINS)}}}")
    Path(out_tcl).write_text("\n".join(lines) + "\n")

    summary = {
        "die_um": die,
        "core_um": core,
        "lane_width_um": die[2],
        "lane_height_um": die[3],
        "die_aspect_estimate": round(die_aspect(die[2], die[3]), 3),
        "scan_cell_area_um2": round(cell_area, 1),
        "band_cell_area_um2": {band: round(area, 1) for band, area in shares.items()},
        "placeable_area_um2": round(placeable, 1),
        "utilization": round(utilization, 4),
        "macro_x_um": round(core[0] + geometry["macro_x"], 3),
        "banks": {str(bank): {"y_um": round(core[1] + y, 3), "orient": orient}
                  for bank, (y, orient) in geometry["banks"].items()},
        "bands_um": {band: (round(core[1] + low, 3), round(core[1] + high, 3))
                     for band, (low, high) in geometry["bands"].items()},
        "channel_width_um": round(geometry["column_width"], 3),
        "halo_pin_um": HALO_PIN,
        "halo_side_um": HALO_SIDE,
        "east_channel_um": CHANNEL_EAST,
        "output_escape_um": OUTPUT_ESCAPE,
        "pair_gap_um": PAIR_GAP,
        "clock_x_um": clock_x,
    }
    Path(out_json).write_text(json.dumps(summary, indent=2) + "\n")
    return summary


def main():
    parser = argparse.ArgumentParser(description="Lane outline, bands, banks and pin plan")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro", default="RM_IHPSG13_1P_512x64_c2_bm_bist")
    parser.add_argument("--top", default="roi_lane")
    parser.add_argument("--width", type=float, help="lane width in um, instead of solving for the die")
    parser.add_argument("--out-mk", required=True)
    parser.add_argument("--out-tcl", required=True)
    parser.add_argument("--out-json", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    if args.macro not in sizes:
        sys.exit(f"floorplan.py: {args.macro} not in the LEF files")
    macro = sizes[args.macro]
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"floorplan.py: module {args.top} not in {args.netlist}")
    cell_area, shares = band_areas(args.top, modules, sizes)
    if cell_area <= 0:
        sys.exit("floorplan.py: no standard cells found")

    geometry, height = solve_width(cell_area, shares, macro, args.width)
    width = geometry["core_width"] + 2 * MARGIN_X
    summary = write_outputs(geometry, width, height, cell_area, shares, macro,
                            args.out_mk, args.out_tcl, args.out_json)
    print(json.dumps(summary, indent=2))


if __name__ == "__main__":
    main()
