#!/usr/bin/env python3
# ==============================================================================
# strict_antenna.py    Antenna rules with diodes counted per metal level
# ==============================================================================

import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

PDK_ROOT   = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
DECK_DIR   = PDK_ROOT / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
CELL_GDS   = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
DONE_LINE  = "Executing rule Ant.i"

# The kit's deck decides whether a net has a diode once every metal level is
# joined, so that a driver reached only through a higher metal protects the
# gate on every lower level too. These edits give a net its diode only at the
# levels where the diode is already joined.
DECK_EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


class Failure(Exception):
    pass


# ------------------------------------------------------------------------------
# Deck
# ------------------------------------------------------------------------------

def write_deck(path):
    source = DECK_DIR / "antenna.drc"
    if not source.is_file():
        raise Failure(f"no antenna deck {source}")
    text = source.read_text()
    for old, new in DECK_EDITS:
        if text.count(old) != 1:
            raise Failure(f"the kit's antenna deck holds '{old}' {text.count(old)} times, not once")
        text = text.replace(old, new)

    # the deck finds its rule values beside itself
    lines = []
    for line in text.splitlines():
        if line.strip().startswith("script_dir = "):
            line = f"  script_dir = '{DECK_DIR}'"
        lines.append(line)
    path.write_text("\n".join(lines) + "\n")


def run_deck(gds, topcell, out, threads):
    if not Path(gds).is_file():
        raise Failure(f"no layout {gds}")
    # the deck takes relative paths from the layout's folder
    gds = Path(gds).resolve()
    out = out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    deck = out / "strict_antenna.drc"
    report = out / "strict_antenna.lyrdb"
    log = out / "strict_antenna.log"
    write_deck(deck)
    report.unlink(missing_ok=True)

    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={topcell}",
               "-rd", f"report={report}", "-rd", f"log={out / 'deck.log'}", "-rd", f"threads={threads}"]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(result.stdout)
    if result.returncode != 0:
        raise Failure(f"klayout exited {result.returncode}, see {log}")
    if DONE_LINE not in result.stdout:
        raise Failure(f"the deck did not reach its last rule, see {log}")
    if not report.is_file():
        raise Failure(f"no report {report}")
    return read_report(report)


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def read_report(report):
    root = ElementTree.parse(report).getroot()
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise Failure(f"report {report} has no categories or items")

    rules = [category.findtext("name").strip("'") for category in categories]
    markers = []
    for item in items:
        rule = (item.findtext("category") or "").strip("'")
        if rule not in rules:
            raise Failure(f"marker of an unknown rule '{rule}' in {report}")
        cell = item.findtext("cell") or ""
        if not cell:
            raise Failure(f"marker of rule '{rule}' without a cell in {report}")
        values = [value.text for value in item.iter("value") if value.text]
        markers.append((rule, cell, values))
    return markers


def summary(markers):
    counts = {}
    gates = {}
    for rule, cell, values in markers:
        counts[rule] = counts.get(rule, 0) + 1
        polygon = f"in {cell} " + (values[0] if values else "?")
        ratio = 0.0
        for value in values[1:]:
            name, _, number = value.partition(" float: ")
            if name.startswith(("[#sum_", "[#m1_ratio")) and number:
                ratio = max(ratio, float(number))
        gates[polygon] = max(gates.get(polygon, 0.0), ratio)

    for rule, count in sorted(counts.items()):
        print(f"strict_antenna: {rule}: {count} markers")
    for polygon, ratio in sorted(gates.items(), key=lambda item: -item[1])[:40]:
        print(f"strict_antenna:   gate {polygon} ratio {ratio:.1f}")
    print(f"strict_antenna: {len(markers)} markers on {len(gates)} gates; a gate's place is given in the "
          f"coordinates of the cell that holds it, and a marker in a cell stands for every copy of it")


# ------------------------------------------------------------------------------
# Bad input
# ------------------------------------------------------------------------------

def write_probe(gds):
    """One inverter whose input carries 132 um2 of Metal1 and no diode."""
    import klayout.db as kdb

    if not CELL_GDS.is_file():
        raise Failure(f"no cell layout {CELL_GDS}")
    layout = kdb.Layout()
    layout.read(str(CELL_GDS))
    inverter = layout.cell("sg13g2_inv_1")
    if inverter is None:
        raise Failure("no sg13g2_inv_1 in the cell layout")
    top = layout.create_cell("antenna_probe")
    top.insert(kdb.DCellInstArray(inverter.cell_index(), kdb.DTrans(0, 0)))
    metal1 = layout.layer(8, 0)
    top.shapes(metal1).insert(kdb.DBox(-399.69, 1.52, 0.625, 1.85))
    for index in [index for index in layout.each_top_cell() if index != top.cell_index()]:
        layout.prune_cell(index, -1)
    layout.write(str(gds))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds")
    parser.add_argument("--topcell")
    parser.add_argument("--out", default="build/antenna")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--bad-input", action="store_true",
                        help="run on an inverter with a long Metal1 input, which must fail")
    args = parser.parse_args()
    out = Path(args.out)

    try:
        if args.bad_input:
            out.mkdir(parents=True, exist_ok=True)
            probe = out / "antenna_probe.gds"
            write_probe(probe)
            markers = run_deck(probe, "antenna_probe", out, args.threads)
        else:
            if not args.gds or not args.topcell:
                raise Failure("--gds and --topcell are needed")
            markers = run_deck(args.gds, args.topcell, out, args.threads)
    except Failure as failure:
        print(f"strict_antenna: FAIL: {failure}")
        return 1

    summary(markers)
    if markers:
        print("strict_antenna: FAIL")
        return 1
    print("strict_antenna: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
