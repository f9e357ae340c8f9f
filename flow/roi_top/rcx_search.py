#!/usr/bin/env python3
# ==============================================================================
# rcx_search.py    Net whose wire stops OpenRCX on the routed top
# ==============================================================================

# OpenRCX stops with signal 11 in Track::buildDgContext on some routed tops
# (top-06, top-08), and no more once the wire of one net is gone (of two on
# top-09). The search removes wires in halves down to the fewest nets that
# must go, and writes their names for the ECO stage, which routes them
# again. An empty file means that extraction ran.

import argparse
import os
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--rules", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()

work = tempfile.mkdtemp(prefix="rcx_search_", dir=os.path.dirname(os.path.abspath(args.out)))
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "rcx_try.tcl")
runs = 0


def openroad(env_extra):
    env = dict(os.environ, RCX_ODB=args.odb, RCX_RULES=args.rules, **env_extra)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        sys.exit("rcx_search: openroad timed out")
    return result


# True when extraction completes without the wires of these nets
def extracts(names):
    global runs
    runs += 1
    listing = os.path.join(work, f"remove_{runs}.txt")
    with open(listing, "w") as file:
        file.write("".join(name + "\n" for name in names))
    result = openroad({"RCX_REMOVE": listing})
    if "rcx_try: extraction complete" in result.stdout:
        outcome = True
    elif "Signal 11" in result.stdout and "rcx::" in result.stdout:
        outcome = False
    else:
        sys.exit(f"rcx_search: openroad ended neither way with {len(names)} nets removed:\n{result.stdout[-3000:]}")
    print(f"rcx_search: {len(names)} nets removed, {'extracted' if outcome else 'signal 11'}", flush=True)
    return outcome


listing = os.path.join(work, "nets.txt")
result = openroad({"RCX_LIST": listing})
if not os.path.exists(listing):
    sys.exit(f"rcx_search: no net list written:\n{result.stdout[-3000:]}")
nets = open(listing).read().split()
if not nets:
    sys.exit("rcx_search: the database holds no routed net")

# Smallest subset of the candidates whose wires, removed with those of the
# fixed nets, let extraction run. When neither half is enough alone, each
# half holds a net that stops it.
def smallest(candidates, fixed, pool):
    if len(candidates) == 1:
        return candidates
    first = candidates[:len(candidates) // 2]
    second = candidates[len(candidates) // 2:]
    first_ok, second_ok = pool.map(extracts, [fixed + first, fixed + second])
    if first_ok:
        return smallest(first, fixed, pool)
    if second_ok:
        return smallest(second, fixed, pool)
    in_first = smallest(first, fixed + second, pool)
    return in_first + smallest(second, fixed + in_first, pool)


found = []
if not extracts([]):
    if not extracts(nets):
        sys.exit("rcx_search: extraction stops with every signal wire removed")
    with ThreadPoolExecutor(max_workers=2) as pool:
        found = smallest(nets, [], pool)
    if not extracts(found):
        sys.exit(f"rcx_search: extraction still stops without {' '.join(found)}")

with open(args.out, "w") as file:
    file.write("".join(name + "\n" for name in found))
print(f"rcx_search: {len(found)} net(s) written to {args.out} after {runs} extractions")
