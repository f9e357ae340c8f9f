#!/usr/bin/env python3
# =============================================================================
# floorplan.py    Top floorplan numbers from macro sizes and margins
# =============================================================================

import argparse
import json
import math
import re
import sys

# -----------------------------------------------------------------------------
# Margins and targets
# -----------------------------------------------------------------------------
LANES            = 4
ASPECT           = 2.5      # die width over height
UTILIZATION      = 0.52     # cell area over placeable area, every region
CHANNEL_MAX      = 40.0     # plain channel between lanes
CHANNEL_MIN      = 20.0
EDGE_X           = 7.68     # die edge to core, east and west
EDGE_Y           = 7.56     # die edge to core, north and south
STRIP_ROWS       = 5        # link port buffers above the lanes
BUFFER_GAP       = 20.0     # between the two frame buffer macros
BUFFER_PIN_HALO  = 20.0     # frame buffer pin side (north)
BUFFER_SIDE_HALO = 10.0     # frame buffer west and east sides
REGISTER_ROWS    = 10       # interface registers on the frame buffer pin side
# The frame buffer blocks Metal1 to Metal4 over 1.4 mm of the band, and about
# 500 nets cross that span east to west, so the corridor above it is sized
# for their Metal3 and Metal5 tracks rather than for the clock tree alone.
CORRIDOR_ROWS    = 26       # lane buses and the clock tree under the lanes
SIDE_MIN         = 48.0     # narrowest region beside the frame buffer
WEST_MIN         = 48.0     # narrowest TAP, BIST and reset region
CLOCK_PIN_X      = 40.0     # clk from the southwest corner
RESET_PIN_X      = 60.0     # rst_n from the southwest corner
SLOT_ROWS        = 2        # clock and repeater slot
SLOT_WIDTH       = 19.2
SLOT_PITCH       = 200.0    # slots along the trunk and the corridor
PIN_PITCH        = 2.4      # ordinary pins on the south and west edges

# Supply grid
TM1_WIDTH        = 4.0      # stripes under the lanes' pin pairs, every second pair
STRAP_WIDTH      = 22.0     # TopMetal2 strap over each lane supply pin
BAR_WIDTH        = 28.0     # TopMetal2 bars across the band; slits start at 30
TM2_GAP          = 5.0      # wide TopMetal2 lines
JUMPER_WIDTH     = 10.0     # TopMetal1 jumper under the upper bus
JUMPER_OVERLAP   = 10.0     # jumper under the end of its strap
LANE_CLEARANCE   = 2.0      # jumper to the lane's TopMetal1 obstruction
UPPER_BUS        = "VSS"    # its straps run into it; the other rail jumps
TAP_HALF_WIDTH   = 300.0    # north taps span the tap point by this much each way
TAP_DEPTH        = 5.0      # north tap pins at the straps' ends
TAP_CLEARANCE    = 3.0      # other rail's bar cut back around a south finger
TAP_SPLIT        = 10.0     # south fingers: VDD west, VSS east of the tap point

# Share of each unit's cells by region, as top-level instance names. The frame
# build's input queues follow their lanes to both sides of the frame buffer,
# so the downlink side takes lanes 0 and 1 and the uplink side lanes 2 and 3.
GROUPS = {
    "west":     {"u_reset": 1.0, "u_tap": 1.0, "u_bist": 1.0},
    "downlink": {"u_frame_build": 0.5, "u_frame_buf": 1.0, "u_timebase": 1.0, "u_downlink": 1.0,
                 "u_roi_bcast": 1.0, "": 1.0},
    "uplink":   {"u_frame_build": 0.5, "u_uplink": 1.0},
}

# Estimates used until a netlist is measured (um2 of standard cells)
ESTIMATE_AREA = {"west": 14000.0, "downlink": 130000.0, "uplink": 150000.0}


# -----------------------------------------------------------------------------
# LEF reading
# -----------------------------------------------------------------------------
def read_macro(path, name):
    text = open(path).read()
    start = re.search(r"^MACRO\s+%s\s*$" % re.escape(name), text, re.M)
    if not start:
        sys.exit("floorplan.py: no MACRO %s in %s" % (name, path))
    end = text.index("END %s" % name, start.end())
    body = text[start.end():end]
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        rect = re.search(r"RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", match.group(2))
        if rect:
            pins[match.group(1)] = [float(v) for v in rect.groups()]
    return float(size.group(1)), float(size.group(2)), pins


def read_supply_pins(path, name, layer="TopMetal1"):
    """Centres of the full-height supply pins of a macro on one layer."""
    text = open(path).read()
    start = re.search(r"^MACRO\s+%s\s*$" % re.escape(name), text, re.M)
    body = text[start.end():text.index("END %s" % name, start.end())]
    height = float(re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).group(2))
    centres = {}
    for net in ("VDD", "VSS"):
        match = re.search(r"^\s*PIN\s+%s\b(.*?)^\s*END\s+%s\s*$" % (net, net), body, re.M | re.S)
        if not match:
            sys.exit("floorplan.py: no supply pin %s in %s" % (net, path))
        xs = []
        for block in re.split(r"LAYER\s+", match.group(1))[1:]:
            if not block.startswith(layer):
                continue
            for rect in re.finditer(r"RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", block):
                x0, y0, x1, y1 = (float(v) for v in rect.groups())
                if y1 - y0 > height / 2:
                    xs.append((x0 + x1) / 2)
        if len(xs) < 2:
            sys.exit("floorplan.py: %s of %s has fewer than two full-height %s pins" % (net, name, layer))
        centres[net] = sorted(xs)
    return centres


def read_site(path, name):
    text = open(path).read()
    match = re.search(r"SITE\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % name, text, re.S)
    if not match:
        sys.exit("floorplan.py: no SITE %s in %s" % (name, path))
    return float(match.group(1)), float(match.group(2))


# -----------------------------------------------------------------------------
# Grid helpers
# -----------------------------------------------------------------------------
def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def finger_strips(x0, x1):
    """Spans of the strips that make up a south tap finger from x0 to x1: as
    few as can be, each at most BAR_WIDTH wide and TM2_GAP from the next, since
    TopMetal2 wider than 30 um needs slits (the kit's rule Slt.c.TM2)."""
    count = math.ceil((x1 - x0 + TM2_GAP) / (BAR_WIDTH + TM2_GAP))
    width = snap_down((x1 - x0 - (count - 1) * TM2_GAP) / count, 0.01)
    strips = []
    for i in range(count):
        s0 = round(x0 + i * (width + TM2_GAP), 3)
        strips.append([s0, round(x1, 3) if i == count - 1 else round(s0 + width, 3)])
    if max(s1 - s0 for s0, s1 in strips) > BAR_WIDTH:
        raise ValueError(f"finger strips from {x0} to {x1} um come out wider than {BAR_WIDTH} um")
    return strips


def box(x0, y0, x1, y1):
    return [round(x0, 3), round(y0, 3), round(x1, 3), round(y1, 3)]


def complement(outer, holes):
    """Rectangles covering outer less the holes, merged upward."""
    ys = sorted({outer[1], outer[3]} | {h[1] for h in holes} | {h[3] for h in holes})
    ys = [y for y in ys if outer[1] <= y <= outer[3]]
    slabs = []
    for y0, y1 in zip(ys, ys[1:]):
        cuts = sorted((h[0], h[2]) for h in holes if h[1] < y1 - 1e-6 and h[3] > y0 + 1e-6)
        x = outer[0]
        free = []
        for a, b in cuts:
            if a > x + 1e-6:
                free.append((x, min(a, outer[2])))
            x = max(x, b)
        if x < outer[2] - 1e-6:
            free.append((x, outer[2]))
        slabs.append((y0, y1, free))
    result = []
    open_boxes = {}
    for y0, y1, free in slabs:
        still = {}
        for span in free:
            if span in open_boxes:
                still[span] = open_boxes.pop(span)
                still[span][3] = y1
            else:
                still[span] = [span[0], y0, span[1], y1]
        result += open_boxes.values()
        open_boxes = still
    result += open_boxes.values()
    return [box(*r) for r in result]


# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
def plan(args):
    site_w, row_h = read_site(args.cell_lef, "CoreSite")
    lane_w, lane_h, lane_pins = read_macro(args.lane_lef, "roi_lane")
    buffer_w, buffer_h, _ = read_macro(args.frame_buffer_lef, "RM_IHPSG13_2P_512x32_c2_bm_bist")
    areas = dict(ESTIMATE_AREA)
    measured = None
    if args.areas:
        measured = json.load(open(args.areas))
        areas = {region: sum(measured.get(name, 0.0) * share for name, share in units.items())
                 for region, units in GROUPS.items()}

    # band rows, from the south core edge
    core_y0 = EDGE_Y
    register_row0 = math.ceil((buffer_h + BUFFER_PIN_HALO) / row_h - 1e-9)
    band_rows = register_row0 + REGISTER_ROWS + CORRIDOR_ROWS
    band_h = band_rows * row_h

    # lanes, then the strip rows above them
    def height_for(band_height):
        lane_y = core_y0 + band_height
        strip_y0 = core_y0 + snap_up(lane_y + lane_h - core_y0, row_h)
        return lane_y, strip_y0, strip_y0 + STRIP_ROWS * row_h

    lane_y, strip_y0, core_y1 = height_for(band_h)
    die_h = core_y1 + EDGE_Y
    lane_width_for_ratio = (ASPECT * die_h - 2 * EDGE_X - (LANES - 1) * CHANNEL_MAX) / LANES

    # channel width for a 5:2 die
    channel = (ASPECT * die_h - 2 * EDGE_X - LANES * lane_w) / (LANES - 1)
    notes = []
    if channel > CHANNEL_MAX:
        channel = CHANNEL_MAX
        notes.append("lane narrower than the 5:2 outline needs: east and west margins widened")
    while channel < CHANNEL_MIN:
        band_rows += 1
        band_h = band_rows * row_h
        lane_y, strip_y0, core_y1 = height_for(band_h)
        die_h = core_y1 + EDGE_Y
        channel = (ASPECT * die_h - 2 * EDGE_X - LANES * lane_w) / (LANES - 1)
        notes.append("lane wider than the 5:2 outline allows: band grown one row")
    lane_pitch = snap_down(lane_w + min(channel, CHANNEL_MAX), site_w)
    channel = lane_pitch - lane_w
    die_w = snap_up(ASPECT * die_h, site_w)
    die_h = round(die_h, 3)
    lanes_w = LANES * lane_w + (LANES - 1) * channel
    lane_x0 = snap_down((die_w - lanes_w) / 2, site_w)
    core = box(snap_up(EDGE_X, site_w), core_y0, die_w - snap_up(EDGE_X, site_w), core_y1)

    lanes = []
    for index in range(LANES):
        x = lane_x0 + index * lane_pitch
        lanes.append({"name": "u_lane%d" % index, "origin": [round(x, 3), round(lane_y, 3)],
                      "box": box(x, lane_y, x + lane_w, lane_y + lane_h)})

    # frame buffer macros, pins north
    span = 2 * buffer_w + BUFFER_GAP
    buffer_x0 = snap_down(die_w / 2 - span / 2, site_w)
    buffer_x1 = snap_up(buffer_x0 + buffer_w + BUFFER_GAP, site_w)
    buffers = [{"origin": [round(x, 3), round(core_y0, 3)], "orientation": "MX",
                "box": box(x, core_y0, x + buffer_w, core_y0 + buffer_h)} for x in (buffer_x0, buffer_x1)]
    buffers_right = buffer_x1 + buffer_w

    # regions
    register_y0 = core_y0 + register_row0 * row_h
    register_y1 = register_y0 + REGISTER_ROWS * row_h
    corridor_y0 = register_y1
    side_h = register_y1 - core_y0
    rows_x0 = snap_down(buffer_x0 - BUFFER_SIDE_HALO, site_w)
    rows_x1 = snap_up(buffers_right + BUFFER_SIDE_HALO, site_w)
    rows_area = (rows_x1 - rows_x0) * REGISTER_ROWS * row_h
    rows_middle = snap_down((rows_x0 + rows_x1) / 2, site_w)
    down_w = snap_up(max(SIDE_MIN, (areas["downlink"] / UTILIZATION - rows_area / 2) / side_h), site_w)
    up_w = snap_up(max(SIDE_MIN, (areas["uplink"] / UTILIZATION - rows_area / 2) / side_h), site_w)
    down_boxes = [box(rows_x0 - down_w, core_y0, rows_x0, register_y1),
                  box(rows_x0, register_y0, rows_middle, register_y1)]
    up_boxes = [box(rows_middle, register_y0, rows_x1, register_y1),
                box(rows_x1, core_y0, rows_x1 + up_w, register_y1)]
    west_w = snap_up(max(WEST_MIN, areas["west"] / UTILIZATION / side_h), site_w)
    west_box = box(core[0], core_y0, core[0] + west_w, register_y1)
    if west_box[2] > down_boxes[0][0] - SLOT_WIDTH:
        sys.exit("floorplan.py: west region meets the downlink side")
    if up_boxes[1][2] > core[2]:
        sys.exit("floorplan.py: uplink side runs past the band")
    strip_box = box(core[0], strip_y0, core[2], core_y1)

    # clock plan: trunk along the band, H-tree under the lanes
    lane_clock = lane_pins.get("clk", [lane_w / 2, 0, lane_w / 2, 0])
    leaves = [round(l["origin"][0] + (lane_clock[0] + lane_clock[2]) / 2, 3) for l in lanes]
    branches = [round((leaves[0] + leaves[1]) / 2, 3), round((leaves[2] + leaves[3]) / 2, 3)]
    root = [round((branches[0] + branches[1]) / 2, 3), round((register_y0 + register_y1) / 2, 3)]
    trunk_y = root[1]
    tree_y = round(corridor_y0 + CORRIDOR_ROWS * row_h / 2, 3)

    def slot_at(x, y):
        x0 = snap_down(x - SLOT_WIDTH / 2, site_w)
        y0 = core_y0 + snap_down(y - core_y0 - SLOT_ROWS * row_h / 2, row_h)
        return box(x0, y0, x0 + SLOT_WIDTH, y0 + SLOT_ROWS * row_h)

    slots = []
    gap_x0, gap_x1 = west_box[2], down_boxes[0][0]
    count = max(1, math.ceil((gap_x1 - gap_x0) / SLOT_PITCH) - 1)
    for index in range(count):
        slots.append(slot_at(gap_x0 + (index + 1) * (gap_x1 - gap_x0) / (count + 1), trunk_y))
    count = math.ceil((core[2] - core[0]) / SLOT_PITCH)
    tree_points = set(leaves + branches + [root[0]])
    for index in range(count):
        x = core[0] + (index + 0.5) * (core[2] - core[0]) / count
        if min(abs(x - point) for point in tree_points) > SLOT_PITCH / 4:
            tree_points.add(x)
    for x in sorted(tree_points):
        slots.append(slot_at(x, tree_y))

    placeable = [west_box] + down_boxes + up_boxes + [strip_box] + slots
    blockages = complement(core, placeable)

    # pins
    south_y = 0.0
    clock_pins = {"clk": [CLOCK_PIN_X, south_y], "rst_n": [RESET_PIN_X, south_y]}
    downlink_x0 = down_boxes[0][0] + PIN_PITCH * 4
    uplink_x0 = up_boxes[1][0] + PIN_PITCH * 4
    west_y0 = core_y0 + PIN_PITCH * 4

    # supply grid: TopMetal2 bars across the band, the two highest being the
    # buses under the lanes, and straps over the lanes' pins
    lower_bus = "VDD" if UPPER_BUS == "VSS" else "VSS"
    jumper_top = lane_y - LANE_CLEARANCE
    upper_top = jumper_top - JUMPER_OVERLAP - TM2_GAP
    bus = {UPPER_BUS: [round(upper_top - BAR_WIDTH, 3), round(upper_top, 3)]}
    bus[lower_bus] = [round(bus[UPPER_BUS][0] - TM2_GAP - BAR_WIDTH, 3), round(bus[UPPER_BUS][0] - TM2_GAP, 3)]
    bars = []
    pitch = 2 * (BAR_WIDTH + TM2_GAP)
    offset = 0.0
    while bus[lower_bus][0] - offset >= core_y0:
        for net in (lower_bus, UPPER_BUS):
            y0, y1 = bus[net]
            bars.append([net, round(y0 - offset, 3), round(y1 - offset, 3)])
        offset += pitch

    # TopMetal1 stripes under every second pin pair of lane 0, VSS first
    pins = read_supply_pins(args.lane_lef, "roi_lane")
    pin_pitch = pins["VSS"][1] - pins["VSS"][0]
    first = lanes[0]["origin"][0] + min(pins["VSS"][0], pins["VDD"][0])
    tm1_first = "VSS" if pins["VSS"][0] < pins["VDD"][0] else "VDD"
    tm1_spacing = abs(pins["VDD"][0] - pins["VSS"][0]) - TM1_WIDTH
    tm1_pitch = 2 * pin_pitch
    tm1_offset = (first - core[0]) % tm1_pitch

    taps = []
    for fraction in (1 / 6, 1 / 2, 5 / 6):
        x = round(snap_down(die_w * fraction, site_w), 3)
        for net in ("VDD", "VSS"):
            taps.append({"net": net, "edge": "north", "x0": round(x - TAP_HALF_WIDTH, 3),
                         "x1": round(x + TAP_HALF_WIDTH, 3)})
        for net, x0 in (("VDD", x - TAP_SPLIT / 2 - TAP_HALF_WIDTH), ("VSS", x + TAP_SPLIT / 2)):
            x0 = round(x0, 3)
            x1 = round(x0 + TAP_HALF_WIDTH, 3)
            taps.append({"net": net, "edge": "south", "x0": x0, "x1": x1, "strips": finger_strips(x0, x1)})

    placeable_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in placeable)
    region_area = {
        "west": (west_box[2] - west_box[0]) * (west_box[3] - west_box[1]),
        "downlink": sum((b[2] - b[0]) * (b[3] - b[1]) for b in down_boxes),
        "uplink": sum((b[2] - b[0]) * (b[3] - b[1]) for b in up_boxes),
        "strip": (strip_box[2] - strip_box[0]) * (strip_box[3] - strip_box[1]),
        "slots": sum((b[2] - b[0]) * (b[3] - b[1]) for b in slots),
    }

    return {
        "die": box(0, 0, die_w, die_h), "core": core, "site": [site_w, row_h],
        "lane_size": [lane_w, lane_h], "lane_width_for_ratio": round(lane_width_for_ratio, 2),
        "channel": round(channel, 3), "lanes": lanes,
        "buffer_size": [buffer_w, buffer_h], "buffers": buffers,
        "band": box(core[0], core_y0, core[2], lane_y), "band_rows": band_rows, "strip": strip_box,
        "register_rows": box(rows_x0, register_y0, rows_x1, register_y1),
        "corridor": box(core[0], corridor_y0, core[2], lane_y),
        "regions": {"west": [west_box], "downlink": down_boxes, "uplink": up_boxes},
        "groups": GROUPS, "group_area": {k: round(v, 1) for k, v in areas.items()}, "measured": measured is not None,
        "region_area": {k: round(v, 1) for k, v in region_area.items()},
        "placeable_area": round(placeable_area, 1), "slots": slots, "blockages": blockages,
        "clock": {"pin": clock_pins["clk"], "trunk_y": trunk_y, "root": root, "tree_y": tree_y,
                  "branches": branches, "leaves": leaves, "lane_pin_y": round(lane_y, 3),
                  "trunk_um": round(trunk_y + root[0] - clock_pins["clk"][0], 1),
                  "root_to_lane_um": round(tree_y - root[1] + abs(root[0] - branches[0])
                                           + abs(branches[0] - leaves[0]) + lane_y - tree_y, 1)},
        "pins": {"clock": clock_pins, "downlink_x0": round(downlink_x0, 3), "uplink_x0": round(uplink_x0, 3),
                 "west_y0": round(west_y0, 3), "pitch": PIN_PITCH},
        "supply": {"tm1_width": TM1_WIDTH, "tm1_spacing": round(tm1_spacing, 3), "tm1_pitch": round(tm1_pitch, 3),
                   "tm1_offset": round(tm1_offset, 3), "tm1_first": tm1_first,
                   "strap_width": STRAP_WIDTH, "jumper_width": JUMPER_WIDTH, "jumper_overlap": JUMPER_OVERLAP,
                   "lane_clearance": LANE_CLEARANCE, "tm2_gap": TM2_GAP, "bus": bus, "bars": bars,
                   "tap_depth": TAP_DEPTH, "tap_clearance": TAP_CLEARANCE, "taps": taps},
        "notes": notes,
    }


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------
def tcl_value(value):
    if isinstance(value, dict):
        return "[dict create %s]" % " ".join("%s %s" % (tcl_word(k), tcl_value(v)) for k, v in value.items())
    if isinstance(value, (list, tuple)):
        if all(not isinstance(v, (list, tuple, dict)) for v in value):
            return "{%s}" % " ".join(tcl_word(v) for v in value)
        return "[list %s]" % " ".join(tcl_value(v) for v in value)
    return tcl_word(value)


def tcl_word(value):
    if isinstance(value, bool):
        return "1" if value else "0"
    if isinstance(value, float):
        return ("%.3f" % value).rstrip("0").rstrip(".")
    text = str(value)
    return "{%s}" % text if (" " in text or text == "") else text


def main():
    parser = argparse.ArgumentParser(description="Top floorplan numbers")
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--frame-buffer-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--areas", help="JSON of cell area by top-level instance")
    parser.add_argument("--tcl", help="write the numbers as Tcl variables")
    parser.add_argument("--json", help="write the numbers as JSON")
    parser.add_argument("--print", choices=["die", "core"], dest="item")
    args = parser.parse_args()
    numbers = plan(args)
    if args.item:
        print(" ".join(tcl_word(v) for v in numbers[args.item]))
    if args.json:
        json.dump(numbers, open(args.json, "w"), indent=1)
    if args.tcl:
        with open(args.tcl, "w") as out:
            out.write("# written by flow/roi_top/floorplan.py\n")
            for key, value in numbers.items():
                out.write("set floorplan_%s %s\n" % (key, tcl_value(value)))


if __name__ == "__main__":
    main()
