#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py    Lane and top layouts against their floorplan targets
# ==============================================================================

import argparse
import json
import os
import re
import sys
from pathlib import Path

FLOW_HOME             = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM              = FLOW_HOME / "platforms" / "ihp-sg13g2"

UTILIZATION           = 0.52
UTILIZATION_TOLERANCE = 0.01
PLACED_GROWTH         = 0.10
BAND_CEILING          = 0.85
CHAIN_COUNT           = 8
CHAIN_BALANCE         = 0.02
TOP_LAYER             = "Metal5"
SUPPLY_PIN_LAYER      = "TopMetal1"
PIN_LAYER             = "Metal4"
CLOCK_TOLERANCE       = 10.0
PLAIN_FLOPS           = ("sg13g2_dfrbp_", "sg13g2_dfrbpq_")
LOCKUP_LATCH          = "sg13g2_dllrq_"
REPEATERS             = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")
SCAN_FLOPS            = ("sg13g2_sdfrbp_", "sg13g2_sdfrbpq_")
NOT_COUNTED           = ("sg13g2_fill_", "sg13g2_decap_")
LAYERS                = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# top level
TOP_ASPECT            = 2.5
ASPECT_TOLERANCE      = 0.001
LANES                 = 4
CHANNEL_MAX           = 40.0
BUFFER_MACRO          = "RM_IHPSG13_2P_512x32_c2_bm_bist"
BUFFER_PIN_HALO       = 20.0
BUFFER_SIDE_HALO      = 10.0
CLOCK_CORNER          = 100.0
TOP_TOP_LAYER         = "TopMetal1"
WEST_PORTS            = ("tck", "tms", "tdi", "tdo", "trst_n", "scan_en", "scan_in", "scan_out")
SOUTH_PORTS           = ("clk", "rst_n", "dl_valid", "dl_data", "ul_valid", "ul_ready", "ul_data")


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        print(("pass  " if condition else "FAIL  ") + message)
        if not condition:
            self.failures.append(message)


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_lef(paths):
    sizes = {}
    pin_edges = {}
    name = None
    pin = None
    for path in paths:
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                pin_edges[name] = set()
            elif words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and name:
                pin = words[1]
            elif words[0] == "USE" and pin:
                if words[1] in ("POWER", "GROUND"):
                    pin = None
            elif words[0] == "RECT" and pin and name:
                pin_edges[name].add(float(words[2]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, pin_edges


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "special_layers": {}}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    design["rows"] = [(float(x) / units, float(y) / units, int(n), float(step) / units)
                      for x, y, n, step in re.findall(
                          r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text)]

    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        design["components"][match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for entry in section.group(1).split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", entry)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        design["pins"][match.group(1)] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" in entry and "+ SOFT" not in entry and "+ PARTIAL" not in entry:
                for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                    design["blockages"].append([float(v) / units for v in box])

    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if section:
        for entry in section.group(1).split(";\n"):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+ ROUTED")[0])
            layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", entry))
            design["nets"][match.group(1)] = {"connections": connections, "layers": layers}

    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if section:
        for entry in section.group(1).split(";\n"):
            match = re.search(r"-\s+(\S+)", entry)
            if match:
                # width 0 marks a via; wires have their width
                design["special_layers"][match.group(1)] = {
                    layer for layer, width in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+)", entry) if int(width) > 0}
    return design


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


def inside(x, y, box):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_outline(check, design, plan):
    die = design["die"]
    check.expect(all(abs(a - b) < 0.01 for a, b in zip(die, plan["die_um"])),
                 f"die {die} is the plan's {plan['die_um']}")
    rows = design["rows"]
    core = [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + 3.78]
    check.expect(core[0] >= plan["core_um"][0] - 0.01 and core[2] <= plan["core_um"][2] + 0.01,
                 f"rows lie within the core in x ({core[0]:.2f} to {core[2]:.2f})")
    return core


def check_banks(check, design, plan, settings, sizes, pin_edges):
    macro = settings["BANK_MACRO"]
    width, height = sizes[macro]
    banks = sorted((name for name, c in design["components"].items() if c["master"] == macro),
                   key=lambda name: [int(n) if n.isdigit() else n for n in re.split(r"(\d+)", name)])
    check.expect(len(banks) == 4, f"4 banks of {macro} (found {len(banks)})")
    core_east = plan["core_um"][2]
    bands = plan["bands_um"]
    pin_y = min(pin_edges[macro])
    for index, name in enumerate(banks):
        component = design["components"][name]
        planned = plan["banks"][str(index)]
        check.expect(component["status"] in ("FIXED", "FIRM"), f"bank {index} is fixed ({component['status']})")
        check.expect(abs(component["y"] - planned["y_um"]) < 0.01 and abs(component["x"] - plan["macro_x_um"]) < 0.01,
                     f"bank {index} at the plan's place ({component['x']:.2f}, {component['y']:.2f})")
        east_gap = core_east - (component["x"] + width)
        check.expect(abs(east_gap - plan["east_channel_um"]) < 0.48,
                     f"bank {index} leaves the {plan['east_channel_um']} um east channel ({east_gap:.2f} um)")
        orient = component["orient"]
        check.expect(orient == {"R0": "N", "MX": "FS"}[planned["orient"]],
                     f"bank {index} orientation {orient} is the plan's {planned['orient']}")
        # the LEF puts the signal pins on the bottom edge; FS turns them up
        pins_up = orient in ("FS", "S") if pin_y < height / 2 else orient in ("N", "FN")
        edge = component["y"] + height if pins_up else component["y"]
        facing = "up" if pins_up else "down"
        wanted = "up" if index % 2 == 0 else "down"
        check.expect(facing == wanted, f"bank {index} pins face {facing}")
        band = min(bands.values(), key=lambda b: min(abs(b[0] - edge), abs(b[1] - edge)))
        gap = band[0] - edge if pins_up else edge - band[1]
        allowed = plan["output_escape_um"] if index == 3 else plan["halo_pin_um"]
        check.expect(0 <= gap <= allowed + 3.78,
                     f"bank {index} pin edge faces a logic band across {gap:.2f} um")
    return banks


def check_keepouts(check, design, plan, settings, banks, sizes, stage):
    width, height = sizes[settings["BANK_MACRO"]]
    for index, name in enumerate(banks):
        component = design["components"][name]
        wanted = [component["x"] - plan["halo_side_um"], component["y"] - plan["halo_pin_um"] + 0.01,
                  component["x"] + width, component["y"] + height + plan["halo_pin_um"] - 0.01]
        if index % 2 == 0:
            wanted[1] = component["y"]
        else:
            wanted[3] = component["y"] + height
        covered = any(b[0] <= wanted[0] + 0.01 and b[1] <= wanted[1] and b[2] >= wanted[2] - 0.01 and b[3] >= wanted[3]
                      for b in design["blockages"])
        check.expect(covered, f"bank {index} keep-out of {plan['halo_pin_um']} um (pin edge) and "
                              f"{plan['halo_side_um']} um (column side) is blocked")
    intruders = [name for name, c in design["components"].items()
                 if c["x"] is not None and not c["master"].startswith("RM_")
                 and any(inside(c["x"] + 0.1, c["y"] + 0.1, b) for b in design["blockages"])]
    if stage == "global":
        print(f"note  {len(intruders)} cells inside keep-outs before legalization")
        return
    check.expect(not intruders, f"no cell inside a keep-out ({len(intruders)} found: {intruders[:3]})")


def check_pins(check, design, plan):
    die = design["die"]
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signals.items() if pin["x"] is None]
    check.expect(not unplaced, f"every pin placed ({len(unplaced)} not)")
    north = [name for name in signals if base(name) in ("link_valid", "link_data")]
    wrong = [name for name in north if abs(signals[name]["y"] - die[3]) > 1.0]
    check.expect(north and not wrong, f"{len(north)} link pins on the north edge ({len(wrong)} elsewhere)")
    links = len([name for name in north if base(name) == "link_valid"])
    hit_width = (len(north) - links) // max(links, 1)

    def link_order(name):
        if base(name) == "link_valid":
            return (bit(name), -1)
        return (bit(name) // hit_width, bit(name) % hit_width)

    by_x = sorted(north, key=lambda name: signals[name]["x"])
    check.expect(by_x == sorted(north, key=link_order), "links in link order, link 0 westmost")
    south = [name for name in signals if name not in north]
    wrong = [name for name in south if abs(signals[name]["y"] - die[1]) > 1.0]
    check.expect(not wrong, f"{len(south)} other pins on the south edge ({wrong[:3]} elsewhere)")
    clock = signals.get("clk")
    check.expect(clock is not None and abs(clock["x"] - (die[0] + die[2]) / 2) <= CLOCK_TOLERANCE,
                 f"clk at the middle of the south edge ({clock['x'] if clock else None})")
    layers = {pin["layer"] for pin in signals.values()}
    check.expect(layers == {PIN_LAYER}, f"signal pins on {PIN_LAYER} ({sorted(l for l in layers if l)})")
    supplies = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    check.expect(supplies and all(pin["layer"] == SUPPLY_PIN_LAYER for pin in supplies.values()),
                 f"supply pins on {SUPPLY_PIN_LAYER} ({sorted({p['layer'] for p in supplies.values() if p['layer']})})")


def check_layers(check, design, settings):
    check.expect(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER,
                 f"MAX_ROUTING_LAYER is {TOP_LAYER} ({settings.get('MAX_ROUTING_LAYER')})")
    allowed = LAYERS[:LAYERS.index(TOP_LAYER) + 1]
    above = [name for name, net in design["nets"].items() if net["layers"] - set(allowed)]
    check.expect(not above, f"no signal wire above {TOP_LAYER} ({len(above)} nets)")
    grid = set().union(*design["special_layers"].values()) if design["special_layers"] else set()
    check.expect({"Metal5", "TopMetal1"} <= grid and not grid - {"Metal1", "Metal5", "TopMetal1"},
                 f"grid wires on Metal1 rails, Metal5 and TopMetal1 ({sorted(grid)})")


def check_utilization(check, design, plan, sizes, core, stage):
    area = 0.0
    band_area = {band: 0.0 for band in plan["bands_um"]}
    for component in design["components"].values():
        master = component["master"]
        if master.startswith(NOT_COUNTED) or master not in sizes or sizes[master][1] > 4.0:
            continue
        width, height = sizes[master]
        area += width * height
        if component["y"] is None:
            continue
        for band, (low, high) in plan["bands_um"].items():
            if low <= component["y"] < high:
                band_area[band] += width * height
    blocked = 0.0
    for box in design["blockages"]:
        blocked += max(0.0, min(box[2], core[2]) - max(box[0], core[0])) * max(0.0, min(box[3], core[3]) - max(box[1], core[1]))
    placeable = (core[2] - core[0]) * (core[3] - core[1]) - blocked
    utilization = area / placeable
    if stage == "floorplan":
        low, high = UTILIZATION - UTILIZATION_TOLERANCE, UTILIZATION + UTILIZATION_TOLERANCE
    else:
        low, high = UTILIZATION - UTILIZATION_TOLERANCE, UTILIZATION + PLACED_GROWTH
    check.expect(low <= utilization <= high,
                 f"utilization {utilization:.3f} of {placeable:.0f} um2 placeable, within {low:.2f} to {high:.2f} at {stage}")
    width = core[2] - core[0]
    for band, (low_y, high_y) in plan["bands_um"].items():
        share = band_area[band] / (width * (high_y - low_y))
        check.expect(share <= BAND_CEILING, f"{band} band utilization {share:.3f} under {BAND_CEILING}")


def check_scan(check, design):
    flops = {name: c for name, c in design["components"].items() if c["master"].startswith(SCAN_FLOPS)}
    plain = [name for name, c in design["components"].items() if c["master"].startswith(PLAIN_FLOPS)]
    check.expect(flops and not plain, f"{len(flops)} scan flops, {len(plain)} plain flops left")
    latches = {name for name, c in design["components"].items() if c["master"].startswith(LOCKUP_LATCH)}
    repeaters = {name for name, c in design["components"].items() if c["master"].startswith(REPEATERS)}
    driver = {}
    repeater_input = {}
    scan_data = {}
    for net, entry in design["nets"].items():
        for instance, pin in entry["connections"]:
            if pin in ("Q", "X", "Y") or (instance == "PIN" and base(pin) == "scan_in"):
                driver[net] = (instance, pin)
            if instance in repeaters and pin == "A":
                repeater_input[instance] = net
            if (pin == "SCD" and instance in flops) or (pin == "D" and instance in latches):
                scan_data[instance] = net
            if instance == "PIN" and base(pin) == "scan_out":
                scan_data[pin] = net

    # buffers and inverters that repair put on a chain are looked through
    def source_of(net):
        seen = set()
        while net in driver and driver[net][0] in repeaters and net not in seen:
            seen.add(net)
            net = repeater_input.get(driver[net][0])
        return driver.get(net)

    unstitched = [name for name in flops if source_of(scan_data.get(name)) == (name, "Q")]
    if len(unstitched) == len(flops):
        print(f"note  chains not stitched yet: every SCD is on its own Q ({len(flops)} flops)")
        return
    following = {}
    for name, net in scan_data.items():
        source = source_of(net)
        if source:
            following[source[0] if source[0] != "PIN" else source[1]] = name
    lengths = []
    ends = []
    for chain in range(CHAIN_COUNT):
        node = f"scan_in[{chain}]"
        length = 0
        seen = set()
        while node in following and node not in seen:
            seen.add(node)
            node = following[node]
            if node in flops:
                length += 1
        lengths.append(length)
        ends.append(node)
    check.expect(ends == [f"scan_out[{chain}]" for chain in range(CHAIN_COUNT)],
                 "every chain runs from its scan_in to its scan_out")
    check.expect(sum(lengths) == len(flops), f"chains {lengths} hold all {len(flops)} scan flops")
    check.expect(max(lengths) - min(lengths) <= CHAIN_BALANCE * max(lengths),
                 f"chain lengths within {CHAIN_BALANCE:.0%}")


# ------------------------------------------------------------------------------
# Top level
# ------------------------------------------------------------------------------

def check_top_outline(check, design, plan):
    die = design["die"]
    check.expect(all(abs(a - b) < 0.01 for a, b in zip(die, plan["die"])), f"die {die} is the plan's {plan['die']}")
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    check.expect(abs(ratio - TOP_ASPECT) <= ASPECT_TOLERANCE * TOP_ASPECT, f"die aspect {ratio:.4f} is 5:2")


def check_top_lanes(check, design, plan, sizes):
    width, height = sizes["roi_lane"]
    lanes = sorted((name for name, c in design["components"].items() if c["master"] == "roi_lane"),
                   key=lambda name: design["components"][name]["x"])
    check.expect(len(lanes) == LANES, f"{LANES} lanes (found {len(lanes)})")
    check.expect(lanes == [f"u_lane{index}" for index in range(len(lanes))], f"lanes west to east in order ({lanes})")
    for name, planned in zip(lanes, plan["lanes"]):
        component = design["components"][name]
        check.expect(component["status"] in ("FIXED", "FIRM") and component["orient"] == "N",
                     f"{name} fixed, unmirrored ({component['status']}, {component['orient']})")
        check.expect(abs(component["x"] - planned["origin"][0]) < 0.01 and abs(component["y"] - planned["origin"][1]) < 0.01,
                     f"{name} at the plan's place ({component['x']:.2f}, {component['y']:.2f})")
    for west, east in zip(lanes, lanes[1:]):
        channel = design["components"][east]["x"] - design["components"][west]["x"] - width
        check.expect(0.0 <= channel <= CHANNEL_MAX, f"channel {west} to {east} {channel:.2f} um, at most {CHANNEL_MAX}")
    tops = {round(design["components"][name]["y"] + height, 3) for name in lanes}
    check.expect(len(tops) == 1, f"lanes share their north edge ({sorted(tops)})")


def covered(point, boxes):
    return any(b[0] - 0.01 <= point[0] <= b[2] + 0.01 and b[1] - 0.01 <= point[1] <= b[3] + 0.01 for b in boxes)


def check_top_buffer(check, design, plan, sizes, pin_edges, stage):
    width, height = sizes[BUFFER_MACRO]
    pins_low = min(pin_edges[BUFFER_MACRO]) < height / 2
    band_top = plan["band"][3]
    buffers = sorted(name for name, c in design["components"].items() if c["master"] == BUFFER_MACRO)
    check.expect(len(buffers) == 2, f"2 frame buffer macros (found {len(buffers)})")
    for name in buffers:
        component = design["components"][name]
        x, y = component["x"], component["y"]
        check.expect(component["status"] in ("FIXED", "FIRM"), f"{name} is fixed ({component['status']})")
        facing_north = component["orient"] in ("FS", "S") if pins_low else component["orient"] in ("N", "FN")
        check.expect(facing_north, f"{name} pins face north to the lanes ({component['orient']})")
        check.expect(y + height <= band_top + 0.01, f"{name} lies in the south band (top {y + height:.2f}, band {band_top:.2f})")
        halo = [x - BUFFER_SIDE_HALO, y, x + width + BUFFER_SIDE_HALO, y + height + BUFFER_PIN_HALO]
        samples = [(halo[0] + (halo[2] - halo[0]) * i / 40, halo[3] - 0.5) for i in range(41)]
        samples += [(halo[0] + 0.5, halo[1] + (halo[3] - halo[1]) * i / 20) for i in range(21)]
        samples += [(halo[2] - 0.5, halo[1] + (halo[3] - halo[1]) * i / 20) for i in range(21)]
        missing = [p for p in samples if not covered(p, design["blockages"])]
        check.expect(not missing, f"{name} halo of {BUFFER_PIN_HALO:.0f} um (pin side) and {BUFFER_SIDE_HALO:.0f} um "
                                  f"(sides) is blocked ({len(missing)} points open)")
    intruders = [name for name, c in design["components"].items()
                 if c["x"] is not None and c["master"] not in ("roi_lane", BUFFER_MACRO)
                 and covered((c["x"] + 0.1, c["y"] + 0.1), design["blockages"])]
    if stage == "global":
        print(f"note  {len(intruders)} cells inside blockages before legalization")
        return
    check.expect(not intruders, f"no cell inside a blockage ({len(intruders)} found: {intruders[:3]})")


def check_top_pins(check, design, plan):
    die = design["die"]
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signals.items() if pin["x"] is None]
    check.expect(not unplaced, f"every pin placed ({len(unplaced)} not)")
    links = [name for name in signals if re.match(r"link\d+_(valid|data)", name)]
    north = [name for name in links if abs(signals[name]["y"] - die[3]) <= 1.0]
    check.expect(links and len(north) == len(links), f"{len(links)} link pins on the north edge ({len(links) - len(north)} elsewhere)")

    def link_of(name):
        return int(re.match(r"link(\d+)_", name).group(1))

    def link_order(name):
        return (link_of(name), -1 if "_valid" in name else bit(name))

    by_x = sorted(links, key=lambda name: signals[name]["x"])
    check.expect(by_x == sorted(links, key=link_order), "links in link order, link 0 westmost")
    lanes = {c["x"]: name for name, c in design["components"].items() if c["master"] == "roi_lane"}
    boxes = [lane["box"] for lane in plan["lanes"]]
    astray = [name for name in links if not boxes[link_of(name) // 4][0] <= signals[name]["x"] <= boxes[link_of(name) // 4][2]]
    check.expect(lanes and not astray, f"each link pin above its owning lane ({len(astray)} not: {astray[:3]})")
    west = [name for name in signals if base(name) in WEST_PORTS]
    wrong = [name for name in west if abs(signals[name]["x"] - die[0]) > 1.0]
    check.expect(west and not wrong, f"{len(west)} TAP and scan pins on the west edge ({wrong[:3]} elsewhere)")
    south = [name for name in signals if base(name) in SOUTH_PORTS]
    wrong = [name for name in south if abs(signals[name]["y"] - die[1]) > 1.0]
    check.expect(south and not wrong, f"{len(south)} clock, reset, downlink and uplink pins on the south edge ({wrong[:3]} elsewhere)")
    clock = signals.get("clk")
    check.expect(clock is not None and clock["x"] - die[0] <= CLOCK_CORNER,
                 f"clk within {CLOCK_CORNER:.0f} um of the southwest corner ({clock['x'] if clock else None})")
    others = [name for name in signals if name not in links + west + south]
    check.expect(not others, f"no pin outside the listed interfaces ({others[:3]})")


def check_top_layers(check, design, settings):
    check.expect(settings.get("MAX_ROUTING_LAYER") == TOP_TOP_LAYER,
                 f"MAX_ROUTING_LAYER is {TOP_TOP_LAYER} ({settings.get('MAX_ROUTING_LAYER')})")
    allowed = LAYERS[:LAYERS.index(TOP_TOP_LAYER) + 1]
    above = [name for name, net in design["nets"].items() if net["layers"] - set(allowed)]
    check.expect(not above, f"no signal wire above {TOP_TOP_LAYER} ({len(above)} nets)")
    grid = set().union(*design["special_layers"].values()) if design["special_layers"] else set()
    check.expect("TopMetal2" in grid, f"supply grid on TopMetal2 ({sorted(grid)})")


def check_top_utilization(check, design, plan, sizes, stage):
    regions = dict(plan["regions"])
    regions["strip"] = [plan["strip"]]
    regions["slots"] = plan["slots"]
    region_area = {name: sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes) for name, boxes in regions.items()}
    placeable = sum(region_area.values())
    if stage == "floorplan":
        cells = dict(plan["group_area"])
        for name in plan["group_area"]:
            share = cells[name] / region_area[name]
            check.expect(UTILIZATION - UTILIZATION_TOLERANCE <= share <= UTILIZATION + UTILIZATION_TOLERANCE,
                         f"{name} region planned at {share:.3f} of {region_area[name]:.0f} um2")
    else:
        cells = {name: 0.0 for name in regions}
        for component in design["components"].values():
            master = component["master"]
            if master.startswith(NOT_COUNTED) or master not in sizes or sizes[master][1] > 4.0 or component["x"] is None:
                continue
            width, height = sizes[master]
            centre = (component["x"] + width / 2, component["y"] + height / 2)
            for name, boxes in regions.items():
                if any(b[0] <= centre[0] < b[2] and b[1] <= centre[1] < b[3] for b in boxes):
                    cells[name] += width * height
                    break
        for name in regions:
            share = cells[name] / region_area[name]
            check.expect(share <= BAND_CEILING, f"{name} region at {share:.3f} of {region_area[name]:.0f} um2, under {BAND_CEILING}")
    total = sum(cells.values()) / placeable
    low = UTILIZATION - UTILIZATION_TOLERANCE
    high = UTILIZATION + (UTILIZATION_TOLERANCE if stage == "floorplan" else PLACED_GROWTH)
    check.expect(low <= total <= high,
                 f"utilization {total:.3f} of {placeable:.0f} um2 placeable, within {low:.2f} to {high:.2f} at {stage}")


def check_top(args, check):
    settings = read_config(args.config)
    lefs = [PLATFORM / "lef" / "sg13g2_stdcell.lef"] + [Path(path) for path in args.lef]
    sizes, pin_edges = read_lef(lefs)
    for macro in ("roi_lane", BUFFER_MACRO):
        if macro not in sizes:
            check.expect(False, f"LEF of {macro} given")
            return
    plan = json.load(open(args.plan))
    design = read_def(args.def_file)
    check_top_outline(check, design, plan)
    check_top_lanes(check, design, plan, sizes)
    check_top_buffer(check, design, plan, sizes, pin_edges, args.stage)
    check_top_pins(check, design, plan)
    check_top_layers(check, design, settings)
    check_top_utilization(check, design, plan, sizes, args.stage)


def main():
    parser = argparse.ArgumentParser(description="Lane or top layout against its floorplan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--stage", choices=["floorplan", "global", "placed"], default="placed")
    parser.add_argument("--level", choices=["lane", "top"], default="lane")
    parser.add_argument("--lef", nargs="*", default=[], help="macro LEFs of the top level")
    args = parser.parse_args()

    for path in [args.def_file, args.plan, args.config] + args.lef:
        if not Path(path).is_file():
            print(f"FAIL  {path} missing")
            sys.exit(1)
    if args.level == "top":
        check = Check()
        check_top(args, check)
        if check.failures:
            print(f"FLOORPLAN FAIL ({len(check.failures)})")
            sys.exit(1)
        print("FLOORPLAN PASS")
        return
    settings = read_config(args.config)
    macro = settings.get("BANK_MACRO")
    lefs = [PLATFORM / "lef" / "sg13g2_stdcell.lef", PLATFORM / "lef" / f"{macro}.lef"]
    sizes, pin_edges = read_lef(lefs)
    plan = json.load(open(args.plan))
    design = read_def(args.def_file)

    check = Check()
    core = check_outline(check, design, plan)
    banks = check_banks(check, design, plan, settings, sizes, pin_edges)
    check_keepouts(check, design, plan, settings, banks, sizes, args.stage)
    check_pins(check, design, plan)
    check_layers(check, design, settings)
    check_utilization(check, design, plan, sizes, core, args.stage)
    check_scan(check, design)

    if check.failures:
        print(f"FLOORPLAN FAIL ({len(check.failures)})")
        sys.exit(1)
    print("FLOORPLAN PASS")


if __name__ == "__main__":
    main()
