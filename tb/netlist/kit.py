"""Kit cell and SRAM models for the netlist simulations."""

import os
import re
import shutil
import subprocess
import sys
import time

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_DIR = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
SRAM_DIR = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
CELL_MODELS = os.path.join(CELL_DIR, "sg13g2_stdcell.v")
PRIMITIVES = os.path.join(CELL_DIR, "sg13g2_udp.v")
SRAM_CORES = [
    os.path.join(SRAM_DIR, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    os.path.join(SRAM_DIR, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
]

# The kit's flops and latches switch in zero time. Behind a chain of clock
# buffers or a clock gate, a register then samples its neighbour's new value
# in the same time step and a bit is lost. The simulation copy of the models
# gives every sequential primitive 100 ps, far below any clock period used.
STATE_DELAY = "#0.1"


def fail(message):
    print("FAIL " + message, flush=True)
    sys.exit(1)


def require(path):
    if not os.path.isfile(path):
        fail("missing file %s" % path)
    return path


def delayed_cell_models(work_dir):
    """Write the run's copy of the cell models with delayed register outputs."""
    with open(require(CELL_MODELS)) as handle:
        text = handle.read()
    text, count = re.subn(r"^(\s*ihp_(?:dff|latch)\w*)\s*\(", r"\1 %s (" % STATE_DELAY, text, flags=re.M)
    if count == 0:
        fail("no sequential primitive found in %s" % CELL_MODELS)
    path = os.path.join(work_dir, "cells_delayed.v")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def sram_models(netlist_text):
    """Model files of the SRAM macros that the netlist instantiates."""
    names = sorted(set(re.findall(r"\b(RM_IHPSG13_\w+)\s", netlist_text)))
    return [require(os.path.join(SRAM_DIR, name + ".v")) for name in names] + [require(p) for p in SRAM_CORES]


def netlist_argument(argv):
    path = argv[1] if len(argv) > 1 else os.environ.get("NETLIST")
    if not path:
        fail("no netlist given (argument or NETLIST)")
    return os.path.abspath(require(path))


def tool(name):
    if shutil.which(name) is None:
        fail("%s is not on PATH" % name)


def run(command, log_path, timeout):
    """Run a tool, keep its output in a log and return (code, output, seconds)."""
    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail("%s ran past %d s" % (command[0], timeout))
    with open(log_path, "w") as handle:
        handle.write(result.stdout)
    return result.returncode, result.stdout, time.time() - start


def compile_bench(top, netlist, work_dir, timeout=900):
    """Compile a bench with the netlist and the kit models; return the image and the seconds taken."""
    tool("iverilog")
    tool("vvp")
    with open(netlist) as handle:
        netlist_text = handle.read()
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), top + ".sv")
    sources = [bench, netlist, delayed_cell_models(work_dir), require(PRIMITIVES)] + sram_models(netlist_text)
    image = os.path.join(work_dir, top + ".vvp")
    code, output, seconds = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", image] + sources,
                                os.path.join(work_dir, "compile.log"), timeout)
    if code != 0:
        # Icarus notes every conditional path of the kit's specify blocks as unsupported.
        errors = [line for line in output.splitlines() if "sorry:" not in line]
        print("\n".join(errors[-40:]))
        fail("iverilog could not compile %s" % netlist)
    return image, seconds
