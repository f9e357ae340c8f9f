# ==============================================================================
# gate_sim.py    Cell models and simulator runs for netlist tests
# ==============================================================================

import os
import re
import shutil
import subprocess
import sys
import time

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_VERILOG = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
CELL_LIBERTY = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
BANK_MODEL = "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"
BUFFER_MODEL = "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"
MODELS = "tb/models"
# modules and tasks that the SRAM models and the benches share
LIBRARIES = [MODELS, "tests/cases"]
THREADS = 3


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def need_file(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def need_folder(path):
    if not os.path.isdir(path):
        fail(f"missing folder {path}")
    return path


def need_tool(name):
    if shutil.which(name) is None:
        fail(f"missing tool {name}")


def rtl_files():
    lister = need_file("flow/common/design_files.py")
    result = subprocess.run(["python3", lister, need_file("design.json")], stdout=subprocess.PIPE, text=True)
    files = result.stdout.split()
    if result.returncode != 0 or not files:
        fail(f"{lister} gave no file list")
    for path in files:
        need_file(path)
    return files


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# The kit's models have no delays, so a flop behind a longer run of clock
# buffers takes the data that its neighbour has just launched. A 0.1 ns
# clock-to-output on every flop and latch primitive keeps launch after capture.
def icarus_cells(folder):
    source = need_file(f"{CELL_VERILOG}/sg13g2_stdcell.v")
    primitives = need_file(f"{CELL_VERILOG}/sg13g2_udp.v")
    text = open(source).read()
    delayed, count = re.subn(r"^(\s*)(ihp_(?:dff|latch)\w*) \(", r"\1\2 #0.1 (", text, flags=re.M)
    if count == 0:
        fail(f"no sequential primitive found in {source}")
    copy = os.path.join(folder, "sg13g2_stdcell_delayed.v")
    with open(copy, "w") as handle:
        handle.write(delayed)
    return [copy, primitives]


# Verilator reads no primitive tables, so cell functions come from the
# Liberty. The integrated clock gate has no function there and is written here.
CLOCK_GATE_MODEL = """
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable_latched;
  always_latch if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


# clock gate of the RTL
def clock_gate_cell(folder):
    path = os.path.join(folder, "clock_gate_cell.v")
    with open(path, "w") as handle:
        handle.write(CLOCK_GATE_MODEL)
    return [path]


def verilator_cells(folder):
    need_file(CELL_LIBERTY)
    copy = os.path.join(folder, "sg13g2_stdcell_liberty.v")
    script = f"read_liberty -ignore_miss_func -ignore_miss_dir {CELL_LIBERTY}; write_verilog -noattr {copy}"
    run(["yosys", "-q", "-p", script], os.path.join(folder, "cells.log"), 300)
    text = open(copy).read()
    if "module sg13g2_sdfrbpq_1" not in text or "module sg13g2_dllrq_1" not in text:
        fail(f"{copy} lacks the scan flop or lockup latch")
    with open(copy, "a") as handle:
        handle.write(CLOCK_GATE_MODEL)
    return [copy]


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

def run(command, log, seconds, quiet_lines=()):
    return run_together([(command, log)], seconds, quiet_lines)[0]


# Independent runs go side by side, within the thread budget.
def run_together(jobs, seconds, quiet_lines=()):
    if len(jobs) > THREADS:
        fail(f"{len(jobs)} runs at once, {THREADS} allowed")
    start = time.time()
    environment = dict(os.environ, TMPDIR="/tmp")
    processes = []
    for command, log in jobs:
        try:
            processes.append(subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                              env=environment))
        except FileNotFoundError:
            fail(f"missing tool {command[0]}")
    outputs = []
    for process, (command, log) in zip(processes, jobs):
        try:
            output, _ = process.communicate(timeout=max(1, seconds - (time.time() - start)))
        except subprocess.TimeoutExpired:
            for other in processes:
                other.kill()
            fail(f"time-out after {seconds} s: {' '.join(command[:3])}")
        if log is not None:
            with open(log, "w") as handle:
                handle.write(" ".join(command) + "\n" + output)
        if process.returncode != 0:
            lines = [line for line in output.splitlines() if not any(q in line for q in quiet_lines)]
            fail(f"{command[0]} exited with {process.returncode} (log {log})\n" + "\n".join(lines[-20:]))
        outputs.append(output)
    names = " and ".join(os.path.basename(command[0]) for command, _ in jobs)
    print(f"  {names} {time.time() - start:.0f} s", flush=True)
    return outputs


def library_options():
    return [option for path in LIBRARIES for option in ("-y", need_folder(path), f"-I{path}")]


ICARUS_NOISE = ("sorry: ifnone", "sorry: constant selects")


# Older releases leave the cells' delayed timing-check signals undriven.
def icarus_build(folder, top, files, name="sim"):
    need_tool("iverilog")
    need_tool("vvp")
    banner = subprocess.run(["iverilog", "-V"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True).stdout
    version = re.search(r"version (\d+)", banner)
    if not version or int(version.group(1)) < 13:
        fail(f"Icarus 13 or later needed, found '{banner.splitlines()[0] if banner else ''}'")
    image = os.path.join(folder, f"{name}.vvp")
    command = ["iverilog", "-g2012", "-s", top, "-o", image, "-Y", ".sv"] + library_options() + files
    run(command, os.path.join(folder, f"{name}_build.log"), 600, ICARUS_NOISE)
    return image


def icarus_runs(folder, image, runs, seconds):
    jobs = [(["vvp", "-n", image] + plusargs, os.path.join(folder, f"{name}.log")) for name, plusargs in runs]
    return run_together(jobs, seconds)


def verilator_build(folder, top, files, name="sim"):
    need_tool("verilator")
    objects = os.path.join(folder, f"{name}_obj")
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "-O1", "--x-assign", "unique",
               "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "--top-module", top, "-Mdir", objects] + library_options() + files
    run(command, os.path.join(folder, f"{name}_build.log"), 1500)
    binary = os.path.join(objects, f"V{top}")
    need_file(binary)
    return binary


def verilator_runs(folder, binary, runs, seconds, seed=1):
    jobs = [([binary, f"+verilator+seed+{seed}", "+verilator+rand+reset+2"] + plusargs,
             os.path.join(folder, f"{name}.log")) for name, plusargs in runs]
    return run_together(jobs, seconds)


# ------------------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------------------

# $error, $warning and $fatal lines as Icarus ("ERROR: file:line: text") and
# Verilator ("[time] %Error: file:line: text") print them
MESSAGE = re.compile(r"^(\[\d+\] )?(ERROR|WARNING|FATAL|%Error|%Warning|%Fatal)\b")


def messages(output):
    return [line for line in output.splitlines() if MESSAGE.match(line)]


# Messages of the SRAM models, which report a broken pin rule and go on.
def model_messages(output):
    models = [name for name in os.listdir(need_folder(MODELS)) if name.endswith(".sv")]
    if not models:
        fail(f"no SRAM model in {MODELS}")
    return [line for line in messages(output) if any(name in line for name in models)]


# A run passes only on its own pass line, without any failure line and
# without any SRAM model message.
def judge(output, name):
    lines = output.splitlines()
    sram = model_messages(output)
    if sram:
        more = f"\n  ... {len(sram) - 5} more" if len(sram) > 5 else ""
        fail(f"{name}: {len(sram)} SRAM model messages\n  " + "\n  ".join(sram[:5]) + more)
    failures = [line for line in lines if "NETSIM FAIL" in line or "%Error" in line or "ERROR:" in line]
    if failures:
        more = f"\n  ... {len(failures) - 5} more" if len(failures) > 5 else ""
        fail(f"{name}: " + "\n  ".join(failures[:5]) + more)
    if not any(line.startswith("NETSIM PASS") for line in lines):
        fail(f"{name}: no pass line")
    print(f"  {name}: no SRAM model message")


def main(body):
    try:
        body()
    except Failure as error:
        print(f"FAIL {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL {type(error).__name__}: {error}")
        sys.exit(1)
